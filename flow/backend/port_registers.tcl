# Port registers of a partition and the mean clock arrival of its registers,
# shared by the tree step (port_clock_pad.tcl) and the views (views.tcl).

# The flow's constraints leave scan_en free, which puts every register on a
# port path, so scan_en is left out. The chains' first and last registers
# stay in: the chains cross the partitions, and the hierarchy's window holds
# them too (the head's first scan register of a chain read -30.1 ps from the
# flat mean at SS on the run of b8cda74).
proc mud_port_clock_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk scan_en}} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set data_pins {}
  foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend data_pins [get_property $path_end endpoint]
  }
  foreach path_end [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend data_pins [get_property $path_end startpoint]
  }
  set clock_pins [dict create]
  foreach pin $data_pins {
    if {[catch {get_cells -of_objects $pin} inst]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $inst -filter is_register_clock==1] {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return $clock_pins
}

proc mud_mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach sink [get_pins -hierarchical -filter is_register_clock==1 *] {
    set arrival [get_property $sink arrival_max_rise]
    if {$arrival > -1e20} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 871 "port clock padding: no clocked register"
  }
  return [expr {$sum / $count}]
}
