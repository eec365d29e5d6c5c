source [file join [file dirname [info script]] clock_points.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# constraints again, with the built trees
# Port budgets count from the mean clock arrival at the registers, which the
# constraints can find only once the trees exist.
set ::clock_tree_built 1
source $::env(MUD_BACKEND_SDC)
set_propagated_clock [all_clocks]

# Register clock pins far from their leaf buffer
# The regions are squares, and where one holds registers on two sides of a
# partition's corner, the tree builder can hang a few of them on a leaf
# across the corner. In the clean-checkout run of 485e922, three u_seq
# registers and the core reset's copy beside the head (u_rst_head) sat 80 to
# 102 um from their leaf buffer east of the head, 4 to 10 um from another
# region's leaves under it. After routing they read up to 88 ps of clock slew
# at SS, and the buffer that the clock ECO split them with delayed the reset
# copy by about 27 ps, 53 ps after the mean of the top's port registers
# against 45.45 ps. Every register clock pin more than MUD_FAR_SINK um from
# its leaf buffer moves to the nearest other leaf buffer of the clock if that
# one is at most half as far, and counts with that leaf's tap from then on.
# The tree builder also hangs a register now and then on a branch net that
# drives the leaf buffers, so that it skips the leaf stage: in the
# clean-checkout run of 00530c1 one skid register of u_link0 sat on such a
# net and arrived 38.8 ps before the flat mean at SS, against 30 ps, while
# the other registers of its region lay within 17 ps. Such a register moves
# to the nearest leaf within MUD_FAR_SINK um. A leaf that a register moves to
# is always one that drives registers only.
proc mud_inst_centre {inst dbu} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set far_bound $::env(MUD_FAR_SINK)
set leaves {}
foreach tap $::mud_clock_taps {
  set nets [list [[[$block findInst [lindex $tap 0]] findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        incr registers
      } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
        incr buffers
      }
    }
    if {$registers > 0} {
      lappend leaves [concat [list $net [lindex $tap 0]] [mud_inst_centre [[$net getFirstOutput] getInst] $dbu] \
        [expr {$buffers > 0}]]
    }
  }
}
set tap_registers [dict create]
foreach tap $::mud_clock_taps {
  dict set tap_registers [lindex $tap 0] [lindex $tap 1]
}
set rehung 0
set unstaged 0
foreach leaf $leaves {
  lassign $leaf net tap driver_x driver_y mixed
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} {
      continue
    }
    lassign [mud_inst_centre $inst $dbu] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$mixed} {
      # a register beside the tree's own buffers skips the leaf stage
      set best_distance $far_bound
    } elseif {$distance > $far_bound} {
      set best_distance [expr {$distance / 2.0}]
    } else {
      continue
    }
    set best ""
    foreach other $leaves {
      lassign $other other_net other_tap other_x other_y other_mixed
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_net ne $net && !$other_mixed && $other_distance < $best_distance} {
        set best $other
        set best_distance $other_distance
      }
    }
    if {$best eq ""} {
      puts [format "clock pin %s/%s %.1f um from its %s buffer: no leaf within %.1f um" \
        [$inst getName] [[$iterm getMTerm] getName] $distance [expr {$mixed ? "branch" : "leaf"}] $best_distance]
      continue
    }
    lassign $best new_net new_tap
    $iterm disconnect
    $iterm connect $new_net
    set name [$inst getName]
    set old [dict get $tap_registers $tap]
    dict set tap_registers $tap [lreplace $old [lsearch -exact $old $name] [lsearch -exact $old $name]]
    dict lappend tap_registers $new_tap $name
    puts [format "clock pin %s/%s moved from %s (%.1f um%s) to %s (%.1f um)" $name [[$iterm getMTerm] getName] \
      [$net getName] $distance [expr {$mixed ? ", a net that also drives tree buffers" : ""}] \
      [$new_net getName] $best_distance]
    if {$mixed} {
      incr unstaged
    } else {
      incr rehung
    }
  }
}
set taps {}
foreach tap $::mud_clock_taps {
  lappend taps [list [lindex $tap 0] [dict get $tap_registers [lindex $tap 0]]]
}
set ::mud_clock_taps $taps
utl::info FLW 866 "clock tree: $rehung register clock pins over $far_bound um from their leaf buffer moved to a nearer leaf"
utl::info FLW 868 "clock tree: $unstaged register clock pins on a branch net moved to the nearest leaf within $far_bound um"

