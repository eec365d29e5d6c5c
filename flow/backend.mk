BACKEND_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BACKEND_WORK = $(BACKEND_ROOT)/build/backend
BACKEND_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
BACKEND_SCRIPTS = $(BACKEND_ROOT)/flow/backend
include $(BACKEND_ROOT)/flow/stamp.mk

# Thread counts are pinned, since a detailed route repeats exactly only at a
# fixed count. The tile's detailed route is the longest stage of the block
# (about 3.5 hours on four threads, 2.5 hours on eight), so it gets eleven;
# the head gets four, which fills the machine's fifteen cores while both run.
BACKEND_CORES_tile = 11
BACKEND_CORES_head = 4

# $(1) short name, $(2) design
define backend_rules
$(1)_BE_WORK = $(BACKEND_WORK)/$(2)
$(1)_BE_RESULTS = $$($(1)_BE_WORK)/results/asap7/$(2)/base
$(1)_BE_PLACED = $(BACKEND_ROOT)/build/$(2)/results/asap7/$(2)/base/3_place.odb
$(1)_BE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(BACKEND_CORES_$(1)) DESIGN_CONFIG=$(BACKEND_ROOT)/flow/$(2)/config.mk \
  WORK_HOME=$$($(1)_BE_WORK) FLOW_VARIANT=base DONT_USE_CELLS="$(BACKEND_DONT_USE)"
$(1)_BE_SETTINGS = $(BACKEND_SCRIPTS)/partition.mk $(BACKEND_SCRIPTS)/$(2).mk
$(1)_BE_SDC = $(addprefix $(BACKEND_ROOT)/constraints/$(2)_,flow.sdc func.sdc shift.sdc)
$(1)_BE_CTS_SOURCES = $$($(1)_BE_SETTINGS) $$($(1)_BE_SDC) \
  $(addprefix $(BACKEND_SCRIPTS)/,split_sinks.tcl pre_cts.tcl post_cts.tcl port_clock_pad.tcl port_registers.tcl report_paths.tcl clock_slew.tcl)
$(1)_BE_GRT_SOURCES = $(addprefix $(BACKEND_SCRIPTS)/,pre_global_route.tcl post_global_route.tcl)
$(1)_BE_VIEWS_SOURCES = $$($(1)_BE_SDC) $(addprefix $(BACKEND_SCRIPTS)/,corner_libs.tcl views.tcl port_registers.tcl)

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-views $(1)-report $(1)-routed-png $(1)-backend-clean
$(1)-cts: $$($(1)_BE_RESULTS)/4_cts.odb
$(1)-grt: $$($(1)_BE_RESULTS)/5_1_grt.odb
$(1)-route: $$($(1)_BE_RESULTS)/5_route.odb
$(1)-final: $$($(1)_BE_RESULTS)/6_final.gds
$(1)-views: $$($(1)_BE_WORK)/views/$(2).lef

# The placed stages are copied, so that the back end never writes into the
# placement folder. A missing placement is built from synthesis; an existing
# one is replaced only by its own place target.
$$($(1)_BE_PLACED):
	$(MAKE) --no-print-directory -C $(BACKEND_ROOT) $(1)-place

$$($(1)_BE_RESULTS)/3_place.odb: $$($(1)_BE_PLACED)
	rm -rf $$($(1)_BE_WORK)
	for dir in results logs objects reports; do \
	  mkdir -p $$($(1)_BE_WORK)/$$$$dir/asap7/$(2) && \
	  cp -a $(BACKEND_ROOT)/build/$(2)/$$$$dir/asap7/$(2)/base $$($(1)_BE_WORK)/$$$$dir/asap7/$(2)/ || exit 1; \
	done
	cp -a $(BACKEND_ROOT)/build/$(2)/outline.mk $$($(1)_BE_WORK)/
	rm -f $$($(1)_BE_RESULTS)/3_6_*
	touch $$@

$$($(1)_BE_RESULTS)/4_cts.odb: $$($(1)_BE_RESULTS)/3_place.odb $(STAMP_DIR)/$(1)_cts.sha
	$$($(1)_BE) do-cts

$$($(1)_BE_RESULTS)/5_1_grt.odb: $$($(1)_BE_RESULTS)/4_cts.odb $(STAMP_DIR)/$(1)_grt.sha
	$$($(1)_BE) do-5_1_grt

