TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(TOP_ROOT)/flow/stamp.mk
TOP_WORK ?= $(TOP_ROOT)/build/mud_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/mud_top/base
TOP_STAGE ?= 3_6_place_repair_timing

# dont-use lists as in the partitions, which set them on the command line
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/mud_top/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base

.PHONY: top-synth top-floorplan top-place top-png top-clean
top-synth:
	$(TOP_ORFS) DONT_USE_CELLS="$(PARTITION_SYNTH_DONT_USE)" synth

# later stages always run, because ORFS would otherwise resynthesize after an
# RTL edit with the placement's dont-use list
top-floorplan: top-synth
	$(TOP_ORFS) DONT_USE_CELLS="$(PARTITION_DONT_USE)" do-floorplan

top-place: top-floorplan
	$(TOP_ORFS) DONT_USE_CELLS="$(PARTITION_DONT_USE)" do-place do-3_6_place_repair_timing
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/top.mk top-png PYTHON_EXE=$(PYTHON_EXE)

top-png:
	$(PYTHON_EXE) $(TOP_ROOT)/scripts/layout_png.py $(TOP_RESULTS)/$(TOP_STAGE).odb \
	  $(TOP_WORK)/mud_top_$(TOP_STAGE).png

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports

# CI synthesis of the top without partition views: the partitions' RTL is
# read only for their ports and kept as black boxes. Only the Yosys netlist
# is made, because OpenROAD cannot link it without the partitions' LEF, and
# the black boxes' parameters, which OpenSTA does not read, are dropped from
# it. Early sign-off then takes the partitions' ports from their RTL.
TOP_CI_WORK ?= $(TOP_ROOT)/build/ci/mud_top
TOP_CI_RESULTS = $(TOP_CI_WORK)/results/asap7/mud_top/base
.PHONY: top-synth-ci
top-synth-ci:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(TOP_ROOT)/flow/mud_top/config.mk WORK_HOME=$(TOP_CI_WORK) FLOW_VARIANT=base \
	  TOP_RTL="$(TOP_ROOT)/rtl/common/mud_pkg.sv $(filter-out %/mud_pkg.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv))) $(sort $(wildcard $(TOP_ROOT)/rtl/tile/*.sv $(TOP_ROOT)/rtl/head/*.sv $(TOP_ROOT)/rtl/top/*.sv))" \
	  SYNTH_BLACKBOXES="mud_tile mud_head" ADDITIONAL_LEFS= \
	  ADDITIONAL_LIBS="$(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)" \
	  SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES)' FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES)' \
	  DONT_USE_CELLS="$(PARTITION_SYNTH_DONT_USE)" $(TOP_CI_RESULTS)/1_2_yosys.v
	python3 -c 'import re,sys; s=open(sys.argv[1]).read(); open(sys.argv[2],"w").write(re.sub(r"(mud_(?:tile|head)) #\([^;]*?\n  \) (u_)", r"\1 \2", s))' \
	  $(TOP_CI_RESULTS)/1_2_yosys.v $(TOP_CI_RESULTS)/mud_top_ci.v
	! grep -q 'mud_\(tile\|head\) #(' $(TOP_CI_RESULTS)/mud_top_ci.v

# constraints, placement, macros, grid and worst paths of the placed top
.PHONY: top-check
top-check:
	$(TOP_ORFS) DONT_USE_CELLS="$(PARTITION_DONT_USE)" run \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
	  CHECK_STAGE=$(TOP_STAGE) MUD_SDC=$(TOP_ROOT)/constraints/mud_top_func.sdc MUD_FED_AT_BUMPS=1

# Back end of the top, against the partitions' routed views. It places again
# in its own folder, so that the floorplan, the placement and every stage
# after them see the same LEF and Liberty, and a new view of either partition
# restarts the top from its database. A stale partition is rebuilt first
# through its own back-end rules.
TOP_BE_WORK ?= $(TOP_ROOT)/build/backend/mud_top
TOP_BE_RESULTS = $(TOP_BE_WORK)/results/asap7/mud_top/base
TOP_BE_VIEWS = $(TOP_BE_WORK)/views
TILE_FINAL_VIEWS ?= $(TOP_ROOT)/build/backend/mud_tile_fix/views
HEAD_FINAL_VIEWS ?= $(TOP_ROOT)/build/backend/mud_head/views
TILE_FINAL_GDS ?= $(TOP_ROOT)/build/backend/mud_tile_fix/results/asap7/mud_tile/base/6_final.gds
HEAD_FINAL_GDS ?= $(TOP_ROOT)/build/backend/mud_head/results/asap7/mud_head/base/6_final.gds
PARTITION_VIEWS = $(TILE_FINAL_VIEWS)/mud_tile.lef $(HEAD_FINAL_VIEWS)/mud_head.lef \
  $(foreach corner,slow typ fast,$(TILE_FINAL_VIEWS)/mud_tile_$(corner).lib $(HEAD_FINAL_VIEWS)/mud_head_$(corner).lib \
    $(TILE_FINAL_VIEWS)/mud_tile_$(corner).latency $(HEAD_FINAL_VIEWS)/mud_head_$(corner).latency)

