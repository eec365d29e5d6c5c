# Electrical and timing ECO on the routed top
#
# The stage takes the flow's detailed route. Its first round also makes the
# timing ECO's edits (MUD_ECO_TIMING = 1): the clock trunk evened out on
# extracted wires (MUD_TIMING_ECO_HOOK), then repair of slew, capacitance,
# setup and hold with the flow's margins, setup 10 ps above its margin since
# every wire is routed again after the repair. Until the run of 485e922 the
# timing ECO was a stage of its own with a full route, and this stage's first
# round routed every net once more: the two edits now share one route.
#
# The whole sign-off run of the routed top (run of 62fadb8) failed only its
# slew limit: 70 pins over 320 ps at SS, nearly all on INVx1 gates of the
# link front ends' last skid stage that drive 40 to 100 um of wire to a
# tile's link input, the rest on scan flops' QN nets with a long hop to the
# next SI pin. The timing ECO's repair_design mends such nets, but it then
# routes every net again, and the new wires left 63 over the limit. The same
# run's tree held 14 buffers behind the clk port that drive nothing: placement
# repair had buffered the clk net as a long wire, and the tree later moved
# every sink away. They load the clk port (111.7 ps of slew there at SS)
# and broke the 60 ps clock slew at TT in the flat check.
#
# This stage edits only what it names:
#   1. buffers and inverters whose output drives nothing are removed, again
#      until none is left;
#   2. every net whose slew exceeds MUD_ECO_SLEW_TARGET (ps, extracted wires,
#      either corner) is mended: an INV or BUF driver of less than x4 is
#      upsized one step at a time while its path keeps MUD_ECO_HOLD_GUARD ps
#      of hold slack; otherwise a buffer is put on the way from the driver to
#      each load more than 30 um from it, off the partitions, and drives it.
# The detailed router of this version routes every net that has a guide
# beside the wires that it already has, in a new session (a trial that kept
# the unchanged wires, with or without their guides, reached 400,000
# violations a third into its first iteration), so every signal net is
# routed again from its guide, as in the timing ECO. The new wires are
# extracted, and if they break the slew limit, setup or hold, a second
# round in the same session mends slew above 90% of the limit and hold
# below the flow's margin, and the router, which keeps its state within a
# session, routes only what changed. Each edit is printed, and the summaries
# give setup, hold, slew and capacitance from extracted wires.
utl::set_metrics_stage "detailedroute_electrical_eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MUD_ECO_INPUT) 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(MUD_BACKEND_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set slew_target $::env(MUD_ECO_SLEW_TARGET)
# new buffers with the points chosen for them and their loads
set ::mud_eco_new_buffers {}
set hold_guard $::env(MUD_ECO_HOLD_GUARD)

proc mud_eco_extract {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  read_spef $::env(RESULTS_DIR)/$stem.spef
}

proc mud_eco_summary {label} {
  utl::info FLW 891 [format "electrical ECO %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, slew violations %d, capacitance violations %d" \
    $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# pins of every signal net and where their cells stand
proc mud_eco_net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc mud_eco_is_repeater {master} {
  return [regexp {^(BUF|INV|HB)[0-9]*x} [$master getName]]
}

proc mud_eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc mud_eco_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

mud_eco_extract 5_2_route_electrical_before
mud_eco_summary "before"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [mud_eco_net_signatures $block]

global_route -start_incremental

set timing_round [expr {[info exists ::env(MUD_ECO_TIMING)] && $::env(MUD_ECO_TIMING)}]
if {$timing_round} {
  if {![info exists ::env(MUD_TIMING_ECO_HOOK)] || ![file exists $::env(MUD_TIMING_ECO_HOOK)]} {
    utl::error FLW 880 "electrical ECO: MUD_ECO_TIMING is set, but MUD_TIMING_ECO_HOOK names no script"
  }
  source $::env(MUD_TIMING_ECO_HOOK)
}

# 1. repeaters that drive nothing, again until none is left
proc mud_eco_remove_dead {} {
  global block
  set removed 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      if {![mud_eco_is_repeater [$inst getMaster]]} {
        continue
      }
      set out [mud_eco_output $inst]
      if {$out eq "NULL"} {
        continue
      }
      set net [$out getNet]
      # the tree's dummy loads have no output net, and stay
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        lappend dead $inst
      }
    }
    if {[llength $dead] == 0} {
      break
    }
    foreach inst $dead {
      set out [[mud_eco_output $inst] getNet]
      utl::info FLW 892 "electrical ECO: removed [$inst getName] ([[$inst getMaster] getName]), which drives nothing"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
    }
  }
  return $removed
}
set removed [mud_eco_remove_dead]

