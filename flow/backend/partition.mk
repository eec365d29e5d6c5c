# clock tree
export PRE_CTS_TCL = $(MUD_FLOW)/backend/pre_cts.tcl
export POST_CTS_TCL = $(MUD_FLOW)/backend/post_cts.tcl
export MUD_BACKEND_SDC = $(MUD_ROOT)/constraints/$(DESIGN_NAME)_flow.sdc
export MUD_FUNC_SDC = $(MUD_ROOT)/constraints/$(DESIGN_NAME)_func.sdc
export MUD_SHIFT_SDC = $(MUD_ROOT)/constraints/$(DESIGN_NAME)_shift.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 10
export CTS_CLUSTER_DIAMETER = 20
# widest gated net before the tree and widest leaf net after it, half
# perimeter of the sinks in um
# At 16 um the tile's 64 estimate-entry gates become 799 copies of two or
# three flip-flops each, and the tree builder gives every copy three BUFx8,
# which packs the estimate file to 87% after the tree (48% before it). A
# rebuild at 40 um (233 copies, 75% there) took as long in detailed route
# (the same CPU time in every iteration), and its longer enable nets and one
# lone-sink copy broke the slew limits at sign-off, so the span stays 16 um.
export MUD_CLOCK_GATE_SPAN = 16
export MUD_CLOCK_LEAF_SPAN = 24

# insertion delay shared by tile and head, mean arrival at the register clock
# pins at the slow corner, in ps
export MUD_CLOCK_LATENCY = 320
export MUD_CLOCK_PORT_BUFFER = BUFx8_ASAP7_75t_L
# sizes tried for the buffer of each SRAM clock pin, and the largest slew at
# its pin at the slow corner (75 ps there is about 55 ps at TT, where the
# 60 ps limit binds)
export MUD_SRAM_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export MUD_SRAM_CLOCK_SLEW = 75
# the smallest size whose SRAM clock pin arrives within this many ps of the
# registers' mean at the slow corner is kept (post_cts.tcl)
export MUD_SRAM_CLOCK_WINDOW = 20

# repair after the tree and at global route
# The hold margin covers the few picoseconds that hold inside a block loses
# when the hierarchy is timed flat.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(MUD_FLOW)/backend/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(MUD_FLOW)/backend/post_global_route.tcl
