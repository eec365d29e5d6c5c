source $::env(MUD_FLOW)/backend/corner_libs.tcl

# one mode's constraints
set mode $::env(MUD_MODE)
switch $mode {
  func {
    source $::env(MUD_FUNC_SDC)
  }
  shift {
    source $::env(MUD_SHIFT_SDC)
  }
  flow {
    source $::env(MUD_BACKEND_SDC)
  }
}
set_propagated_clock [all_clocks]

set stem $::env(REPORTS_DIR)/$::env(MUD_STAGE)_${mode}_$corner
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $stem.hold.rpt
report_clock_skew -setup -digits 1 > $stem.skew.rpt
report_clock_skew -hold -digits 1 >> $stem.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.rpt

# arrival at the register clock pins, without those that no clock reaches
set arrivals {}
set unclocked 0
foreach sink [get_pins -hierarchical -filter is_register_clock==1 *] {
  set arrival [get_property $sink arrival_max_rise]
  if {$arrival < -1e20} {
    incr unclocked
  } else {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set sum 0.0
foreach arrival $arrivals {
  set sum [expr {$sum + $arrival}]
}

# registers on port paths, against the mean arrival
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set port_pins {}
foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path_end endpoint]
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path_end startpoint]
}
set mean [expr {$sum / [llength $arrivals]}]
set port_offset 0.0
set port_registers {}
foreach pin $port_pins {
  if {[catch {get_cells -of_objects $pin} inst]} {
    continue
  }
  foreach clock_pin [get_pins -of_objects $inst -filter is_register_clock==1] {
    dict set port_registers [get_full_name $clock_pin] $clock_pin
  }
}
dict for {name clock_pin} $port_registers {
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival > -1e20 && abs($arrival - $mean) > abs($port_offset)} {
    set port_offset [expr {$arrival - $mean}]
  }
}

set port_slew [get_property [get_ports clk] slew_max]

puts [format "mode %s corner %s stage %s" $mode $corner $::env(MUD_STAGE)]
puts [format "  setup worst slack   %8.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts [format "  setup tns           %8.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts [format "  hold worst slack    %8.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts [format "  hold tns            %8.1f ps" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
puts [format "  clock arrival       %8.1f min %.1f mean %.1f max, %d pins, %d unclocked" \
  [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end] [llength $arrivals] $unclocked]
puts [format "  arrival spread      %8.1f ps" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
puts [format "  port registers      %8.1f ps from the mean at worst, %d registers" $port_offset [dict size $port_registers]]
puts [format "  clock slew at port  %8.1f ps" $port_slew]
source $::env(MUD_FLOW)/backend/clock_slew.tcl