# 2. nets over the slew target, worst first. Times from get_property are in
# the libraries' unit, ps.
proc mud_eco_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# a point on the way from the driver to a load, off the partitions
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
      [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
  }
}
# The point is searched on a grid over the box of driver and load, widened
# by 20 um, outside every partition, and is the one that splits the
# Manhattan way most evenly. A point on the straight line alone is not
# enough: where the line runs along a partition's edge, every point of it
# lies in the partition's margin (a head output to u_tile0's lower edge runs
# along u_tile3's), and a buffer at the driver then drove 200 um of wire.
proc mud_eco_waypoint {dx dy lx ly blocks} {
  global dbu die_box
  lassign $die_box ox0 oy0 ox1 oy1
  set margin [expr {20 * $dbu}]
  set x0 [expr {max($ox0 + $dbu, min($dx, $lx) - $margin)}]
  set x1 [expr {min($ox1 - $dbu, max($dx, $lx) + $margin)}]
  set y0 [expr {max($oy0 + $dbu, min($dy, $ly) - $margin)}]
  set y1 [expr {min($oy1 - $dbu, max($dy, $ly) + $margin)}]
  set step [expr {max(2 * $dbu, int(max($x1 - $x0, $y1 - $y0) / 150))}]
  set best {}
  set best_cost {}
  for {set x $x0} {$x <= $x1} {incr x $step} {
    for {set y $y0} {$y <= $y1} {incr y $step} {
      set inside 0
      foreach box $blocks {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
          set inside 1
          break
        }
      }
      if {$inside} {
        continue
      }
      set m1 [expr {abs($x - $dx) + abs($y - $dy)}]
      set m2 [expr {abs($x - $lx) + abs($y - $ly)}]
      set cost [expr {max($m1, $m2) + 0.25 * ($m1 + $m2)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  if {$best eq ""} {
    return [list $dx $dy]
  }
  return $best
}

# The way through the channels from a driver to a load, on a 4 um grid
# Only M7 crosses a partition, and it runs north and south, so a net that
# must go east or west past a partition detours through the channels. In the
# top rebuilt with the 40 um tile (runs/base_closure.rst), one buffer halfway
# between a link counter and its load in the channel east of u_tile3 left
# 137 um across u_tile3, which the router took round through the channels,
# and the load read 497 ps at SS. The way is searched breadth first, moving
# east or west only off the partitions, and returned as points from the load
# back to the driver.
proc mud_eco_channel_way {dx dy lx ly} {
  global dbu die_box blocks
  lassign $die_box ox0 oy0 ox1 oy1
  set step [expr {4 * $dbu}]
  set columns [expr {($ox1 - $ox0) / $step + 1}]
  set rows [expr {($oy1 - $oy0) / $step + 1}]
  set start [list [expr {($dx - $ox0) / $step}] [expr {($dy - $oy0) / $step}]]
  set goal [list [expr {($lx - $ox0) / $step}] [expr {($ly - $oy0) / $step}]]
  set came [dict create $start {}]
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    if {$cell eq $goal} {
      break
    }
    lassign $cell i j
    set free [mud_eco_free $i $j]
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set ni [expr {$i + $di}]
      set nj [expr {$j + $dj}]
      if {$ni < 0 || $nj < 0 || $ni >= $columns || $nj >= $rows} {
        continue
      }
      set next [list $ni $nj]
      if {[dict exists $came $next]} {
        continue
      }
      if {$di != 0 && $next ne $goal && (($cell ne $start && !$free) || ![mud_eco_free $ni $nj])} {
        continue
      }
      dict set came $next $cell
      lappend queue $next
    }
  }
  if {![dict exists $came $goal]} {
    return {}
  }
  set way {}
  for {set cell $goal} {$cell ne ""} {set cell [dict get $came $cell]} {
    lassign $cell i j
    lappend way [list [expr {$ox0 + $i * $step}] [expr {$oy0 + $j * $step}] [mud_eco_free $i $j]]
  }
  return $way
}

proc mud_eco_free {i j} {
  global dbu die_box blocks
  set x [expr {[lindex $die_box 0] + $i * 4 * $dbu}]
  set y [expr {[lindex $die_box 1] + $j * 4 * $dbu}]
  foreach box $blocks {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      return 0
    }
  }
  return 1
}

