source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register-port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# functional mode keeps scan shift off, so scan_en is held low here and its
# paths are timed in shift at 10 ns; the flow repairs shift hold separately
set_case_analysis 0 [get_ports scan_en]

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
# The top's own views are written without the driver, because
# write_timing_model would fold its delay into every arc.
if {![info exists ::mud_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports {llr_data* llr_valid}]

# cluster links
set outside [at_mean_arrival clk]
set link_in [get_ports {lnk*_data* lnk*_valid}]
set link_out [get_ports lnk*_ready]
set_input_delay {*}$outside -max 360 $link_in
set_input_delay {*}$outside -min 0 $link_in
set_output_delay {*}$outside -max 360 $link_out
set_output_delay {*}$outside -min 0 $link_out

# llr stream
set llr_in [get_ports llr_ready]
set llr_out [get_ports {llr_data* llr_valid}]
set_input_delay {*}$outside -max 450 $llr_in
set_input_delay {*}$outside -min 0 $llr_in
set_output_delay {*}$outside -max 450 $llr_out
set_output_delay {*}$outside -min 0 $llr_out

# core reset and scan, without the register port's chain
set core_in [get_ports scan_en]
set core_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 364 $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max 364 $core_out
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

# A scan flip-flop loads its scan input only while scan_en is high, and this
# mode holds scan_en low, so the scan inputs have no setup check here; shift
# times it. Their hold check stays. scripts/checks/scan_inputs.py proves the
# premise on the final netlists: every scan_in port reaches only SI pins of
# scan flip-flops whose SE is at 0 under this case analysis, and the kit's
# next-state function of those flip-flops ignores SI while SE is 0. Flat
# timing of the clean-checkout run of 00530c1 read -26.7 ps on scan_in[2]
# into u_tile0's first scan flip-flop, where the top's own timing with the
# tile's view read +22.1 ps.
set_false_path -setup -from [get_ports {scan_in[*]}]

# rst_n and reg_rst_n are asserted asynchronously and enter through two-flop
# synchronizers, so only their delay to the first stage is bounded. They get
# no input delay, because that would count from the registers' mean clock
# arrival and with the partitions' insertion delay leave less than the bound.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# clk and reg_clk are asynchronous. The register port crosses them through
# two-flop synchronizers and data held stable under the handshake, so each
# crossing is bounded to one core cycle of wire and logic and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