# trunk sinks: the taps and the partition clock pins
set sinks {}
foreach tap $::mud_clock_taps {
  set inst [$block findInst [lindex $tap 0]]
  dict set sinks [lindex $tap 0] [list [$inst findITerm A] tap [lindex $tap 1]]
}
foreach pin $::mud_partition_clock_pins {
  lassign $pin inst_name mterm_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $mterm_name]
  dict set sinks $inst_name [list $iterm partition [[$inst getMaster] getName]]
}

# partitions, with a margin, as keep-outs for the trunk
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - 0.5}] [expr {[$box yMin] / double($dbu) - 0.5}] \
      [expr {[$box xMax] / double($dbu) + 0.5}] [expr {[$box yMax] / double($dbu) + 0.5}]]
  }
}

proc mud_path_is_clear {points keepouts} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    for {set step 0} {$step <= 200} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / 200.0}]
      set y [expr {$y0 + ($y1 - $y0) * $step / 200.0}]
      foreach box $keepouts {
        lassign $box xmin ymin xmax ymax
        if {$x > $xmin && $x < $xmax && $y > $ymin && $y < $ymax} {
          return 0
        }
      }
    }
  }
  return 1
}

proc mud_path_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# point at a distance along a path
proc mud_path_point {points along} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$along <= $leg} {
      set fraction [expr {$leg > 0 ? $along / $leg : 0}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set along [expr {$along - $leg}]
  }
  return [lindex $points end]
}

# trunk root at the port
set port_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$core yMin] / double($dbu) + 1.0}]
set north_y [expr {[$core yMax] / double($dbu) - 1.0}]
set west_x [expr {[$core xMin] / double($dbu) + 1.0}]
set east_x [expr {[$core xMax] / double($dbu) - 1.0}]
set buffer_master [$db findMaster $::env(MUD_BRANCH_BUFFER)]
set root [odb::dbInst_create $block $buffer_master clkbuf_trunk_root]
set root_net [odb::dbNet_create $block clknet_trunk_root]
$root_net setSigType CLOCK
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
$root setLocation [expr {int($port_x * $dbu)}] [expr {int($port_y * $dbu)}]
$root setPlacementStatus PLACED

