source $::env(MUD_FLOW)/backend/split_sinks.tcl

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]

# wide leaves split
# Some of the tree builder's leaves spanned 50 um, and their slew passed 60 ps
# once routed. Each wide leaf gets copies of its buffer on the same parent
# net, one per group of nearby sinks, so the depth of the tree stays as it was.
set limit [expr {$::env(MUD_CLOCK_LEAF_SPAN) * 1000}]
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict set leaf_nets [$net getName] $net
    }
  }
}
set copies 0
dict for {name net} $leaf_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set groups [mud_split_sinks [mud_net_sinks $net] $limit]
  set source [$driver getInst]
  set parent [[$source findITerm A] getNet]
  foreach group [lrange $groups 1 end] {
    set buffer [odb::dbInst_create $block [$source getMaster] clkbuf_split_$copies]
    set leaf [odb::dbNet_create $block clknet_split_$copies]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation {*}[mud_centre $group]
    $buffer setPlacementStatus PLACED
    incr copies
  }
}
puts "leaf buffers added for wide leaves: $copies"

# leaf buffers of the register tree
# A leaf here is a buffer whose net clocks flip-flops directly, so an SRAM
# never hangs behind a clock gate.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set leaves [[$driver getInst] getName] [[$driver getInst] getLocation]
  }
}

