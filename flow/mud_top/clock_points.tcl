# insertion delay of a partition from its view, in ps
# The view gives the earliest and latest register of the partition's own tree.
# Reported beside the port-register latency below; the tree does not use it.
proc mud_partition_latency {master libs} {
  set lib [lsearch -inline -glob $libs "*/${master}_*.lib"]
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  if {$start < 0 || ![regexp -start $start {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $text -> latency]} {
    utl::error FLW 851 "$lib: no clock tree path on $master/clk"
  }
  return $latency
}

# clock latency of a partition's port registers, in ps, from the file that
# its views step writes beside each corner's Liberty
# The top's registers talk only to the port registers. A tile whose latest
# register was one outlier far from any port put the top's tree 60 ps late
# when it was balanced against the view's latest register.
proc mud_partition_port_latency {master libs} {
  set lib [lsearch -inline -glob $libs "*/${master}_*.lib"]
  set file [file rootname $lib].latency
  if {![file exists $file]} {
    utl::error FLW 852 "$file: no port-register latency of $master"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^port_register_mean ([-\d.]+)$} $text -> latency]} {
    utl::error FLW 853 "$file: no port_register_mean line"
  }
  return $latency
}

# clk registers of the top that launch to or capture from a partition
proc mud_partition_registers {} {
  set inputs {}
  set outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isInputSignal]} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
  }
  set cells [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
    [get_fanout -from $outputs -flat -endpoints_only -only_cells]]
  set registers {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
      continue
    }
    if {[mud_clock_port [[$inst findITerm CLK] getNet]] eq "clk"} {
      dict set registers [$inst getName] 1
    }
  }
  return [dict keys $registers]
}

# clock port behind a net, through the tree's buffers and inverters
proc mud_clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc mud_mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / max(1, [llength $values])}]
}

# latest arrival at the clock pins of the given instances, in ps
proc mud_arrivals {instances pin} {
  set arrivals {}
  foreach name $instances {
    lappend arrivals [expr {[get_property [get_pins $name/$pin] arrival_max_rise]}]
  }
  return $arrivals
}

# fine steps after the padding rounds
# A whole pad (MUD_DELAY_BUFFER, the slowest of the sizes) moves a sink by
# about 20 ps, so the rounds leave sinks up to 12 ps early, and a pad added
# to a sink just past that bound puts it up to 13 ps late. Each sink more
# than MUD_PAD_TOLERANCE from the target at the slow corner is then tuned by
# size: a tap by its own buffer (the sizes move its registers over about
# 10 ps), a sink behind a pad by that pad (the larger sizes are up to 11 ps
# quicker than the pad). A sink still more than MUD_PAD_ADD early gets one
# more pad, sized the same way. A master swap drops the estimated wires of
# the cell's nets, so each size is timed after a new estimate. On the routed
# top (clock_eco.tcl) ::mud_pad_estimate is 0: the wires there are
# extracted, and a new estimate would replace them.
set ::mud_pad_estimate 1
proc mud_size_to_target {inst masters target name sink arrival_command} {
  set db [ord::get_db]
  set best_master ""
  set best_error 0
  foreach master_name $masters {
    $inst swapMaster [$db findMaster $master_name]
    if {$::mud_pad_estimate} {
      estimate_parasitics -placement
    }
    set error [expr {abs([{*}$arrival_command $name $sink] - $target)}]
    if {$best_master eq "" || $error < $best_error} {
      set best_master $master_name
      set best_error $error
    }
  }
  $inst swapMaster [$db findMaster $best_master]
  if {$::mud_pad_estimate} {
    estimate_parasitics -placement
  }
  return $best_master
}

proc mud_fine_pads {sinks target prefix arrival_command} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tolerance $::env(MUD_PAD_TOLERANCE)
  set count 0
  dict for {name sink} $sinks {
    set arrival [{*}$arrival_command $name $sink]
    if {abs($arrival - $target) <= $tolerance} {
      continue
    }
    set iterm [lindex $sink 0]
    set steps {}
    if {[lindex $sink 1] eq "tap"} {
      set tap [$iterm getInst]
      lappend steps "[$tap getName] as [mud_size_to_target $tap $::env(MUD_TAP_SIZES) $target $name $sink $arrival_command]"
    }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match clkbuf_*pad* [$driver getName]]
        && abs([{*}$arrival_command $name $sink] - $target) > $tolerance} {
      lappend steps "[$driver getName] as [mud_size_to_target $driver $::env(MUD_FINE_PAD_BUFFERS) $target $name $sink $arrival_command]"
    }
    if {[{*}$arrival_command $name $sink] < $target - $::env(MUD_PAD_ADD)} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set pad [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(MUD_DELAY_BUFFER) \
        -load_pins [list [get_full_name $pin]] -location [list $x $y] \
        -buffer_name $prefix -net_name [string map {clkbuf clknet} $prefix]]]
      incr count
      lappend steps "new [$pad getName] as [mud_size_to_target $pad $::env(MUD_FINE_PAD_BUFFERS) $target $name $sink $arrival_command]"
    }
    puts [format "clock sink %-14s %7.1f ps, from %7.1f ps: %s" $name \
      [{*}$arrival_command $name $sink] $arrival [join $steps ", "]]
  }
  return $count
}