# trunk
# Every sink gets a rectilinear path from the port that keeps off the
# partitions, up the column channel, along the south edge or through the
# north strip. Repeaters stand at fixed distances from the port, so that
# paths with a common start share them and the trunk forks where they part.
set step $::env(MUD_BRANCH_STEP)
set repeaters {}
set count 0
dict for {name sink} $sinks {
  set iterm [lindex $sink 0]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  # a partition pin is reached from just outside the edge that holds it
  if {[lindex $sink 1] eq "partition"} {
    set inst_box [[$iterm getInst] getBBox]
    set edges [list \
      [list [expr {$x - [$inst_box xMin] / double($dbu)}] -2 0] \
      [list [expr {[$inst_box xMax] / double($dbu) - $x}] 2 0] \
      [list [expr {$y - [$inst_box yMin] / double($dbu)}] 0 -2] \
      [list [expr {[$inst_box yMax] / double($dbu) - $y}] 0 2]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance dx dy
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }

  # Corners snap to whole steps from the port where the path stays clear, so
  # that paths fork only at a repeater and each fork drives few long wires.
  set corner_x [expr {$port_x + round(($x - $port_x) / $step) * $step}]
  set corner_x [expr {max($west_x, min($east_x, $corner_x))}]
  set corner_y [expr {min($north_y, $port_y + round(($y - $port_y) / $step) * $step)}]
  set best ""
  foreach corners [list \
    [list [list $port_x $corner_y] [list $x $corner_y]] \
    [list [list $corner_x $port_y] [list $corner_x $y]] \
    [list [list $port_x $north_y] [list $corner_x $north_y] [list $corner_x $y]] \
    [list [list $port_x $y]] \
    [list [list $x $port_y]] \
    [list [list $port_x $north_y] [list $x $north_y]]] {
    set points [concat [list [list $port_x $port_y]] $corners [list [list $x $y]]]
    if {[mud_path_is_clear $points $keepouts]} {
      set best $points
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 861 "no clear trunk path from the clock port to $name"
  }

  set net $root_net
  set length [mud_path_length $best]
  for {set along $step} {$along < $length} {set along [expr {$along + $step}]} {
    lassign [mud_path_point $best $along] bx by
    set key [format "%s %.2f %.2f" [$net getName] $bx $by]
    if {![dict exists $repeaters $key]} {
      set repeater [odb::dbInst_create $block $buffer_master clkbuf_trunk_$count]
      set output [odb::dbNet_create $block clknet_trunk_$count]
      $output setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output
      $repeater setLocation [expr {int($bx * $dbu)}] [expr {int($by * $dbu)}]
      $repeater setPlacementStatus PLACED
      dict set repeaters $key $output
      incr count
    }
    set net [dict get $repeaters $key]
  }
  $iterm disconnect
  $iterm connect $net
}
utl::info FLW 862 "clock trunk: $count repeaters to [dict size $sinks] sinks"
detailed_placement
estimate_parasitics -placement

# arrival that a sink stands for: the mean at a tap's registers, or a
# partition's clock pin plus the mean latency of its port registers
proc mud_sink_arrival {name sink} {
  lassign $sink iterm kind detail
  if {$kind eq "tap"} {
    return [mud_mean [mud_arrivals $detail CLK]]
  }
  set pin [get_pins $name/[[$iterm getMTerm] getName]]
  return [expr {[get_property $pin arrival_max_rise] + [mud_partition_port_latency $detail $::env(SLOW_LIB_FILES)]}]
}

# sinks evened out
# Every sink that arrives early gets small buffers right ahead of it until it
# lies within about half a buffer (12 ps) of the latest sink at the slow
# corner. The target stays at the latest sink's first arrival, so that an
# overshoot never raises it.
set arrivals {}
dict for {name sink} $sinks {
  dict set arrivals $name [mud_sink_arrival $name $sink]
  puts [format "clock sink %-14s %7.1f ps before padding" $name [dict get $arrivals $name]]
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set pads 0
for {set round 0} {$round < 40} {incr round} {
  set added 0
  dict for {name arrival} $arrivals {
    if {$arrival < $target - 12.0} {
      set iterm [lindex [dict get $sinks $name] 0]
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      insert_buffer -buffer_cell $::env(MUD_DELAY_BUFFER) -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins [list [get_full_name $pin]] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbuf_pad_$pads -net_name clknet_pad_$pads
      incr pads
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
  dict for {name sink} $sinks {
    dict set arrivals $name [mud_sink_arrival $name $sink]
  }
}
dict for {name arrival} $arrivals {
  puts [format "clock sink %-14s %7.1f ps" $name $arrival]
}
utl::info FLW 863 [format "clock sinks from %.1f to %.1f ps after %d pads, target %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $pads $target]

set fine [mud_fine_pads $sinks $target clkbuf_fine_pad mud_sink_arrival]
estimate_parasitics -placement
dict for {name sink} $sinks {
  dict set arrivals $name [mud_sink_arrival $name $sink]
}
utl::info FLW 864 [format "clock sinks from %.1f to %.1f ps after %d fine pads" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $fine]

# constraints again, since the mean arrival moved
source $::env(MUD_BACKEND_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

set ::mud_report_stem 4_mud_before_repair
source [file join [file dirname [info script]] report_paths.tcl]

# scan_en was a constant through placement, so it is buffered only now
repair_design_helper
detailed_placement
estimate_parasitics -placement

# setup and hold repair at both corners
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement

set ::mud_report_stem 4_mud_cts
source [file join [file dirname [info script]] report_paths.tcl]
