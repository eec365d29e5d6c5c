PARTITION_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PARTITION_BUILD = $(PARTITION_ROOT)/build

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS outright, so it
# can only be extended on the command line.
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PARTITION_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=4
PARTITION_OPENROAD = openroad -no_init -no_splash -exit -python

# ABC maps for delay and would take SLVT for about 38% of the cells, against a
# limit of 28%. Synthesis therefore maps to LVT and RVT only, and repair may
# still use SLVT on the paths that need it.
PARTITION_SYNTH_DONT_USE = $(PARTITION_DONT_USE) *_ASAP7_75t_SL

# The stages after synthesis run by their do- targets, so that a change in the
# RTL never starts a synthesis with the placement's cell list.
# $(1) short name, $(2) design, $(3) utilization in percent, $(4) height over width
define partition_rules
$(1)_CONFIG = $(PARTITION_ROOT)/flow/$(2)/config.mk
$(1)_WORK = $(PARTITION_BUILD)/$(2)
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(2)/base
$(1)_MAKE = $(PARTITION_ORFS) DESIGN_CONFIG=$$($(1)_CONFIG) WORK_HOME=$$($(1)_WORK) FLOW_VARIANT=base \
  MUD_SDC=$(PARTITION_ROOT)/constraints/$(2)_func.sdc
$(1)_PLACE = $$($(1)_MAKE) DONT_USE_CELLS="$(PARTITION_DONT_USE)"

.PHONY: $(1)-synth $(1)-place $(1)-check $(1)-abstract $(1)-count $(1)-clean
$(1)-synth:
	$$($(1)_MAKE) DONT_USE_CELLS="$(PARTITION_SYNTH_DONT_USE)" synth
	$(PARTITION_OPENROAD) $(PARTITION_ROOT)/flow/common/outline.py \
	  $$($(1)_RESULTS)/1_synth.odb $(3) $(4) $$($(1)_WORK)/outline.mk

$(1)-place: $(1)-synth
	$$($(1)_PLACE) do-floorplan do-place do-3_6_place_repair_timing

$(1)-check:
	$$($(1)_PLACE) run RUN_SCRIPT=$(PARTITION_ROOT)/flow/common/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed CHECK_STAGE=$$(CHECK_STAGE)
	$(PARTITION_OPENROAD) $(PARTITION_ROOT)/scripts/check_floorplan.py $(2) \
	  $$($(1)_RESULTS)/$$(CHECK_STAGE).odb $$($(1)_CONFIG)

$(1)-abstract:
	$$($(1)_PLACE) run RUN_SCRIPT=$(PARTITION_ROOT)/flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_CORNER=slow ABSTRACT_STAGE=3_6_place_repair_timing \
	  MUD_VIEWS=$$($(1)_WORK)/views
	$$($(1)_PLACE) run RUN_SCRIPT=$(PARTITION_ROOT)/flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_fast ABSTRACT_CORNER=fast ABSTRACT_STAGE=3_6_place_repair_timing \
	  MUD_VIEWS=$$($(1)_WORK)/views

$(1)-count:
	$(PARTITION_OPENROAD) $(PARTITION_ROOT)/flow/common/count_cells.py \
	  $$($(1)_RESULTS)/1_synth.odb $$($(1)_RESULTS)/3_6_place_repair_timing.odb

$(1)-clean:
	rm -rf $$($(1)_WORK)
endef

$(eval $(call partition_rules,tile,mud_tile,46,1.0))
$(eval $(call partition_rules,head,mud_head,52,2.2))

# checks after the repaired placement by default, after the legalized one in CI
CHECK_STAGE ?= 3_6_place_repair_timing

# CI: the tile through detailed placement, held to its constraints, grid and floorplan
.PHONY: tile-ci
tile-ci: tile-synth
	$(tile_PLACE) do-floorplan do-place
	$(MAKE) --no-print-directory -f $(PARTITION_ROOT)/flow/partitions.mk tile-check CHECK_STAGE=3_place

# tile sizing at two and three lanes, each from a run-time copy of the package
SIZING_WORK = $(PARTITION_BUILD)/sizing
.PHONY: sizing
sizing: sizing-l2 sizing-l3

sizing-l%:
	mkdir -p $(SIZING_WORK)/l$*
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $*;/' \
	  $(PARTITION_ROOT)/rtl/common/mud_pkg.sv >$(SIZING_WORK)/l$*/mud_pkg.sv
	grep -q 'LANES = $*;' $(SIZING_WORK)/l$*/mud_pkg.sv
	$(PARTITION_ORFS) DESIGN_CONFIG=$(tile_CONFIG) WORK_HOME=$(SIZING_WORK)/l$* FLOW_VARIANT=base \
	  MUD_PKG=$(SIZING_WORK)/l$*/mud_pkg.sv DONT_USE_CELLS="$(PARTITION_SYNTH_DONT_USE)" synth
	$(PARTITION_OPENROAD) $(PARTITION_ROOT)/flow/common/outline.py \
	  $(SIZING_WORK)/l$*/results/asap7/mud_tile/base/1_synth.odb 46 1.0 $(SIZING_WORK)/l$*/outline.mk
	$(PARTITION_ORFS) DESIGN_CONFIG=$(tile_CONFIG) WORK_HOME=$(SIZING_WORK)/l$* FLOW_VARIANT=base \
	  MUD_PKG=$(SIZING_WORK)/l$*/mud_pkg.sv DONT_USE_CELLS="$(PARTITION_DONT_USE)" \
	  do-floorplan do-place do-3_6_place_repair_timing
	$(PARTITION_OPENROAD) $(PARTITION_ROOT)/flow/common/count_cells.py \
	  $(SIZING_WORK)/l$*/results/asap7/mud_tile/base/1_synth.odb \
	  $(SIZING_WORK)/l$*/results/asap7/mud_tile/base/3_6_place_repair_timing.odb
