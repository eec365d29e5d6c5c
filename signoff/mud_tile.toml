include = ["signoff/mud_tile.limits.toml", "signoff/variant/mud_tile.$variant.toml", "signoff/mud_tile.coverage.toml"]
name = "mud_tile-$variant"

[vars]
variant = "base"
synth = "build/mud_tile/results/asap7/mud_tile/base"
routed = "build/backend/mud_tile_fix/results/asap7/mud_tile/base"

[files]
synth = "$synth/1_2_yosys.v"
odb = "$routed/6_final.odb"
gds = "$routed/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mud_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud_tile_shift.sdc"]

# port budgets from the loop table: a launching register reaches its pin in
# 210 ps, a ring hop takes 60 ps, the broadcast spine 300 ps, and ports that
# face the top keep 400 ps outside (350 for lnk_ready, which fans out to the
# enables of the front end's last skid stage)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 0.699]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lnk_ready"
modes = ["func"]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.400]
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
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# the head's memory, for the bench around the tile
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
