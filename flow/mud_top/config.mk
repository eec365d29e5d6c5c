MUD_TOP_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MUD_ROOT ?= $(abspath $(MUD_TOP_DIR)/../..)
MUD_FLOW = $(MUD_ROOT)/flow

export DESIGN_NAME = mud_top
export DESIGN_NICKNAME = mud_top
export PLATFORM = asap7
export NUM_CORES = 12

# partition abstracts
TILE_VIEWS ?= $(MUD_ROOT)/build/mud_tile/views
HEAD_VIEWS ?= $(MUD_ROOT)/build/mud_head/views
export TILE_LEF = $(TILE_VIEWS)/mud_tile.lef
export HEAD_LEF = $(HEAD_VIEWS)/mud_head.lef
export ADDITIONAL_LEFS = $(TILE_LEF) $(HEAD_LEF)
export ADDITIONAL_LIBS = $(TILE_VIEWS)/mud_tile_slow.lib $(HEAD_VIEWS)/mud_head_slow.lib

# corners for every openroad step
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/mud_tile_slow.lib $(HEAD_VIEWS)/mud_head_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/mud_tile_fast.lib $(HEAD_VIEWS)/mud_head_fast.lib

# synthesis, with the partitions as black boxes from their Liberty
TOP_RTL ?= $(MUD_ROOT)/rtl/common/mud_pkg.sv \
  $(filter-out %/mud_pkg.sv,$(sort $(wildcard $(MUD_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(MUD_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(MUD_ROOT)/constraints/mud_top_func.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(MUD_TOP_DIR)/outline.tcl
export FOOTPRINT_TCL = $(MUD_TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(MUD_FLOW)/common/scan_swap.tcl
# both stages of every synchronizer stay plain flops, and the second one takes
# its name from the wrapper's output q
export SCAN_SKIP_PATTERN = *_sync/*
export MACRO_PLACEMENT_TCL = $(MUD_TOP_DIR)/partitions.tcl
export POST_MACRO_PLACE_TCL = $(MUD_TOP_DIR)/regions.tcl
export MUD_CROSSING_EAST = 120
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(MUD_TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(MUD_TOP_DIR)/bumps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# Against the partitions' routed views, timing-driven global placement held
# the overflow at 0.91 for 400 iterations and then diverged (GPL-0307), so the
# top is placed for wire length and its timing is repaired after the tree.
export GPL_TIMING_DRIVEN = 0

# the partitions leave only M7 above them, so the placer's congestion estimate
# counts every bin over a partition as overflowed and inflating cells cannot
# help. Congestion is judged by global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.55

# the small LLR output region made the default step bound diverge (GPL-0307)
export MAX_PLACE_STEP_COEF = 1.02
export POST_GLOBAL_PLACE_TCL = $(MUD_TOP_DIR)/post_global_place.tcl

-include $(MUD_TOP_DIR)/backend.mk