TOP_BE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=12 \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/mud_top/config.mk WORK_HOME=$(TOP_BE_WORK) FLOW_VARIANT=base \
  TILE_VIEWS=$(TILE_FINAL_VIEWS) HEAD_VIEWS=$(HEAD_FINAL_VIEWS) \
  TILE_GDS=$(TILE_FINAL_GDS) HEAD_GDS=$(HEAD_FINAL_GDS)
TOP_BE_PLACE = $(TOP_BE) DONT_USE_CELLS="$(PARTITION_DONT_USE)"

TOP_BE_RTL = $(wildcard $(TOP_ROOT)/rtl/common/*.sv $(TOP_ROOT)/rtl/top/*.sv)
TOP_BE_FLOORPLAN = $(addprefix $(TOP_ROOT)/flow/mud_top/,config.mk outline.tcl floorplan.py pins.tcl \
  partitions.tcl regions.tcl pdn.tcl bumps.tcl post_global_place.tcl reset_copies.tcl scan_chains.tcl) \
  $(TOP_ROOT)/flow/common/scan_swap.tcl
TOP_BE_CTS = $(addprefix $(TOP_ROOT)/flow/mud_top/,backend.mk pre_cts.tcl post_cts.tcl clock_points.tcl report_paths.tcl) \
  $(TOP_ROOT)/constraints/mud_top_flow.sdc
TOP_BE_GRT = $(addprefix $(TOP_ROOT)/flow/mud_top/,pre_global_route.tcl post_global_route.tcl)
TOP_BE_VIEWS_SOURCES = $(addprefix $(TOP_ROOT)/flow/mud_top/,views.tcl corner.tcl) $(TOP_ROOT)/constraints/mud_top_func.sdc
$(eval $(call content_stamp,top_synth,$(sort $(TOP_BE_RTL)) $(TOP_ROOT)/constraints/mud_top_func.sdc $(TOP_ROOT)/flow/mud_top/config.mk))
$(eval $(call content_stamp,top_floorplan,$(TOP_BE_FLOORPLAN)))
$(eval $(call content_stamp,top_cts,$(TOP_BE_CTS)))
$(eval $(call content_stamp,top_grt,$(TOP_BE_GRT)))
$(eval $(call content_stamp,top_electrical_eco,$(addprefix $(TOP_ROOT)/flow/mud_top/,electrical_eco.tcl vt_setup.tcl clock_eco.tcl clock_points.tcl)))
$(eval $(call content_stamp,top_views,$(TOP_BE_VIEWS_SOURCES)))

.PHONY: top-be-place top-cts top-grt top-detail-route top-route top-final top-views top-report top-routed-png top-be-clean
top-be-place: $(TOP_BE_RESULTS)/3_place.odb
top-cts: $(TOP_BE_RESULTS)/4_cts.odb
top-grt: $(TOP_BE_RESULTS)/5_1_grt.odb
top-detail-route: $(TOP_BE_RESULTS)/5_2_detail_route.odb
top-route: $(TOP_BE_RESULTS)/5_route.odb
top-final: $(TOP_BE_RESULTS)/6_final.gds
top-views: $(TOP_BE_VIEWS)/mud_top.lef

$(TOP_BE_RESULTS)/1_2_yosys.v: $(STAMP_DIR)/top_synth.sha
	$(TOP_BE) DONT_USE_CELLS="$(PARTITION_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys

# the partitions' LEF enters the database here
$(TOP_BE_RESULTS)/1_synth.odb: $(TOP_BE_RESULTS)/1_2_yosys.v $(PARTITION_VIEWS)
	$(TOP_BE) DONT_USE_CELLS="$(PARTITION_SYNTH_DONT_USE)" do-1_synth

$(TOP_BE_RESULTS)/3_place.odb: $(TOP_BE_RESULTS)/1_synth.odb $(STAMP_DIR)/top_floorplan.sha
	$(TOP_BE_PLACE) do-floorplan do-place

$(TOP_BE_RESULTS)/4_cts.odb: $(TOP_BE_RESULTS)/3_place.odb $(STAMP_DIR)/top_cts.sha
	$(TOP_BE_PLACE) do-cts

$(TOP_BE_RESULTS)/5_1_grt.odb: $(TOP_BE_RESULTS)/4_cts.odb $(STAMP_DIR)/top_grt.sha
	$(TOP_BE_PLACE) do-5_1_grt

# The flow's detailed route, kept as 5_2_detail_route.odb for the ECO after it.
$(TOP_BE_RESULTS)/5_2_detail_route.odb: $(TOP_BE_RESULTS)/5_1_grt.odb
	$(TOP_BE_PLACE) do-5_2_route
	cp $(TOP_BE_RESULTS)/5_2_route.odb $@

# On the routed database, the ECO's first round evens out the clock trunk
# again from extracted wires (clock_eco.tcl), removes repeaters that drive
# nothing, mends slew and repairs setup and hold with the flow's margins,
# and routes the design again from its guides; its second round, in the same
# session, mends what the new wires leave. Nets over 256 ps of slew at the
# slowest corner (80% of the 320 ps limit, which leaves room for the new
# wires) are mended, nets driven by a partition over 180 ps (its view hides
# its own wire and driver: the flat check read up to 146 ps more at the
# loads), a driver is upsized only while its path keeps 30 ps of hold slack,
# and a far load gets a chain of buffers through the channels, one every
# 80 um of the way. Nets into a partition are mended at the same targets
# (MUD_ECO_BLOCK_INPUT_SLEW_TARGET at the limit): a lower one, 200 ps, put
# 87 more nets' buffers into the channels in the clean-checkout run of
# 0402478, and setup came out at -56.0 ps after the stage and -32.9 ps after
# the threshold-voltage repair, against -35.7 ps and -0.4 ps without it on
# the same first route (runs/trials_after_485e922.rst). Until the run of 485e922 the timing ECO was a
# stage of its own with a route of every net.
# Setup that the ECO's last round leaves is then repaired by swapping cells
# to a faster threshold voltage, which changes no wire (vt_setup.tcl).
$(TOP_BE_RESULTS)/5_route.odb: $(TOP_BE_RESULTS)/5_2_detail_route.odb $(STAMP_DIR)/top_electrical_eco.sha
	$(TOP_BE_PLACE) run RUN_SCRIPT=$(TOP_ROOT)/flow/mud_top/electrical_eco.tcl RUN_LOG_NAME_STEM=5_2_electrical_eco \
	  MUD_ECO_INPUT=5_2_detail_route.odb MUD_ECO_TIMING=1 MUD_TIMING_ECO_HOOK=$(TOP_ROOT)/flow/mud_top/clock_eco.tcl \
	  MUD_ECO_SLEW_TARGET=256 MUD_ECO_BLOCK_SLEW_TARGET=180 MUD_ECO_BLOCK_INPUT_SLEW_TARGET=320 \
	  MUD_ECO_HOLD_GUARD=30 MUD_ECO_BUFFER_SPACING=80
	$(TOP_BE_PLACE) run RUN_SCRIPT=$(TOP_ROOT)/flow/mud_top/vt_setup.tcl RUN_LOG_NAME_STEM=5_2_vt_setup
	$(TOP_BE_PLACE) do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_BE_RESULTS)/6_final.gds: $(TOP_BE_RESULTS)/5_route.odb $(TILE_FINAL_GDS) $(HEAD_FINAL_GDS)
	$(TOP_BE_PLACE) do-finish do-gds

# one session a corner, or every view gets the slow clock-to-output
# The LEF is written last, in the slow session, so that it stands only for a
# complete set.
$(TOP_BE_VIEWS)/mud_top.lef: $(TOP_BE_RESULTS)/6_final.gds $(STAMP_DIR)/top_views.sha
	rm -rf $(TOP_BE_VIEWS)
	for corner in typ fast slow; do \
	  $(TOP_BE_PLACE) run RUN_SCRIPT=$(TOP_ROOT)/flow/mud_top/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    MUD_CORNER=$$corner MUD_VIEWS=$(TOP_BE_VIEWS) || exit 1; \
	done

# timing, clock arrivals and clock slew of one stage, a session a mode and corner
TOP_REPORT_STAGE ?= 6_final
top-report:
	for mode in func shift; do for corner in slow typ fast; do \
	  $(TOP_BE_PLACE) run RUN_SCRIPT=$(TOP_ROOT)/flow/mud_top/report.tcl \
	    RUN_LOG_NAME_STEM=report_$(TOP_REPORT_STAGE)_$${mode}_$$corner \
	    MUD_MODE=$$mode MUD_CORNER=$$corner MUD_STAGE=$(TOP_REPORT_STAGE) || exit 1; \
	done; done

top-routed-png:
	$(PYTHON_EXE) $(TOP_ROOT)/scripts/layout_png.py $(TOP_BE_RESULTS)/6_final.odb $(TOP_ROOT)/runs/mud_top_routed.png

top-be-clean:
	rm -rf $(TOP_BE_WORK)
