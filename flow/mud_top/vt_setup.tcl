# Setup repair by threshold voltage on the routed top
#
# The electrical ECO's second round repairs setup on estimated wires, and
# once routed the top of b8cda74 still missed by 30.6 ps on u_seq's do_pass
# path, where an AND2x2 drove a chain buffer's input at 247 ps of slew. A
# cell's flavours share every pin and obstruction and differ in their
# implant layers alone, so a swap needs no new wire: this stage swaps cells
# on the worst setup path to a faster flavour, one at a time, keeping a swap
# only where setup improves and hold stays above the lower of its value
# before and the flow's margin. It runs in a session of its own on the
# written database and the ECO's last extraction, so the router's patches
# stay in the database, and it checks that no wire changed.
utl::set_metrics_stage "detailedroute_vt_setup__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(MUD_FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the electrical ECO's last extraction: its second round's, when that ran
# after the database was written, else its first
set second $::env(RESULTS_DIR)/5_2_route_electrical_2.spef
set first $::env(RESULTS_DIR)/5_2_route_electrical_1.spef
set database $::env(RESULTS_DIR)/5_2_route.odb
if {[file exists $second] && [file mtime $second] >= [file mtime $database]} {
  set spef $second
} elseif {[file exists $first]} {
  set spef $first
} else {
  utl::error FLW 860 "threshold-voltage repair: no extraction of the electrical ECO"
}
read_spef $spef
utl::info FLW 861 "threshold-voltage repair: parasitics from [file tail $spef]"

proc mud_vt_faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return {}
  }
  set names [lmap other [dict get {R {L SL} L SL SL {}} $flavour] {string cat $stem $other}]
  return [lmap name $names {expr {[llength [get_lib_cells -quiet */$name]] ? $name : [continue]}}]
}

proc mud_vt_slacks {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

proc mud_vt_wires {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set words {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      lappend words [$wire getOpcode $i] [$wire getData $i]
    }
    dict set signatures [$net getName] [zlib crc32 $words]
  }
  return $signatures
}

set target [expr {$::env(SETUP_SLACK_MARGIN) + 5.0}]
lassign [mud_vt_slacks] setup hold
set hold_floor [expr {min($hold, $::env(HOLD_SLACK_MARGIN))}]
utl::info FLW 862 [format "threshold-voltage repair before: setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
set wires [mud_vt_wires]

# slack of the worst path to one endpoint, in ps (the library's time unit,
# which get_property reports in)
proc mud_vt_endpoint_slack {endpoint} {
  set path [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
  return [get_property $path slack]
}

# The worst path is taken first. A swap is kept where it raises that path's
# own slack without lowering the design's worst slack; an endpoint whose
# path no swap improves is set aside, and the next worst path is taken, so
# that two paths of nearly equal slack do not stop the repair (the top's
# trial on the clean-checkout run of 485e922 stopped at -0.4 ps while the
# design's worst slack alone was judged).
set swaps {}
set stuck {}
while {$setup < $target && [llength $swaps] < 100} {
  set path ""
  foreach candidate_path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
    if {[get_property $candidate_path slack] >= $target} {
      break
    }
    if {[get_full_name [get_property $candidate_path endpoint]] ni $stuck} {
      set path $candidate_path
      break
    }
  }
  if {$path eq ""} {
    break
  }
  set endpoint [get_property $path endpoint]
  set endpoint_name [get_full_name $endpoint]
  set path_slack [get_property $path slack]

  # cells of the data path, listed before any swap retimes the path
  set candidates {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {[string match clkbuf* $name] || $name in $candidates} {
      continue
    }
    lappend candidates $name
  }

  set best ""
  set best_slack $path_slack
  foreach name $candidates {
    set original [[[$block findInst $name] getMaster] getName]
    foreach flavour [mud_vt_faster $original] {
      replace_cell $name $flavour
      lassign [mud_vt_slacks] try_setup try_hold
      set try_slack [mud_vt_endpoint_slack $endpoint]
      if {$try_slack > $best_slack + 0.05 && $try_setup >= $setup - 0.05 && $try_hold >= $hold_floor} {
        set best [list $name $original $flavour]
        set best_slack $try_slack
      }
      replace_cell $name $original
    }
  }
  if {$best eq ""} {
    lappend stuck $endpoint_name
    utl::info FLW 867 [format "threshold-voltage repair: no swap improves the path to %s (%.1f ps)" $endpoint_name $path_slack]
    continue
  }
  lassign $best name original flavour
  replace_cell $name $flavour
  lappend swaps "$name $original -> $flavour"
  lassign [mud_vt_slacks] setup hold
  utl::info FLW 863 [format "threshold-voltage repair: %s %s -> %s, path to %s %.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
    $name $original $flavour $endpoint_name $best_slack $setup $hold]
}

set changed {}
set after [mud_vt_wires]
dict for {name signature} $wires {
  if {![dict exists $after $name] || [dict get $after $name] ne $signature} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  utl::error FLW 864 "threshold-voltage repair changed the wires of [llength $changed] nets: [lrange $changed 0 9]"
}
utl::info FLW 865 [format "threshold-voltage repair: %d cells swapped, setup WNS %.1f ps, hold WNS %.1f ps, every wire unchanged" \
  [llength $swaps] $setup $hold]
if {[llength $swaps] > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
