source [file join [file dirname [info script]] mud_top_func.sdc]

# The flow times the functional clocks with scan_en free, so that hold repair
# also covers the shift paths from each scan flop to the next.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift bursts, whose clock is 10 ns, so its
# setup gets eleven core cycles and its hold stays at the launching edge.
# This file only steers repair. Sign-off times scan_en in the shift mode
# against the 10 ns clock and holds it at 0 in the functional mode, so the
# multicycle is checked there and no sign-off path depends on it.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]
