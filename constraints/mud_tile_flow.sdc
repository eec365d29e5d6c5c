source [file join [file dirname [info script]] mud_tile_func.sdc]

# scan enable free
# The back end repairs with scan_en left open, so that hold on the scan paths
# (Q to SI), which only shift mode uses, is repaired with the functional paths.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift bursts, whose clock is 10 ns, so its
# setup gets eleven core cycles and its hold stays at the launching edge.
# This file only steers repair. Sign-off times scan_en in the shift mode
# against the 10 ns clock and holds it at 0 in the functional mode, so the
# multicycle is checked there and no sign-off path depends on it.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]
