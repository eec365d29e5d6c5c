# Routing ECO on the routed database
#
# The detailed route stops after DETAILED_ROUTE_END_ITERATION. The nets that
# its last report (5_route_drc.rpt) names in a violation, and the nets whose
# wires cross a violation that names no net, lose their wires and are routed
# again from fresh guides. Rounds repeat until the router reports no
# violation or MUD_ROUTE_ECO_ROUNDS is reached. What is left stays in the
# report and in a warning, and sign-off's routing and DRC checks fail on it.
utl::set_metrics_stage "detailedroute_eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set rounds [expr {[info exists ::env(MUD_ROUTE_ECO_ROUNDS)] ? $::env(MUD_ROUTE_ECO_ROUNDS) : 3}]

# violations of a router report: a list of {type sources layer xmin ymin xmax ymax}
proc mud_read_violations {report} {
  set violations {}
  if {![file exists $report]} {
    utl::error FLW 871 "no router report $report"
  }
  set f [open $report]
  set type ""
  set sources {}
  while {[gets $f line] >= 0} {
    set line [string trim $line]
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^srcs:\s*(.*)$} $line -> rest]} {
      set sources $rest
    } elseif {[regexp {^bbox\s*=\s*\(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\)\s*-\s*\(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\)\s*on Layer\s*(\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      lappend violations [list $type $sources $layer $x0 $y0 $x1 $y1]
    } elseif {$line ne "" && ![regexp {^congestion information:} $line]
              && ![regexp {^(comment|cmt|#)} $line]} {
      close $f
      utl::error FLW 872 "unparsed line in $report: $line"
    }
  }
  close $f
  return $violations
}

# signal nets with a wire shape on the layer within the box, in dbu
proc mud_nets_in_box {block layer_name xmin ymin xmax ymax} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
        continue
      }
      if {[$shape xMax] >= $xmin && [$shape xMin] <= $xmax && [$shape yMax] >= $ymin && [$shape yMin] <= $ymax} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

proc mud_route_args {} {
  set args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(MUD_ROUTE_ECO_ITERATIONS) -verbose 1]
  if {[info exists ::env(dbProcessNode)] && $::env(dbProcessNode) ne ""} {
    lappend args -db_process_node $::env(dbProcessNode)
  }
  if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)] && $::env(VIA_IN_PIN_MIN_LAYER) ne ""} {
    lappend args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)] && $::env(VIA_IN_PIN_MAX_LAYER) ne ""} {
    lappend args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  return $args
}

if {[llength [mud_read_violations $report]] == 0} {
  utl::info FLW 879 "routing ECO: the detailed route left no violation"
  exit
}

load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set remaining -1
for {set round 1} {$round <= $rounds} {incr round} {
  set violations [mud_read_violations $report]
  set remaining [llength $violations]
  utl::info FLW 873 "routing ECO round $round: $remaining violations in the router report"
  if {$remaining == 0} {
    break
  }

  set nets [dict create]
  foreach violation $violations {
    lassign $violation type sources layer x0 y0 x1 y1
    set named 0
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
          set named 1
        }
      }
    }
    if {!$named} {
      set margin [expr {int(0.1 * $dbu)}]
      foreach net [mud_nets_in_box $block $layer \
                     [expr {int($x0 * $dbu) - $margin}] [expr {int($y0 * $dbu) - $margin}] \
                     [expr {int($x1 * $dbu) + $margin}] [expr {int($y1 * $dbu) + $margin}]] {
        dict set nets [$net getName] $net
      }
    }
    puts [format "violation %-16s %-5s (%.3f %.3f) (%.3f %.3f) %s" $type $layer $x0 $y0 $x1 $y1 $sources]
  }
  if {[dict size $nets] == 0} {
    utl::error FLW 874 "no signal net found at the $remaining violations left"
  }
  utl::info FLW 875 "routing ECO round $round: [dict size $nets] nets routed again: [dict keys $nets]"

  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}[mud_route_args]
}

set violations [mud_read_violations $report]
set remaining [llength $violations]
utl::metric_int "route__eco__drc_errors" $remaining
if {![design_is_routed]} {
  utl::error FLW 876 "unrouted nets after the routing ECO"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
if {$remaining > 0} {
  utl::warn FLW 877 "$remaining routing violations left after $rounds ECO rounds"
} else {
  utl::info FLW 878 "routing ECO: no violation left"
}
