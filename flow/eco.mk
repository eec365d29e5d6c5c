ECO_BE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ECO_BE_ROOT)/flow/stamp.mk
ECO_BE_BUILD = $(ECO_BE_ROOT)/build/eco
ECO_BE_TREE = $(ECO_BE_BUILD)/tree
ECO_BE_STAMPS = $(ECO_BE_BUILD)/stamps
ECO_BE_SCRIPTS = $(ECO_BE_ROOT)/flow/eco
ECO_BE_OPENROAD = openroad -no_init -no_splash -exit -threads 4

# The dont-use lists and the thread count are the base flow's, pinned.
ECO_BE_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
ECO_BE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ECO_BE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=4 FLOW_VARIANT=base

# base results that the ECO starts from
ECO_BASE_tile ?= $(ECO_BE_ROOT)/build/backend/mud_tile_fix/results/asap7/mud_tile/base
ECO_BASE_head ?= $(ECO_BE_ROOT)/build/backend/mud_head/results/asap7/mud_head/base
ECO_BASE_top ?= $(ECO_BE_ROOT)/build/backend/mud_top/results/asap7/mud_top/base
ECO_BASE_SYNTH_tile ?= $(ECO_BE_ROOT)/build/mud_tile/results/asap7/mud_tile/base
ECO_BASE_SYNTH_head ?= $(ECO_BE_ROOT)/build/mud_head/results/asap7/mud_head/base

.PHONY: eco eco-top eco-synth

eco: eco-tile eco-head
	$(MAKE) --no-print-directory -f $(ECO_BE_ROOT)/flow/eco.mk eco-top

