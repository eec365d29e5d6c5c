source /opt/signoff/sdc.tcl

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register-port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# scan_en is left free here, so that this mode times both the scan paths
# (Q to SI) and scan_en itself, from its port with the input delay below to
# the SE pin of every scan flip-flop and clock gate, against the shift clock

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have only a typical view, so they get 10%, and so do the
# partitions, whose abstracts take the SRAMs' arcs from that view. The SRAMs
# are seen only when the partitions are linked as netlists.
set typical_only [get_lib_cells -quiet {*/fakeram* */mud_tile */mud_head}]
if {[llength $typical_only] > 0} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {llr_data* llr_valid}]

# core ports, without the register port's scan chain
set outside [at_mean_arrival clk]
set core_in [get_ports {lnk*_data* lnk*_valid llr_ready scan_en}]
set core_out [get_ports {lnk*_ready llr_data* llr_valid}]
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 4000 $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max 4000 $core_out
set_output_delay {*}$outside -min 0 $core_out

# register port
set reg_outside [at_mean_arrival reg_clk]
set reg_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 4500 $reg_in
set_input_delay {*}$reg_outside -min 0 $reg_in
set_output_delay {*}$reg_outside -max 4500 $reg_out
set_output_delay {*}$reg_outside -min 0 $reg_out

# the register port's flops form the last scan chain, on reg_clk
set reg_scan_in [get_ports {scan_in[23]}]
set reg_scan_out [get_ports {scan_out[23]}]
set_input_delay {*}$reg_outside -max 4000 $reg_scan_in
set_input_delay {*}$reg_outside -min 0 $reg_scan_in
set_output_delay {*}$reg_outside -max 4000 $reg_scan_out
set_output_delay {*}$reg_outside -min 0 $reg_scan_out

# scan_en reaches the SE pins of the scan flip-flops of both clocks. It is
# timed against each clock's own edge: with the core ports' input delay on clk
# into the flip-flops on clk, and with the same delay on reg_clk into the
# register port's flip-flops, which form the last chain. The paths that would
# pair scan_en on one clock with flip-flops on the other are not timed, and
# the crossing bounds below therefore do not take scan_en into the register
# port's flip-flops as a crossing of one core cycle. A synthesized netlist
# has no scan flip-flop of its own yet (the flow puts them in), so scan_en
# reaches no flip-flop there and these constraints are made only once the
# top's own logic holds scan flip-flops.
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]] > 0} {
  set_input_delay {*}$reg_outside -max 4000 -add_delay [get_ports scan_en]
  set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
  set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
}

# rst_n and reg_rst_n are asserted asynchronously and enter through two-flop
# synchronizers, so only their delay to the first stage is bounded. They get
# no input delay, because that would count from the registers' mean clock
# arrival and with the partitions' insertion delay leave less than the bound.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# clk and reg_clk are asynchronous. The register port crosses them through
# two-flop synchronizers and data held stable under the handshake, so each
# crossing is bounded to one functional core cycle and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

