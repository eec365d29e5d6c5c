export MUD_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export MUD_FLOW = $(MUD_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = mud_tile
export DESIGN_NICKNAME = mud_tile

# synthesis
MUD_PKG ?= $(MUD_ROOT)/rtl/common/mud_pkg.sv
export VERILOG_FILES = $(MUD_PKG) \
  $(filter-out %/mud_pkg.sv,$(sort $(wildcard $(MUD_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(MUD_ROOT)/rtl/tile/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(MUD_ROOT)/constraints/mud_tile_func.sdc
export CORNER = WC
# LVT comes first, so it gives the flops, taps and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
# the kit's adder map (FAx1, HAxp5) is slow at SS, so adders are left to the
# flow's delay-driven ABC run, and Yosys skips its own
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Flat synthesis shares logic across the units and merges equal registers,
# which gave 18% fewer placed cells than keeping every module. Only the ring
# adders keep their hierarchy.
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(MUD_FLOW)/mud_tile/keep.tcl

# memories
MACROS = fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# corners for every openroad step
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# DIE_AREA and CORE_AREA, from outline.py after synthesis
-include $(WORK_HOME)/outline.mk
export FOOTPRINT_TCL = $(MUD_FLOW)/mud_tile/pins.tcl
export POST_FLOORPLAN_TCL = $(MUD_FLOW)/common/scan_swap.tcl
export SCAN_SKIP_PATTERN = *sync_stage*
export MACRO_PLACEMENT_TCL = $(MUD_FLOW)/mud_tile/macros.tcl
# rows stop 5 um short of every macro, the halo for the hold buffers on its pins
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 5
export PDN_TCL = $(MUD_FLOW)/common/pdn.tcl
export POST_PDN_TCL = $(MUD_FLOW)/common/check_grid.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The estimate file's selects and gated clocks need more tracks than the
# rest of the tile, and at a local density of 0.65 its area did not route.
# 0.50 still keeps each unit together.
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(MUD_FLOW)/common/scan_stitch.tcl
-include $(MUD_FLOW)/backend/$(DESIGN_NAME).mk