# points for a chain of buffers along the way, from the load back, one
# every MUD_ECO_BUFFER_SPACING um of way or at the first point off a
# partition after that
proc mud_eco_chain_points {way} {
  global dbu
  set spacing [expr {$::env(MUD_ECO_BUFFER_SPACING) * $dbu}]
  set points {}
  set run 0
  set last [lindex $way 0]
  foreach point [lrange $way 1 end-1] {
    lassign $point x y free
    incr run [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    set last $point
    if {$run >= $spacing && $free} {
      lappend points [list $x $y]
      set run 0
    }
  }
  return $points
}

# A partition's view gives its output a driver from a lumped table and hides
# its own wire, so a net driven by a partition is mended at a lower target:
# in the flat check of the run of ec9b2e4, the tiles' status outputs read
# up to 373.6 ps at u_seq, where the top's session read them at 262 ps.
#
# A net into a partition's input is mended at a lower target too
# (MUD_ECO_BLOCK_INPUT_SLEW_TARGET), for the margin that a route needs: in
# the run of b8cda74, the second round took delay1_valid[1] (into u_tile1's
# cmd_valid, 41 fF of wire) to 270.7 ps by upsizing its driver, and the
# round's route then gave the same net 4,943 ohm against 3,172, so that the
# flat check read 388 ps at the tile's input buffer. At 200 ps, though, the
# merged first round of the clean-checkout run of 0402478 put 87 more nets'
# buffers into the channels and its route detoured far more; the flow sets
# the target at the slew limit, so that it changes nothing.
set ::mud_eco_block_target $::env(MUD_ECO_BLOCK_SLEW_TARGET)
set ::mud_eco_block_input_target $::env(MUD_ECO_BLOCK_INPUT_SLEW_TARGET)
# The count of what is left (inputs 0) holds a partition's input at the
# limit itself, since its input buffer stands beside the pin.
proc mud_eco_target {net slew_target {inputs 1}} {
  set target $slew_target
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      if {[$iterm isOutputSignal]} {
        set target [expr {min($target, $::mud_eco_block_target)}]
      } elseif {$inputs && [$iterm isInputSignal]} {
        set target [expr {min($target, $::mud_eco_block_input_target)}]
      }
    }
  }
  return $target
}

# nets over a slew, every pin counted: sign-off's count leaves out the
# partitions' pins, whose views give no limit
proc mud_eco_slow_nets {limit} {
  set count 0
  set worst 0.0
  foreach stanet [get_nets *] {
    set net [sta::sta_to_db_net $stanet]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set slew [mud_eco_net_slew $stanet]
    set worst [expr {max($worst, $slew)}]
    if {$slew > [mud_eco_target $net $limit 0]} {
      incr count
    }
  }
  utl::info FLW 881 [format "electrical ECO: %d nets over %.0f ps of slew at any pin (%.0f ps behind a partition), worst %.1f ps" \
    $count $limit [expr {min($limit, $::mud_eco_block_target)}] $worst]
  return $count
}

