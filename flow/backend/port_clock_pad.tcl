# Port registers padded towards the mean clock arrival
#
# Sign-off holds every register on a port path within 45.45 ps (5% of the
# period) of the mean clock arrival at every corner. The routed tile had two
# port registers next to its clock port that arrived 52.0 and 46.4 ps early
# at SS (command_final_q, u_rx.gram_data[11]). With placement wires the same
# registers read -43.9 and -29.6 ps, so extraction scales these offsets by
# about 1.3. Every port register that arrives more than
# MUD_PORT_CLOCK_WINDOW ps before the mean at the slow corner gets a small
# buffer right at its clock pin, one round at a time, until none does. The
# buffers stand beside the pins and are legalized by the repair that follows.
#
# Run from post_cts.tcl after the insertion delay is set and the constraints
# are read with the built tree; needs MUD_PORT_CLOCK_WINDOW and
# MUD_PORT_CLOCK_BUFFER.

source $::env(MUD_FLOW)/backend/port_registers.tcl

set window $::env(MUD_PORT_CLOCK_WINDOW)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set port_clock_pins [mud_port_clock_pins]
if {[dict size $port_clock_pins] == 0} {
  utl::error FLW 872 "port clock padding: no register on a port path"
}
set port_pads 0
for {set round 0} {$round < 4} {incr round} {
  set mean [mud_mean_register_arrival]
  set early {}
  dict for {name pin} $port_clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > -1e20 && $arrival < $mean - $window} {
      lappend early [list $name $pin $arrival]
    }
  }
  puts [format "port clock padding round %d: mean %.1f ps, %d of %d port registers more than %s ps early" \
    $round $mean [llength $early] [dict size $port_clock_pins] $window]
  if {[llength $early] == 0} {
    break
  }
  foreach entry $early {
    lassign $entry name pin arrival
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::env(MUD_PORT_CLOCK_BUFFER) \
      -load_pins [list $name] -location [list $x $y] \
      -buffer_name clkbuf_portpad_$port_pads -net_name clknet_portpad_$port_pads
    puts [format "  %s at %.1f ps: pad clkbuf_portpad_%d" $name [expr {$arrival - $mean}] $port_pads]
    incr port_pads
  }
  estimate_parasitics -placement
}
set mean [mud_mean_register_arrival]
set worst 0.0
dict for {name pin} $port_clock_pins {
  set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
}
utl::info FLW 873 [format "port clock padding: %d pads, port registers within %.1f ps of the mean %.1f ps" \
  $port_pads $worst $mean]
if {$worst < -$window} {
  utl::error FLW 874 [format "port clock padding left a port register %.1f ps early" $worst]
}
