# corner views of the partitions, typical for the reports
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/mud_tile_typ.lib $(HEAD_VIEWS)/mud_head_typ.lib

# clock tree
export PRE_CTS_TCL = $(MUD_TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(MUD_TOP_DIR)/post_cts.tcl
export MUD_BACKEND_SDC = $(MUD_ROOT)/constraints/mud_top_flow.sdc
export MUD_FUNC_SDC = $(MUD_ROOT)/constraints/mud_top_func.sdc
export MUD_SHIFT_SDC = $(MUD_ROOT)/constraints/mud_top_shift.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 10
export CTS_CLUSTER_DIAMETER = 20

# register regions with a local tree each, and the trunk of repeaters that
# feeds them and the partition clock pins
# With repeaters 80 um apart, six trunk inputs read up to 65.6 ps of slew at
# TT against 60 ps, and the long east branch to the LLR stage, mostly wire,
# arrived 31 ps late at FF where the cell-heavy partition trees are quicker.
# At 50 um the trunk's delay is mostly its repeaters, as in the partitions.
export MUD_CLOCK_REGION = 80
export MUD_TAP_BUFFER = BUFx12_ASAP7_75t_L
export MUD_BRANCH_BUFFER = BUFx16f_ASAP7_75t_L
export MUD_BRANCH_STEP = 50
export MUD_DELAY_BUFFER = BUFx4_ASAP7_75t_L
# a register clock pin farther than this (um) from its leaf buffer moves to a
# nearer leaf after the tree (post_cts.tcl)
export MUD_FAR_SINK = 40
# sinks evened out in whole pads, then to within MUD_PAD_TOLERANCE ps by the
# size of their tap or pad, with one more pad for a sink still MUD_PAD_ADD ps
# early
export MUD_PAD_TOLERANCE = 4
export MUD_PAD_ADD = 9
export MUD_TAP_SIZES = BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export MUD_FINE_PAD_BUFFERS = BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L

# repair after the tree and at global route, at both corners
# The hold margin covers what a partition's abstract hides from flat timing.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(MUD_TOP_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(MUD_TOP_DIR)/post_global_route.tcl

# final report
# The top has no supply pins, so the flow's own drop analysis has no source.
# Static IR is judged with the feed points under the bumps (mud_top_bumps.toml).
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# GDS, with the partitions' own layouts
TILE_GDS ?= $(MUD_ROOT)/build/backend/mud_tile_fix/results/asap7/mud_tile/base/6_final.gds
HEAD_GDS ?= $(MUD_ROOT)/build/backend/mud_head/results/asap7/mud_head/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS) $(HEAD_GDS)
