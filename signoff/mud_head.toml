include = ["signoff/mud_head.limits.toml", "signoff/variant/mud_head.$variant.toml", "signoff/mud_head.coverage.toml"]
name = "mud_head-$variant"

[vars]
variant = "base"
synth = "build/mud_head/results/asap7/mud_head/base"
routed = "build/backend/mud_head/results/asap7/mud_head/base"

[files]
synth = "$synth/1_2_yosys.v"
odb = "$routed/6_final.odb"
gds = "$routed/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mud_head_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud_head_shift.sdc"]

# port budgets from the loop table: the ring word from tile 3 takes 210 ps to
# its pin and 220 ps along the centre channel, the broadcast leaves a register,
# and ports that face the top keep 400 ps outside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bc_*"
modes = ["func"]
output_ns = [0.0, 0.699]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# the tiles' memories, for the bench around the head
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[allow]]
what = "constant_output"
names = ["llr_data[83]", "llr_data[84]", "llr_data[85]", "llr_data[86]", "llr_data[87]", "llr_data[88]", "llr_data[89]", "llr_data[90]", "llr_data[91]", "llr_data[92]", "llr_data[93]", "llr_data[94]", "llr_data[95]"]
reason = "bits 95 to 83 of an LLR beat are defined as zero by the interface, which keeps the beat at twelve bytes"
