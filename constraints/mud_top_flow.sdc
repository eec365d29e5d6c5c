source [file join [file dirname [info script]] mud_top_func.sdc]

# The flow times the functional clocks with scan_en free, so that hold repair
# also covers the shift paths from each scan flop to the next.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift bursts, whose clock is 10 ns, so its
# setup into the flip-flops on clk gets eleven core cycles and its hold stays
# at the launching edge. Into the register port's flip-flops it is timed on
# reg_clk, as in the shift mode, and not as a crossing from clk.
# This file only steers repair. Sign-off times scan_en in the shift mode
# against the 10 ns clocks and holds it at 0 in the functional mode, so the
# multicycle is checked there and no sign-off path depends on it.
set_input_delay {*}$reg_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup 11 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 10 -from [get_ports scan_en] -to [get_clocks clk]
