# Clock trunk evened out again on the routed top, from extracted wires
#
# The trunk's sinks (the region taps and the partitions' clock pins) were
# evened out after the tree with estimated wires. Extracted, the trunk's wires
# came out between half and 1.3 times the estimate, so sinks behind long trunk
# paths arrive early. Every sink more than 12 ps before the latest at the
# slow corner gets small buffers right ahead of it, as after the tree. A tap
# counts with the mean arrival at its registers, a partition with its clock
# pin plus the mean latency of its port registers.
source [file join [file dirname [info script]] clock_points.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set sinks [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_tap_* $name]} {
    dict set sinks $name [list [$inst findITerm A] tap]
  } elseif {[[$inst getMaster] isBlock]} {
    dict set sinks $name [list [$inst findITerm clk] partition [[$inst getMaster] getName]]
  }
}

# registers behind each tap, through its local tree
proc mud_tap_registers {tap} {
  set registers {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend registers [$inst getName]
      } elseif {[$inst findITerm Y] ne "NULL"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $registers
}

set tap_registers [dict create]
dict for {name sink} $sinks {
  if {[lindex $sink 1] eq "tap"} {
    dict set tap_registers $name [mud_tap_registers [$block findInst $name]]
  }
}

proc mud_eco_sink_arrival {name sink tap_registers} {
  lassign $sink iterm kind detail
  if {$kind eq "tap"} {
    return [mud_mean [mud_arrivals [dict get $tap_registers $name] CLK]]
  }
  set pin [get_pins $name/[[$iterm getMTerm] getName]]
  return [expr {[get_property $pin arrival_max_rise] + [mud_partition_port_latency $detail $::env(SLOW_LIB_FILES)]}]
}

set arrivals [dict create]
dict for {name sink} $sinks {
  dict set arrivals $name [mud_eco_sink_arrival $name $sink $tap_registers]
  puts [format "clock sink %-14s %7.1f ps routed" $name [dict get $arrivals $name]]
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
        -buffer_name clkbuf_eco_pad_$pads -net_name clknet_eco_pad_$pads
      incr pads
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  dict for {name sink} $sinks {
    dict set arrivals $name [mud_eco_sink_arrival $name $sink $tap_registers]
  }
}
dict for {name arrival} $arrivals {
  puts [format "clock sink %-14s %7.1f ps after the ECO pads" $name $arrival]
}
utl::info FLW 885 [format "clock ECO: sinks from %.1f to %.1f ps after %d pads, target %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $pads $target]

# fine steps, as after the tree, with the extracted wires kept
# A whole pad moves a sink by about 20 ps, so the rounds above leave sinks up
# to 12 ps early and put a padded one up to 13 ps late. In the clean-checkout
# run of 00530c1 they left the four tiles' clock pins 20.7 ps apart (u_tile0
# at +10.7 ps from the target after a pad, u_tile3 at -10.0 ps without one),
# and u_tile0's last scan flip-flops then lay 31.1 ps after the flat mean at
# SS, against 30 ps. Each sink more than MUD_PAD_TOLERANCE from the target is
# tuned by the size of its tap or pad, and one still more than MUD_PAD_ADD
# early gets one more pad, as in mud_fine_pads.
set ::mud_eco_tap_registers $tap_registers
proc mud_eco_arrival {name sink} {
  return [mud_eco_sink_arrival $name $sink $::mud_eco_tap_registers]
}
set ::mud_pad_estimate 0
set fine [mud_fine_pads $sinks $target clkbuf_eco_fine_pad mud_eco_arrival]
dict for {name sink} $sinks {
  dict set arrivals $name [mud_eco_arrival $name $sink]
}
utl::info FLW 878 [format "clock ECO: sinks from %.1f to %.1f ps after %d fine pads" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $fine]

# Register clock pins far out on a tree net
# After the top's first tree, one register (u_cmd_delay1/out_data[0]) hung on
# a branch net of its region's tree far from the net's other loads, and read
# 115 ps of clock slew at SS and 100 ps at TT with global-route wires, against
# 60 ps at TT. Every register clock pin over 60 ps at SS gets a BUFx8 halfway
# between its net's driver and the pin, which splits the long wire in two
# (with global-route wires: 36 ps at the pin, 27 ps later than before; a
# BUFx4 there gave 48 ps and 35 ps later).
set slew_bound 60.0
set split 0
foreach pin [get_pins -hierarchical -filter is_register_clock==1 *] {
  set slew [get_property $pin slew_max]
  if {$slew <= $slew_bound} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 886 "clock ECO: no driver on [$net getName]"
  }
  set sink_box [$iterm getBBox]
  set driver_box [$driver getBBox]
  set x [expr {([$sink_box xMin] + [$sink_box xMax] + [$driver_box xMin] + [$driver_box xMax]) / 4.0 / $dbu}]
  set y [expr {([$sink_box yMin] + [$sink_box yMax] + [$driver_box yMin] + [$driver_box yMax]) / 4.0 / $dbu}]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [list [get_full_name $pin]] \
    -location [list $x $y] -buffer_name clkbuf_eco_split_$split -net_name clknet_eco_split_$split
  puts [format "clock pin %s at %.1f ps of slew: split at (%.1f, %.1f) um" [get_full_name $pin] $slew $x $y]
  incr split
}
utl::info FLW 887 "clock ECO: $split register clock pins over $slew_bound ps of slew split"