# The patched tree is built again only when the patches or the base RTL that
# they apply to change, so that a rerun leaves a tree in use alone.
ECO_BE_PATCHES = $(sort $(wildcard $(ECO_BE_ROOT)/eco/*.patch))
ECO_BE_RTL_tile = $(sort $(wildcard $(ECO_BE_ROOT)/rtl/common/*.sv $(ECO_BE_ROOT)/rtl/tile/*.sv))
ECO_BE_RTL_head = $(sort $(wildcard $(ECO_BE_ROOT)/rtl/common/*.sv $(ECO_BE_ROOT)/rtl/head/*.sv))

$(ECO_BE_STAMPS)/tree_tile.sha $(ECO_BE_STAMPS)/tree_head.sha: $(ECO_BE_STAMPS)/tree_%.sha: FORCE
	@$(STAMP) $@ $(ECO_BE_PATCHES) $(ECO_BE_RTL_$*)

# scripts of each step, by content
$(ECO_BE_STAMPS)/patch.sha: FORCE
	@$(STAMP) $@ $(ECO_BE_SCRIPTS)/eco_patch.py

$(ECO_BE_STAMPS)/session.sha: FORCE
	@$(STAMP) $@ $(addprefix $(ECO_BE_SCRIPTS)/,eco.tcl route_nets.tcl route_scratch.tcl route_check.tcl extract.tcl) \
	  $(ECO_BE_ROOT)/flow/backend/pre_global_route.tcl

$(ECO_BE_STAMPS)/views_tile.sha $(ECO_BE_STAMPS)/views_head.sha: $(ECO_BE_STAMPS)/views_%.sha: FORCE
	@$(STAMP) $@ $(addprefix $(ECO_BE_ROOT)/flow/backend/,views.tcl corner_libs.tcl port_registers.tcl) \
	  $(ECO_BE_ROOT)/constraints/mud_$*_func.sdc

# kit views for the patch: every flavour's cells and the SRAMs
ECO_BE_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_BE_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT,\
  $(wildcard $(ECO_BE_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))) \
  $(addprefix $(ECO_BE_LIB_DIR)/,fakeram_256x128.lib fakeram7_64x256.lib fakeram7_128x64.lib)

# Each new flip-flop takes the clock of the register that it works with in the
# patched RTL: the layer-active bit of a step context is written with the
# context's matched-filter entry.
ECO_CLOCK_OF_tile = u_step.context_active_q[%]=u_step.context_y_q[%][*]
ECO_CLOCK_OF_head =

# $(1) short name, $(2) design, $(3) RTL folder
define eco_partition_rules
$(1)_ECO_SYNTH_WORK = $(ECO_BE_BUILD)/synth/$(2)
$(1)_ECO_SYNTH = $$($(1)_ECO_SYNTH_WORK)/results/asap7/$(2)/base/1_2_yosys.v
$(1)_ECO_WORK = $(ECO_BE_BUILD)/backend/$(2)
$(1)_ECO_RESULTS = $$($(1)_ECO_WORK)/results/asap7/$(2)/base
$(1)_ECO_PATCH = $$($(1)_ECO_WORK)/patch/patch.tcl
$(1)_ECO_ORFS = $(ECO_BE_ORFS) DESIGN_CONFIG=$(ECO_BE_ROOT)/flow/$(2)/config.mk WORK_HOME=$$($(1)_ECO_WORK) \
  DONT_USE_CELLS="$(ECO_BE_DONT_USE)"

# synthesis of the patched RTL: the base's script and settings, with only the
# file list taken from the patched tree
$$($(1)_ECO_SYNTH): $(ECO_BE_STAMPS)/tree_$(1).sha $(ECO_BE_ROOT)/flow/$(2)/config.mk
	rm -rf $$($(1)_ECO_SYNTH_WORK)
	$(MAKE) --no-print-directory -f $(ECO_BE_ROOT)/eco/eco.mk eco-tree
	$(ECO_BE_ORFS) DESIGN_CONFIG=$(ECO_BE_ROOT)/flow/$(2)/config.mk WORK_HOME=$$($(1)_ECO_SYNTH_WORK) \
	  DONT_USE_CELLS="$(ECO_BE_SYNTH_DONT_USE)" \
	  VERILOG_FILES="$(ECO_BE_TREE)/rtl/common/mud_pkg.sv $$$$(LC_ALL=C ls $(ECO_BE_TREE)/rtl/common/*.sv $(ECO_BE_TREE)/rtl/$(3)/*.sv | grep -v '/common/mud_pkg.sv$$$$' | tr '\n' ' ')" \
	  synth
	test -s $$@

# The functional patch against the base's routed database, proved by ABC.
# Its commands are written again only when they change, so that a new run of
# the patch that gives the same edit restarts no route.
$$($(1)_ECO_WORK)/patch/patch.rpt: $$($(1)_ECO_SYNTH) $(ECO_BASE_$(1))/6_final.odb $(ECO_BE_STAMPS)/patch.sha
	mkdir -p $$(dir $$@)
	rm -f $$@ $$@.partial $$($(1)_ECO_PATCH).partial
	$(ECO_BE_OPENROAD) -python $(ECO_BE_SCRIPTS)/eco_patch.py --base $(ECO_BASE_$(1))/6_final.odb \
	  --eco $$($(1)_ECO_SYNTH) --top $(2) --liberty $(ECO_BE_LIBERTY) --hold scan_en=0 --inserted 'scan_out*' \
	  --dont-use $(foreach pattern,$(ECO_BE_SYNTH_DONT_USE),'$(pattern)') \
	  --out $$($(1)_ECO_PATCH).partial --report $$@.partial 2>&1 | tee $$(dir $$@)patch.log
	test -s $$($(1)_ECO_PATCH).partial
	if cmp -s $$($(1)_ECO_PATCH).partial $$($(1)_ECO_PATCH); then rm $$($(1)_ECO_PATCH).partial; \
	else mv $$($(1)_ECO_PATCH).partial $$($(1)_ECO_PATCH); fi
	mv $$@.partial $$@

$$($(1)_ECO_PATCH): $$($(1)_ECO_WORK)/patch/patch.rpt ;

# the ECO session: patch, placement, clock and scan of new flops, route, fill
# The base's routed database is a prerequisite of its own: a patch that comes
# out equal on a new base keeps its date, and the session must still run.
$$($(1)_ECO_RESULTS)/5_route.odb: $$($(1)_ECO_PATCH) $(ECO_BASE_$(1))/6_final.odb $(ECO_BE_STAMPS)/session.sha
	rm -rf $$($(1)_ECO_WORK)/results $$($(1)_ECO_WORK)/logs $$($(1)_ECO_WORK)/reports \
	  $$($(1)_ECO_WORK)/objects $$($(1)_ECO_WORK)/views
	$$($(1)_ECO_ORFS) run RUN_SCRIPT=$(ECO_BE_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  MUD_ECO_BASE=$(ECO_BASE_$(1)) MUD_ECO_PATCH=$$($(1)_ECO_PATCH) MUD_ECO_CLOCK_OF="$(ECO_CLOCK_OF_$(1))"

# final report, netlist, parasitics and GDS, as in the base
$$($(1)_ECO_RESULTS)/6_final.gds: $$($(1)_ECO_RESULTS)/5_route.odb
	$$($(1)_ECO_ORFS) do-finish do-gds

# views, a session a corner, as in the base
$$($(1)_ECO_WORK)/views/$(2).lef: $$($(1)_ECO_RESULTS)/6_final.gds $(ECO_BE_STAMPS)/views_$(1).sha
	rm -rf $$($(1)_ECO_WORK)/views
	for corner in slow typ fast; do \
	  $$($(1)_ECO_ORFS) run RUN_SCRIPT=$(ECO_BE_ROOT)/flow/backend/views.tcl RUN_LOG_NAME_STEM=views_$$$$corner \
	    MUD_CORNER=$$$$corner MUD_STAGE=6_final MUD_VIEWS=$$($(1)_ECO_WORK)/views || exit 1; \
	done
	cp $$($(1)_ECO_RESULTS)/6_final.v $$($(1)_ECO_WORK)/views/$(2).v
	cp $$($(1)_ECO_RESULTS)/6_final.spef $$($(1)_ECO_WORK)/views/$(2).spef
	cp $$($(1)_ECO_RESULTS)/6_final.gds $$($(1)_ECO_WORK)/views/$(2).gds
	test -s $$($(1)_ECO_WORK)/views/$(2)_slow.lib
	test -s $$($(1)_ECO_WORK)/views/$(2)_typ.lib
	test -s $$($(1)_ECO_WORK)/views/$(2)_fast.lib
	for corner in slow typ fast; do \
	  grep -q '^port_register_mean ' $$($(1)_ECO_WORK)/views/$(2)_$$$$corner.latency || exit 1; \
	done
	touch $$@

.PHONY: eco-$(1) eco-$(1)-patch
eco-$(1)-patch: $$($(1)_ECO_PATCH)
eco-$(1): $$($(1)_ECO_WORK)/views/$(2).lef
endef

$(eval $(call eco_partition_rules,tile,mud_tile,tile))
$(eval $(call eco_partition_rules,head,mud_head,head))

eco-synth: $(tile_ECO_SYNTH) $(head_ECO_SYNTH)

# The top keeps its own routed database and takes the partitions' ECO views:
# its GDS is merged again with their layouts, and its views are written
# against their timing.
ECO_TOP_WORK = $(ECO_BE_BUILD)/backend/mud_top
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/asap7/mud_top/base
ECO_TOP_KEPT = 1_2_yosys.v 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef mud_top_bumps.toml
ECO_TOP_ORFS = $(ECO_BE_ORFS) DESIGN_CONFIG=$(ECO_BE_ROOT)/flow/mud_top/config.mk WORK_HOME=$(ECO_TOP_WORK) \
  DONT_USE_CELLS="$(ECO_BE_DONT_USE)" TILE_VIEWS=$(tile_ECO_WORK)/views HEAD_VIEWS=$(head_ECO_WORK)/views \
  TILE_GDS=$(tile_ECO_RESULTS)/6_final.gds HEAD_GDS=$(head_ECO_RESULTS)/6_final.gds

$(ECO_TOP_RESULTS)/6_final.odb: $(ECO_BASE_top)/6_final.odb
	rm -rf $(ECO_TOP_WORK)
	mkdir -p $(ECO_TOP_RESULTS)
	cp -p $(addprefix $(ECO_BASE_top)/,$(ECO_TOP_KEPT)) $(ECO_TOP_RESULTS)/

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/6_final.odb $(tile_ECO_WORK)/views/mud_tile.lef \
  $(head_ECO_WORK)/views/mud_head.lef
	rm -f $(ECO_TOP_RESULTS)/6_1_merged.gds $@
	mkdir -p $(ECO_TOP_WORK)/logs/asap7/mud_top/base
	$(ECO_TOP_ORFS) do-gds
	test -s $@

$(ECO_TOP_WORK)/views/mud_top.lef: $(ECO_TOP_RESULTS)/6_final.gds $(ECO_BE_ROOT)/flow/mud_top/views.tcl \
  $(ECO_BE_ROOT)/flow/mud_top/corner.tcl
	rm -rf $(ECO_TOP_WORK)/views
	for corner in typ fast slow; do \
	  $(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_BE_ROOT)/flow/mud_top/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    MUD_CORNER=$$corner MUD_VIEWS=$(ECO_TOP_WORK)/views || exit 1; \
	done

eco-top: $(ECO_TOP_WORK)/views/mud_top.lef

# Own check in place of sign-off's frozen item at the ECO top, which refuses
# a start that is the final layout itself: the ECO top's routed database
# must be the base top's, byte for byte. The bad input is the base top's
# database before fill.
ECO_TOP_FROZEN_DB ?= $(ECO_TOP_RESULTS)/6_final.odb
.PHONY: check-eco-top-frozen check-eco-top-frozen-bad
check-eco-top-frozen:
	@test -s $(ECO_BASE_top)/6_final.odb && test -s $(ECO_TOP_FROZEN_DB) || \
	  { echo "eco top frozen: a routed database is missing   FAIL"; exit 1; }
	@if cmp -s $(ECO_BASE_top)/6_final.odb $(ECO_TOP_FROZEN_DB); then \
	  echo "eco top frozen: $(notdir $(ECO_TOP_FROZEN_DB)) equal to the base top's 6_final.odb   pass"; \
	else echo "eco top frozen: $(notdir $(ECO_TOP_FROZEN_DB)) differs from the base top's 6_final.odb   FAIL"; exit 1; fi

check-eco-top-frozen-bad:
	@if $(MAKE) --no-print-directory check-eco-top-frozen ECO_TOP_FROZEN_DB=$(ECO_BASE_top)/5_route.odb \
	  > $(ECO_BE_BUILD)/eco_top_frozen_bad.out 2>&1; then echo "eco top frozen passed a bad input"; exit 1; fi
	@grep -q 'differs from .* FAIL' $(ECO_BE_BUILD)/eco_top_frozen_bad.out || \
	  { echo "eco top frozen failed, but not on the planted fault"; exit 1; }
	@echo "eco top frozen failed its bad input (the base top before fill), as it must"

# Own check: every new flip-flop on an existing leaf net of its partner's
# clock and on one of the base's scan chains. The bad inputs hang the tile's
# first new flop behind a clock gate of the estimate file, and take it off
# its chain.
ECO_CHECKS = $(ECO_BE_BUILD)/checks
ECO_FLOPS = $(ECO_BE_OPENROAD) -python $(ECO_BE_ROOT)/scripts/checks/eco_flops.py
.PHONY: check-eco-flops check-eco-flops-bad
check-eco-flops:
	@status=0; \
	$(ECO_FLOPS) --level mud_tile --base $(ECO_BASE_tile)/6_final.odb --eco $(tile_ECO_RESULTS)/6_final.odb \
	  --clock-of '$(ECO_CLOCK_OF_tile)' || status=1; \
	$(ECO_FLOPS) --level mud_head --base $(ECO_BASE_head)/6_final.odb --eco $(head_ECO_RESULTS)/6_final.odb \
	  $(if $(ECO_CLOCK_OF_head),--clock-of '$(ECO_CLOCK_OF_head)') || status=1; \
	exit $$status

check-eco-flops-bad:
	rm -rf $(ECO_CHECKS)/bad
	$(ECO_BE_OPENROAD) -python $(ECO_BE_ROOT)/scripts/checks/eco_flops_bad.py --base $(ECO_BASE_tile)/6_final.odb \
	  --eco $(tile_ECO_RESULTS)/6_final.odb --out $(ECO_CHECKS)/bad
	@status=0; \
	run() { name=$$1; expect=$$2; shift 2; \
	  if "$$@" > $(ECO_CHECKS)/bad/$$name.out 2>&1; then echo "eco_flops $$name passed a bad input"; status=1; \
	  elif grep -Eq "$$expect" $(ECO_CHECKS)/bad/$$name.out; then echo "eco_flops $$name failed its bad input, as it must"; \
	  else echo "eco_flops $$name failed, but not on the planted fault (see $(ECO_CHECKS)/bad/$$name.out)"; status=1; fi; }; \
	for fault in clock chain; do \
	  case $$fault in clock) expect='FAIL: clocked behind .*u_estimates';; chain) expect='FAIL: on 0 scan chains';; esac; \
	  run $$fault "$$expect" $(ECO_FLOPS) --level mud_tile --base $(ECO_BASE_tile)/6_final.odb \
	    --eco $(ECO_CHECKS)/bad/$$fault.odb --clock-of '$(ECO_CLOCK_OF_tile)'; \
	done; \
	exit $$status

# pictures of the routed ECO partitions for the run record
.PHONY: eco-png
eco-png: $(tile_ECO_RESULTS)/6_final.gds $(head_ECO_RESULTS)/6_final.gds
	$(PYTHON_EXE) $(ECO_BE_ROOT)/scripts/layout_png.py $(tile_ECO_RESULTS)/6_final.odb $(ECO_BE_ROOT)/runs/mud_tile_eco_routed.png
	$(PYTHON_EXE) $(ECO_BE_ROOT)/scripts/layout_png.py $(head_ECO_RESULTS)/6_final.odb $(ECO_BE_ROOT)/runs/mud_head_eco_routed.png
