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
export MUD_CLOCK_GATE_SPAN = 16
export MUD_CLOCK_LEAF_SPAN = 24

# insertion delay shared by tile and head, mean arrival at the register clock
# pins at the slow corner, in ps
export MUD_CLOCK_LATENCY = 320
export MUD_CLOCK_PORT_BUFFER = BUFx8_ASAP7_75t_L

# repair after the tree and at global route
# The hold margin covers the few picoseconds that hold inside a block loses
# when the hierarchy is timed flat.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(MUD_FLOW)/backend/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(MUD_FLOW)/backend/post_global_route.tcl