$$($(1)_BE_RESULTS)/5_route.odb: $$($(1)_BE_RESULTS)/5_1_grt.odb
	$$($(1)_BE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$$($(1)_BE_RESULTS)/6_final.gds: $$($(1)_BE_RESULTS)/5_route.odb
	$$($(1)_BE) do-finish do-gds

# Each corner's Liberty is written in a session of its own, or the fast view
# takes the slow clock-to-output. ASAP7 has one extraction rule set, so the
# one SPEF of the final report serves every corner.
$$($(1)_BE_WORK)/views/$(2).lef: $$($(1)_BE_RESULTS)/6_final.gds $(STAMP_DIR)/$(1)_views.sha
	rm -rf $$($(1)_BE_WORK)/views
	for corner in slow typ fast; do \
	  $$($(1)_BE) run RUN_SCRIPT=$(BACKEND_SCRIPTS)/views.tcl RUN_LOG_NAME_STEM=views_$$$$corner \
	    MUD_CORNER=$$$$corner MUD_STAGE=6_final MUD_VIEWS=$$($(1)_BE_WORK)/views || exit 1; \
	done
	cp $$($(1)_BE_RESULTS)/6_final.v $$($(1)_BE_WORK)/views/$(2).v
	cp $$($(1)_BE_RESULTS)/6_final.spef $$($(1)_BE_WORK)/views/$(2).spef
	cp $$($(1)_BE_RESULTS)/6_final.gds $$($(1)_BE_WORK)/views/$(2).gds
	test -s $$($(1)_BE_WORK)/views/$(2)_slow.lib
	test -s $$($(1)_BE_WORK)/views/$(2)_typ.lib
	test -s $$($(1)_BE_WORK)/views/$(2)_fast.lib
	for corner in slow typ fast; do \
	  grep -q '^port_register_mean ' $$($(1)_BE_WORK)/views/$(2)_$$$$corner.latency || exit 1; \
	done
	touch $$@

$$(foreach corner,slow typ fast,$$($(1)_BE_WORK)/views/$(2)_$$(corner).lib $$($(1)_BE_WORK)/views/$(2)_$$(corner).latency): $$($(1)_BE_WORK)/views/$(2).lef ;

# timing, tree and clock slew of one stage, a session for each mode and corner
$(1)-report:
	for mode in func shift flow; do \
	  for corner in slow typ fast; do \
	    $$($(1)_BE) run RUN_SCRIPT=$(BACKEND_SCRIPTS)/corner_report.tcl \
	      RUN_LOG_NAME_STEM=report_$$(REPORT_STAGE)_$$$${mode}_$$$$corner \
	      MUD_MODE=$$$$mode MUD_CORNER=$$$$corner MUD_STAGE=$$(REPORT_STAGE) || exit 1; \
	  done; \
	done

$(1)-routed-png: $$($(1)_BE_RESULTS)/6_final.gds
	$(PYTHON_EXE) $(BACKEND_ROOT)/scripts/layout_png.py $$($(1)_BE_RESULTS)/6_final.odb $(BACKEND_ROOT)/runs/$(2)_routed.png

$(1)-backend-clean:
	rm -rf $$($(1)_BE_WORK)
endef

REPORT_STAGE ?= 6_final

$(eval $(call backend_rules,tile,mud_tile))
$(eval $(call backend_rules,head,mud_head))
$(eval $(call content_stamp,tile_cts,$(tile_BE_CTS_SOURCES)))
$(eval $(call content_stamp,tile_grt,$(tile_BE_GRT_SOURCES)))
$(eval $(call content_stamp,tile_views,$(tile_BE_VIEWS_SOURCES)))
$(eval $(call content_stamp,head_cts,$(head_BE_CTS_SOURCES)))
$(eval $(call content_stamp,head_grt,$(head_BE_GRT_SOURCES)))
$(eval $(call content_stamp,head_views,$(head_BE_VIEWS_SOURCES)))

# Fixes on the routed tile
# The flow's routed tile missed two sign-off items (runs/link_mends_layout.rst):
# scan_en's port net drove the SE pin of a clock-gate copy beside the port's
# buffer (electrical, port_buffers), and two paths into the write data of
# g_bank[0]'s Gram SRAM missed hold at FF by 3.2 and 0.5 ps (slack). The ECO
# session of the functional ECO (flow/eco/eco.tcl) makes both fixes on the
# routed database from flow/mud_tile/route_fix.tcl, routes only the changed
# nets and finishes the layout in a folder of its own, which every later step
# reads as the tile: its sign-off run, the ECO revision's start, the top and
# the hand-off views. The flow's own views of the unfixed tile are not built.
# The pins are named as the sign-off run reported them; the thread count is
# the functional ECO's.
TILE_FIX_WORK = $(BACKEND_WORK)/mud_tile_fix
TILE_FIX_RESULTS = $(TILE_FIX_WORK)/results/asap7/mud_tile/base
TILE_FIX_PORTS = scan_en
TILE_FIX_HOLD_PINS = g_bank[0].u_gram.u_macro/wd_in[97] g_bank[0].u_gram.u_macro/wd_in[126]
TILE_FIX_HOLD_CELL = BUFx2_ASAP7_75t_R
TILE_FIX_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=4 FLOW_VARIANT=base \
  DESIGN_CONFIG=$(BACKEND_ROOT)/flow/mud_tile/config.mk WORK_HOME=$(TILE_FIX_WORK) DONT_USE_CELLS="$(BACKEND_DONT_USE)"
$(eval $(call content_stamp,tile_fix,$(BACKEND_ROOT)/flow/mud_tile/route_fix.tcl \
  $(addprefix $(BACKEND_ROOT)/flow/eco/,eco.tcl route_nets.tcl route_scratch.tcl route_check.tcl extract.tcl) \
  $(BACKEND_ROOT)/flow/backend.mk))

$(TILE_FIX_RESULTS)/5_route.odb: $(tile_BE_RESULTS)/6_final.gds $(STAMP_DIR)/tile_fix.sha
	rm -rf $(TILE_FIX_WORK)
	$(TILE_FIX_ORFS) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=5_fix \
	  MUD_ECO_BASE=$(tile_BE_RESULTS) MUD_ECO_PATCH=$(BACKEND_ROOT)/flow/mud_tile/route_fix.tcl MUD_ECO_CLOCK_OF= \
	  MUD_FIX_PORTS="$(TILE_FIX_PORTS)" MUD_FIX_HOLD_PINS="$(TILE_FIX_HOLD_PINS)" MUD_FIX_HOLD_CELL=$(TILE_FIX_HOLD_CELL)

$(TILE_FIX_RESULTS)/6_final.gds: $(TILE_FIX_RESULTS)/5_route.odb
	$(TILE_FIX_ORFS) do-finish do-gds

$(TILE_FIX_WORK)/views/mud_tile.lef: $(TILE_FIX_RESULTS)/6_final.gds $(STAMP_DIR)/tile_views.sha
	rm -rf $(TILE_FIX_WORK)/views
	for corner in slow typ fast; do \
	  $(TILE_FIX_ORFS) run RUN_SCRIPT=$(BACKEND_SCRIPTS)/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    MUD_CORNER=$$corner MUD_STAGE=6_final MUD_VIEWS=$(TILE_FIX_WORK)/views || exit 1; \
	done
	cp $(TILE_FIX_RESULTS)/6_final.v $(TILE_FIX_WORK)/views/mud_tile.v
	cp $(TILE_FIX_RESULTS)/6_final.spef $(TILE_FIX_WORK)/views/mud_tile.spef
	cp $(TILE_FIX_RESULTS)/6_final.gds $(TILE_FIX_WORK)/views/mud_tile.gds
	for corner in slow typ fast; do \
	  test -s $(TILE_FIX_WORK)/views/mud_tile_$$corner.lib && \
	  grep -q '^port_register_mean ' $(TILE_FIX_WORK)/views/mud_tile_$$corner.latency || exit 1; \
	done
	touch $@

$(foreach corner,slow typ fast,$(TILE_FIX_WORK)/views/mud_tile_$(corner).lib $(TILE_FIX_WORK)/views/mud_tile_$(corner).latency): \
  $(TILE_FIX_WORK)/views/mud_tile.lef ;

.PHONY: tile-fix tile-fix-png
tile-fix: $(TILE_FIX_WORK)/views/mud_tile.lef
tile-fix-png: $(TILE_FIX_RESULTS)/6_final.gds
	$(PYTHON_EXE) $(BACKEND_ROOT)/scripts/layout_png.py $(TILE_FIX_RESULTS)/6_final.odb $(BACKEND_ROOT)/runs/mud_tile_routed.png

.PHONY: backend
backend: tile-fix head-views