proc mud_eco_mend_slew {slew_target hold_guard round} {
  global block dbu blocks
  set left {}
  set upsized 0
  set buffered 0
  set counter 0
  set slow_nets {}
  foreach stanet [get_nets *] {
    set net [sta::sta_to_db_net $stanet]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set slew [mud_eco_net_slew $stanet]
    if {$slew > [mud_eco_target $net $slew_target]} {
      lappend slow_nets [list $slew [$net getName] $stanet]
    }
  }
  set slow_nets [lsort -real -decreasing -index 0 $slow_nets]
  utl::info FLW 893 [format "electrical ECO: %d nets over %.0f ps of slew (%.0f ps behind a partition's output, %.0f ps into a partition's input)" \
    [llength $slow_nets] $slew_target [expr {min($slew_target, $::mud_eco_block_target)}] \
    [expr {min($slew_target, $::mud_eco_block_input_target)}]]

  foreach entry $slow_nets {
    lassign $entry slew name stanet
    set net [sta::sta_to_db_net $stanet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set mended 0
    if {$driver eq "NULL"} {
      # driven from an input port
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        lappend left $name
        utl::warn FLW 894 [format "electrical ECO: %s (%.1f ps) has no single driver and is left" $name $slew]
        continue
      }
      set box [[lindex $bterms 0] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set inst [$driver getInst]
    }
    if {$driver ne "NULL" && [regexp {^(INV|BUF)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> kind size f vt] && $size < 4} {
      set drvpin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
      set original [[$inst getMaster] getName]
      foreach step {2 3 4 5} {
        if {$step <= $size} {
          continue
        }
        set cell ${kind}x${step}_$vt
        if {[get_lib_cells -quiet */$cell] eq ""} {
          continue
        }
        replace_cell [get_cells [$inst getName]] $cell
        if {[get_property $drvpin slack_min] < $hold_guard} {
          break
        }
        if {[mud_eco_net_slew $stanet] <= $slew_target} {
          set mended 1
          break
        }
      }
      if {$mended} {
        incr upsized
        utl::info FLW 895 [format "electrical ECO: %s %s -> %s, slew %.1f -> %.1f ps" [$inst getName] $original \
          [[$inst getMaster] getName] $slew [mud_eco_net_slew $stanet]]
        continue
      }
      replace_cell [get_cells [$inst getName]] $original
    }
    # a buffer on the way to each load more than 30 um from the driver
    if {$driver eq "NULL"} {
      # the port's place is taken above
    } elseif {[[$inst getMaster] isBlock]} {
      set box [$driver getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [mud_eco_location $driver] dx dy
    }
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        set lx [expr {([$box xMin] + [$box xMax]) / 2}]
        set ly [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lassign [mud_eco_location $iterm] lx ly
      }
      if {abs($lx - $dx) + abs($ly - $dy) > 30 * $dbu} {
        lappend far [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $lx $ly]
      }
    }
    if {[llength $far] == 0} {
      lappend left $name
      utl::warn FLW 896 [format "electrical ECO: %s (%.1f ps) has no load beyond 30 um and is left" $name $slew]
      continue
    }
    foreach load $far {
      lassign $load pin lx ly
      set way [mud_eco_channel_way $dx $dy $lx $ly]
      set points [mud_eco_chain_points $way]
      if {[llength $way] == 0} {
        utl::warn FLW 889 [format "electrical ECO: no way through the channels from %s's driver to %s" $name [get_full_name $pin]]
      }
      if {[llength $points] < 2} {
        set points [list [mud_eco_waypoint $dx $dy $lx $ly $blocks]]
      }
      # a chain is built from the load back, each buffer driving the one
      # before it
      set target $pin
      set reach [list $lx $ly]
      foreach point $points {
        lassign $point x y
        incr counter
        insert_buffer -load_pins [list $target] -buffer_cell BUFx8_ASAP7_75t_R \
          -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
          -buffer_name eco_slew${round}_buf_$counter -net_name eco_slew${round}_net_$counter
        incr buffered
        # the new buffer drives the load pin now; its point is kept to measure
        # how far legalization moves it
        set new_driver [get_pins -quiet -of_objects [get_nets -of_objects $target] -filter "direction==output"]
        if {[llength $new_driver] == 1} {
          set new_buffer [get_full_name [get_cells -of_objects $new_driver]]
          lappend ::mud_eco_new_buffers [list $new_buffer $x $y {*}$reach]
          set target [get_pins $new_buffer/A]
        } else {
          utl::error FLW 884 "electrical ECO: no single new driver found for [get_full_name $target]"
        }
        set reach [list $x $y]
        utl::info FLW 897 [format "electrical ECO: %s (%.1f ps) buffered at %.1f %.1f um for %s (%d of a chain of %d, way %.0f um)" \
          $name $slew [expr {$x / $dbu}] [expr {$y / $dbu}] [get_full_name $pin] \
          [expr {[lsearch -exact $points $point] + 1}] [llength $points] [expr {4.0 * max(0, [llength $way] - 1)}]]
      }
    }
  }

  return [list $upsized $buffered [llength $left]]
}

lassign [mud_eco_mend_slew $slew_target $hold_guard 1] upsized buffered left

# the timing ECO's repair, after the slew mending, whose chains it then sees
if {$timing_round} {
  set ::env(SETUP_SLACK_MARGIN) [expr {$::env(SETUP_SLACK_MARGIN) + 10}]
  repair_design_helper
  repair_timing_helper
  set ::env(SETUP_SLACK_MARGIN) [expr {$::env(SETUP_SLACK_MARGIN) - 10}]
  incr removed [mud_eco_remove_dead]
  mud_eco_summary "after the timing repair, wires of the changed nets estimated"
}

# only new and resized cells move
proc mud_eco_legalize {masters} {
  global block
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
  mud_eco_report_buffers
}

# how far legalization moved each new buffer from its point, and how far it
# stands from its load
proc mud_eco_report_buffers {} {
  global block dbu
  set moved 0
  set worst_move 0
  set worst_reach 0
  foreach entry $::mud_eco_new_buffers {
    lassign $entry name x y lx ly
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set move [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
    set reach [expr {(abs($cx - $lx) + abs($cy - $ly)) / double($dbu)}]
    set worst_move [expr {max($worst_move, $move)}]
    set worst_reach [expr {max($worst_reach, $reach)}]
    if {$move > 20} {
      incr moved
      utl::warn FLW 883 [format "electrical ECO: legalization moved %s %.1f um from its point; it stands %.1f um from its load" \
        $name $move $reach]
    }
  }
  utl::info FLW 882 [format "electrical ECO: %d new buffers, %d moved over 20 um by legalization, worst move %.1f um, farthest load %.1f um" \
    [llength $::mud_eco_new_buffers] $moved $worst_move $worst_reach]
}
mud_eco_legalize $masters

set after [mud_eco_net_signatures $block]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr changed
  }
}
utl::info FLW 898 "electrical ECO: $removed cells removed, $upsized upsized, $buffered buffers added, $changed nets changed, $left nets left"

# every signal net loses its wires and is routed again from its guide
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}] \
  -verbose 1]
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 899 "unrouted nets after the electrical ECO"
}

