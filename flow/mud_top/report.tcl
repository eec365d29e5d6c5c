source [file join [file dirname [info script]] corner.tcl]
source [file join [file dirname [info script]] clock_points.tcl]
source $::env(MUD_[string toupper $::env(MUD_MODE)]_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set name $::env(MUD_STAGE)_$::env(MUD_MODE)_$corner
set stem $::env(REPORTS_DIR)/$name
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $stem.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.rpt

# clk registers of the top, and those on partition paths
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
      && [mud_clock_port [[$inst findITerm CLK] getNet]] eq "clk"} {
    lappend registers [$inst getName]
  }
}
set all_arrivals [lsort -real [mud_arrivals $registers CLK]]
set port_registers [mud_partition_registers]
set port_arrivals [lsort -real [mud_arrivals $port_registers CLK]]

# partitions, by their clock pin and the mean latency of their port registers
set partition_arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set libs $::env([string toupper $corner]_LIB_FILES)
    set latency [mud_partition_port_latency [[$inst getMaster] getName] $libs]
    set latest [mud_partition_latency [[$inst getMaster] getName] $libs]
    set pin_arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    dict set partition_arrivals [$inst getName] [list $pin_arrival $latency [expr {$pin_arrival + $latency}] $latest]
  }
}
set partition_mean [mud_mean [lmap entry [dict values $partition_arrivals] {lindex $entry 2}]]

# clock slew at every pin of the clock network
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical -filter is_clock==1 *] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}

set out [open $stem.summary w]
foreach channel [list stdout $out] {
  puts $channel [format "mode %s corner %s stage %s" $::env(MUD_MODE) $corner $::env(MUD_STAGE)]
  puts $channel [format "  setup wns %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts $channel [format "  hold wns %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  puts $channel [format "  clk registers %d: arrival %.1f min, %.1f mean, %.1f max ps" [llength $all_arrivals] \
    [lindex $all_arrivals 0] [mud_mean $all_arrivals] [lindex $all_arrivals end]]
  puts $channel [format "  partition-path registers %d: arrival %.1f min, %.1f mean, %.1f max ps" [llength $port_arrivals] \
    [lindex $port_arrivals 0] [mud_mean $port_arrivals] [lindex $port_arrivals end]]
  dict for {partition entry} $partition_arrivals {
    lassign $entry pin_arrival latency total latest
    puts $channel [format "  %s: clk pin %.1f ps + port registers %.1f ps = %.1f ps (view's latest register %.1f ps)" \
      $partition $pin_arrival $latency $total $latest]
  }
  puts $channel [format "  partition-path registers against the partitions' mean %.1f ps: %+.1f to %+.1f ps" $partition_mean \
    [expr {[lindex $port_arrivals 0] - $partition_mean}] [expr {[lindex $port_arrivals end] - $partition_mean}]]
  puts $channel [format "  worst clock slew %.1f ps at %s" $worst_slew $worst_pin]
}
close $out
