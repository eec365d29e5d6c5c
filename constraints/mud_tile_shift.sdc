source /opt/signoff/sdc.tcl

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is left free here, so that this mode times both the scan paths
# (Q to SI) and scan_en itself, from its port with the input delay below to
# the SE pin of every scan flip-flop and clock gate, against the shift clock

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have only a typical view, so they get 10%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
if {![info exists ::mud_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# every port gets 40% of the shift period outside
set outside [at_mean_arrival clk]
set ports_in [get_ports {ring_in_* bc_* lnk_data* lnk_valid cmd_* rst_n scan_en scan_in*}]
set ports_out [get_ports {ring_out_* lnk_ready sts_* scan_out*}]
set_input_delay {*}$outside -max 4000 $ports_in
set_input_delay {*}$outside -min 0 $ports_in
set_output_delay {*}$outside -max 4000 $ports_out
set_output_delay {*}$outside -min 0 $ports_out
