set block [ord::get_db_block]
set db [ord::get_db]

# clock port behind a clock pin, through buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# a net that now drives nothing, with the cells that only fed it
proc remove_dangling {net} {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] > 0 || [llength $iterms] > 1} {
    return
  }
  if {[llength $iterms] == 1 && ![[lindex $iterms 0] isOutputSignal]} {
    return
  }
  foreach iterm $iterms {
    set driver [$iterm getInst]
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dangling $input
    }
  }
  odb::dbNet_destroy $net
}

# whether a port's net reaches a partition pin, through the buffers that
# repair put on it
proc reaches_partition {bterm} {
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        return 1
      }
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isInputSignal] || [$other isOutputSignal]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return 0
}

# own chain ports
# The partitions' chains pass straight from the scan ports to their pins, so
# the top's own chains are the port pairs that reach no partition.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {![reaches_partition $bterm] && ![reaches_partition $out_port]} {
    lappend chain_ports $index
  }
}
set chain_ports [lsort -integer $chain_ports]
set chain_count [llength $chain_ports]
if {$chain_count == 0} {
  utl::error FLW 831 "no scan port pair is free for the top's own chains"
}

# scan flops by clock port and edge
set domains [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    utl::error FLW 832 "[$inst getName]: clock pin reaches no clock port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains "$root [string index $master 3]" [list $inst $x $y]
}
if {[dict size $domains] > $chain_count} {
  utl::error FLW 833 "[dict size $domains] clocks need more than $chain_count chains"
}

# chains per clock in proportion to its flops, at least one each
# The largest clock takes the lowest ports, so the register port's chain is
# the last one (scan_in[23] to scan_out[23]), as the constraints expect.
set total 0
set order {}
dict for {domain flops} $domains {
  incr total [llength $flops]
  lappend order [list $domain [llength $flops]]
}
set chains {}
set left $chain_count
set domains_left [dict size $domains]
foreach entry [lsort -integer -decreasing -index 1 $order] {
  set domain [lindex $entry 0]
  set flops [dict get $domains $domain]
  incr domains_left -1
  set share [expr {max(1, min($left - $domains_left, round(double($chain_count) * [llength $flops] / $total)))}]
  incr left -$share

  # vertical strips of equal count, each walked north on its west half and
  # back south on its east half, so that a chain starts and ends at the south
  set by_x [lsort -integer -index 1 $flops]
  set size [expr {int(ceil(double([llength $by_x]) / $share))}]
  for {set start 0} {$start < [llength $by_x]} {incr start $size} {
    set strip [lrange $by_x $start [expr {$start + $size - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [list $domain [lmap flop [concat $up $down] {lindex $flop 0}]]
  }
}

# stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
foreach chain $chains index $chain_ports {
  lassign $chain domain flops
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]

  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $in_port connect $previous
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the port was tied low until now, so its old driver goes
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    remove_dangling $old
  }
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  $out_port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  # The buffer stands beside its port, inside the core, so that the wire
  # from the chain's last flop ends at the buffer's input pin, whose slew
  # and load the placement's repair limits with repeaters. A port has no
  # slew limit of its own: behind a buffer at a far flop, the wire to the
  # port stays unrepaired.
  set core [$block getCoreArea]
  set box [$out_port getBBox]
  set master_w [$buffer_master getWidth]
  set master_h [$buffer_master getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $master_w)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $master_h)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  utl::info FLW 834 "scan chain $index: [llength $flops] flops on [lindex $domain 0]"
}
