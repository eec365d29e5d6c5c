# Timing ECO on the routed database
#
# Repair after the tree and at global route works from estimated wires. On
# the routed top, the extracted clock wires came out at half to 1.3 times the
# estimate, which spread the register arrivals, and long nets to the
# partitions' pins broke the slew limit. This stage extracts the routed
# database, runs MUD_TIMING_ECO_HOOK if one is set (the top evens out its
# clock trunk there), then repairs slew, capacitance, setup and hold with the
# flow's margins, legalizes only new and resized cells, and routes the
# design again from its guides, renewed where pins changed.
utl::set_metrics_stage "detailedroute_timing_eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(MUD_BACKEND_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# The flow's stages set the cells that repair must not use each for itself.
# Without this, the first run of this stage buffered long port nets with
# HB1xp67 hold cells (207 ps a stage) and missed setup by 105.9 ps.
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc mud_eco_extract {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  read_spef $::env(RESULTS_DIR)/$stem.spef
}

proc mud_eco_summary {label} {
  utl::info FLW 881 [format "timing ECO %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, slew violations %d, capacitance violations %d" \
    $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# signature of every signal net: its pins and where their cells stand
proc mud_eco_net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

mud_eco_extract 5_2_route_eco_before
mud_eco_summary "before"

# cells as routed
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [mud_eco_net_signatures $block]

global_route -start_incremental

if {[info exists ::env(MUD_TIMING_ECO_HOOK)] && $::env(MUD_TIMING_ECO_HOOK) ne ""} {
  source $::env(MUD_TIMING_ECO_HOOK)
}

# Every wire is routed again after the repair, which the repair cannot see,
# so setup is repaired to 10 ps above the flow's margin.
set ::env(SETUP_SLACK_MARGIN) [expr {$::env(SETUP_SLACK_MARGIN) + 10}]
repair_design_helper
repair_timing_helper

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Every signal net loses its wires and is routed again from its guide: in a
# new session the detailed router routes every net that has a guide, and a
# run that kept the old wires beside the new ones reached 636,516
# violations halfway through its first iteration. The guides of the nets
# whose pins changed are renewed by the incremental global route.
set after [mud_eco_net_signatures $block]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr changed
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
utl::info FLW 882 "timing ECO: $added cells added, $changed nets changed, every signal net routed again"

global_route -end_incremental
global_connect

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}] \
  -verbose 1]
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 883 "unrouted nets after the timing ECO"
}

# The database is written before the extraction, which drops the router's
# patches: written after it, the first routed top lost them and sign-off's
# router check found 22,455 minimum-area violations on M2 alone.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
mud_eco_extract 5_2_route_eco_after
mud_eco_summary "after"