# The database is written before the extraction, which drops the router's
# patches (see the timing ECO).
orfs_write_db $::env(RESULTS_DIR)/5_2_route_electrical_1.odb
mud_eco_extract 5_2_route_electrical_1
mud_eco_summary "after its first route"

# second round, only if the new wires call for it
set hold_margin $::env(HOLD_SLACK_MARGIN)
set slew_count [expr {[sta::max_slew_violation_count] + [mud_eco_slow_nets 320]}]
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$slew_count > 0 || $setup_wns < 0 || $hold_wns < 0} {
  utl::info FLW 888 [format "electrical ECO: second round for %d slew violations, setup WNS %.1f ps, hold WNS %.1f ps" \
    $slew_count $setup_wns $hold_wns]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  lassign [mud_eco_mend_slew 288 $hold_guard 2] upsized buffered left
  # The first round's buffers can cost setup: in the run of b8cda74 they
  # took the top from +1.3 ps after the timing ECO to -41.9 ps.
  if {$setup_wns < 0} {
    repair_timing -setup -setup_margin 10 -verbose
  }
  if {$hold_wns < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  mud_eco_legalize $masters
  global_route -end_incremental
  global_connect
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    utl::error FLW 887 "unrouted nets after the electrical ECO's second round"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  mud_eco_extract 5_2_route_electrical_2
  mud_eco_summary "after its second round"
  mud_eco_slow_nets 320
} else {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  utl::info FLW 886 "electrical ECO: no second round"
}
