source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode keeps scan shift off, so scan_en is held low here and its
# paths are timed in shift at 10 ns; the flow repairs shift hold separately
set_case_analysis 0 [get_ports scan_en]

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
# the abstract views are written without the driver, because write_timing_model
# would fold its delay into every arc and the top already has its own drivers
if {![info exists ::mud_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival. On a path between two
# partitions the launching register reaches its own pin in 210 ps, a ring hop
# from tile to tile takes 60 ps and the broadcast spine from the head to every
# tile 300 ps. The receiving side keeps the rest of the 909 ps. Ports that face
# the top get 400 ps outside for the top's register and its channel wire.
#   ring_in   210 + 60 = 270 in, leaving 639 for the ring adder
#   ring_out  909 - 210 = 699 out
#   bc        210 + 300 = 510 in, registered at the input
#   lnk, cmd  400 in, registered at the input
#   sts       400 out, from registers
set outside [at_mean_arrival clk]

# ring
set ring_in [get_ports ring_in_*]
set ring_out [get_ports ring_out_*]
set_input_delay {*}$outside -max 270 $ring_in
set_input_delay {*}$outside -min 0 $ring_in
set_output_delay {*}$outside -max 699 $ring_out
set_output_delay {*}$outside -min 0 $ring_out

# broadcast
set bc_in [get_ports bc_*]
set_input_delay {*}$outside -max 510 $bc_in
set_input_delay {*}$outside -min 0 $bc_in

# link, commands and status
set top_in [get_ports {lnk_data* lnk_valid cmd_*}]
set top_out [get_ports sts_*]
set_input_delay {*}$outside -max 400 $top_in
set_input_delay {*}$outside -min 0 $top_in
set_output_delay {*}$outside -max 400 $top_out
set_output_delay {*}$outside -min 0 $top_out

# lnk_ready is decided from the held beat inside the tile. It goes to the
# front end's last skid stage in the strip against the tile's north edge,
# where it passes one mux before each of the stage's 128 enables. With 300 ps
# outside, the top of the clean-checkout run of 0402478 missed setup by
# 32.9 ps on these paths: the enables take a tree of four buffers there. The
# tile's own path had 47.4 ps to spare, so the tile keeps 350 ps outside.
set link_ready [get_ports lnk_ready]
set_output_delay {*}$outside -max 350 $link_ready
set_output_delay {*}$outside -min 0 $link_ready

# reset and scan
set core_in [get_ports {rst_n scan_en scan_in*}]
set core_out [get_ports scan_out*]
set_input_delay {*}$outside -max 400 $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max 400 $core_out
set_output_delay {*}$outside -min 0 $core_out
