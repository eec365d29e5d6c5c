include = ["signoff/mud_top.limits.toml", "signoff/variant/mud_top.$variant.toml", "signoff/mud_top.coverage.toml", "signoff/mud_top.power.toml"]
name = "mud_top-$variant"
patience = 4

[vars]
variant = "base"
synth = "build/backend/mud_top/results/asap7/mud_top/base"
routed = "build/backend/mud_top/results/asap7/mud_top/base"
tile = "build/backend/mud_tile_fix"
head = "build/backend/mud_head"
# the partitions' sign-off runs, whose reports power, ir and levels read
reports = "build/signoff"

[files]
synth = "$synth/1_2_yosys.v"
odb = "$routed/6_final.odb"
gds = "$routed/6_final.gds"

# The top has no supply pins: the bumps feed its M9 straps at the points in
# the included power file, which the floorplan writes and which must equal
# the committed copy.
[[rebuilt]]
committed = "signoff/mud_top.power.toml"
built = "$routed/mud_top_bumps.toml"

[[mode]]
name = "func"
sdc = ["constraints/mud_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud_top_shift.sdc"]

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

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# the partitions, hardened, each with its own sign-off run
[[macro]]
name = "mud_tile"
lef = "$tile/views/mud_tile.lef"
gds = "$tile/results/asap7/mud_tile/base/6_final.gds"
lib = { slow = "$tile/views/mud_tile_slow.lib", typical = "$tile/views/mud_tile_typ.lib", fast = "$tile/views/mud_tile_fast.lib" }
report = "$reports/mud_tile/report.json"

[[macro]]
name = "mud_head"
lef = "$head/views/mud_head.lef"
gds = "$head/results/asap7/mud_head/base/6_final.gds"
lib = { slow = "$head/views/mud_head_slow.lib", typical = "$head/views/mud_head_typ.lib", fast = "$head/views/mud_head_fast.lib" }
report = "$reports/mud_head/report.json"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the interface ignores reg_addr bits 1 to 0 and reg_wdata bits 31 to 16 (Interface, register port)"

# register port crossings between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.transfer_req", "u_regs.transfer_ack"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_we", "u_regs.request_word", "u_regs.request_wdata", "u_regs.read_data"]
reason = "request fields held on reg_clk and read data held on clk while the handshake is open, each taken only once the synchronized request or acknowledge arrives"

# asynchronous reset assertion
[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "the register port's reset is asserted asynchronously and released through its own synchronizer"

# the core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its own synchronizer, u_rst_sync"

# scan inputs in the functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the functional mode holds scan_en low, so no scan flip-flop loads its scan input and the scan inputs carry no data into clk or reg_clk there; their setup is timed in shift, and the own check scripts/checks/scan_inputs.py shows that each reaches only scan inputs of flip-flops whose scan enable is held low"

# constant LLR bits from the head
[[crossing]]
scheme = "static"
from = ["u_head.llr_data[83]", "u_head.llr_data[84]", "u_head.llr_data[85]", "u_head.llr_data[86]", "u_head.llr_data[87]", "u_head.llr_data[88]", "u_head.llr_data[89]", "u_head.llr_data[90]", "u_head.llr_data[91]", "u_head.llr_data[92]", "u_head.llr_data[93]", "u_head.llr_data[94]", "u_head.llr_data[95]"]
to = ["u_llr.g_entry[*].data[83]", "u_llr.g_entry[*].data[84]", "u_llr.g_entry[*].data[85]", "u_llr.g_entry[*].data[86]", "u_llr.g_entry[*].data[87]", "u_llr.g_entry[*].data[88]", "u_llr.g_entry[*].data[89]", "u_llr.g_entry[*].data[90]", "u_llr.g_entry[*].data[91]", "u_llr.g_entry[*].data[92]", "u_llr.g_entry[*].data[93]", "u_llr.g_entry[*].data[94]", "u_llr.g_entry[*].data[95]"]
reason = "bits 95 to 83 of an LLR beat are tied to zero inside the head, as the interface defines them, so the head's timing view has no arc for them and they never change"