# SRAM clock pins
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer, so it stands at the same level as the
# flip-flops' leaves and its pin sees a short wire.
set index 0
foreach pin $::mud_sram_clock_pins {
  lassign $pin inst_name mterm_name
  set sram [$block findInst $inst_name]
  set iterm [$sram findITerm $mterm_name]
  set pin_box [$iterm getBBox]
  set sram_box [$sram getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xMax]} {
    set x [expr {[$sram_box xMin] - 6000}]
  } else {
    set x [expr {[$sram_box xMax] + 6000}]
  }

  set nearest ""
  set nearest_distance 0
  dict for {name location} $leaves {
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  set leaf [$block findInst $nearest]
  set parent [[$leaf findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "SRAM clock pin $inst_name/$mterm_name on [$buffer getName], fed from [$parent getName]"
  incr index
}

# SRAM clock buffers sized and fed to the register arrivals
# An SRAM clock pin loads its buffer with about 25 fF, several times a leaf's
# load, so a leaf-sized buffer put the head's SRAM pin 34 ps after the mean
# and outside the 30 ps window of the flat tree. Each SRAM buffer is tried on
# its leaf's parent net and on the net one level up, at each size. Among
# those that keep the pin's slew at the slow corner within
# MUD_SRAM_CLOCK_SLEW ps, it keeps the smallest size whose pin arrival lies
# within MUD_SRAM_CLOCK_WINDOW ps of the registers' mean, or, where none
# does, the pair that comes nearest. The SRAM buffers stand at the north
# edge, where the tile's grid is weakest: as a BUFx12 (nearest the mean by
# 0.6 ps) and as a BUFx16f, the buffer of the upper SRAM was the drop's worst
# instance and failed the 0.5% limit (0.584% VDD in the clean-checkout run of
# 00530c1, 0.543% VSS in that of b8cda74), and as a BUFx4 5.3 ps early it
# passed (0.392%, run of 485e922).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_sum 0.0
set register_count 0
foreach sink [get_pins -hierarchical -filter is_register_clock==1 *] {
  if {[[[[lindex [sta::sta_to_db_pin $sink] 0] getInst] getMaster] isBlock]} {
    continue
  }
  set register_sum [expr {$register_sum + [get_property $sink arrival_max_rise]}]
  incr register_count
}
set register_mean [expr {$register_sum / $register_count}]
for {set sram_index 0} {$sram_index < $index} {incr sram_index} {
  set buffer [$block findInst clkbuf_sram_$sram_index]
  set input [$buffer findITerm A]
  set feeds [list [$input getNet]]
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend feeds [[[$driver getInst] findITerm A] getNet]
  }
  set sram_pin [get_pins -of_objects [get_nets clknet_sram_$sram_index] -filter direction==input]
  set best ""
  set best_error 0
  set smallest ""
  set smallest_size 0
  foreach feed $feeds {
    $input disconnect
    $input connect $feed
    set size 0
    foreach master_name $::env(MUD_SRAM_CLOCK_BUFFERS) {
      $buffer swapMaster [[ord::get_db] findMaster $master_name]
      estimate_parasitics -placement
      set arrival [get_property $sram_pin arrival_max_rise]
      set slew [get_property $sram_pin slew_max]
      set error [expr {abs($arrival - $register_mean)}]
      puts [format "%s as %s on %s: SRAM clock pin at %.1f ps with %.1f ps of slew, register mean %.1f ps" \
        [$buffer getName] $master_name [$feed getName] $arrival $slew $register_mean]
      incr size
      if {$slew > $::env(MUD_SRAM_CLOCK_SLEW)} {
        continue
      }
      if {$best eq "" || $error < $best_error} {
        set best [list $feed $master_name]
        set best_error $error
      }
      if {$error <= $::env(MUD_SRAM_CLOCK_WINDOW) && ($smallest eq "" || $size < $smallest_size)} {
        set smallest [list $feed $master_name]
        set smallest_size $size
      }
    }
  }
  if {$smallest ne ""} {
    set best $smallest
  }
  if {$best eq ""} {
    utl::error FLW 876 "no size of [$buffer getName] keeps its SRAM clock pin within $::env(MUD_SRAM_CLOCK_SLEW) ps of slew"
  }
  lassign $best feed master_name
  $input disconnect
  $input connect $feed
  $buffer swapMaster [[ord::get_db] findMaster $master_name]
  puts "[$buffer getName] is $master_name on [$feed getName]"
}
estimate_parasitics -placement

# constraints again, with the built tree
# The port delays count from the mean clock arrival at the registers, which
# the constraints can find only once the tree exists.
set ::clock_tree_built 1
source $::env(MUD_BACKEND_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan_en tree
# Placement held scan_en constant and left all its loads on the port (4,452
# in the tile). Now that it is free, repair_design builds its tree.
repair_design_helper
detailed_placement
estimate_parasitics -placement

# insertion delay to the shared target
# Buffers go in at the clk pin until the mean arrival at the register clock
# pins at the slow corner comes within half a buffer of the target. The first
# one also keeps the clock tree's long first wire off the port.
set target $::env(MUD_CLOCK_LATENCY)
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {[$pin_box yMax] + 2000}]
set sink_pins [get_pins -hierarchical -filter is_register_clock==1 *]
for {set stage 0} {$stage < 12} {incr stage} {
  set sum 0.0
  foreach sink $sink_pins {
    set sum [expr {$sum + [get_property $sink arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $sink_pins]}]
  puts [format "mean clock arrival %.1f ps at %d port buffers, target %s ps" $mean $stage $target]
  if {$stage > 0 && $mean > $target - 10} {
    break
  }
  set buffer [insert_buffer -buffer_cell $::env(MUD_CLOCK_PORT_BUFFER) -net [[$clock_port getNet] getName] \
    -location [list [expr {$x / 1000.0}] [expr {($y + 1080 * $stage) / 1000.0}]] \
    -buffer_name clkbuf_port_$stage -net_name clknet_port_$stage]
  estimate_parasitics -placement
}

# port registers near the mean arrival, where a partition asks for it
if {[info exists ::env(MUD_PORT_CLOCK_WINDOW)]} {
  source $::env(MUD_FLOW)/backend/port_clock_pad.tcl
}

set ::mud_report_stem 4_mud_before_repair
source $::env(MUD_FLOW)/backend/report_paths.tcl

# setup and hold repair at both corners
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement

set ::mud_report_stem 4_mud_cts
source $::env(MUD_FLOW)/backend/report_paths.tcl
