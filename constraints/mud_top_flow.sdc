source [file join [file dirname [info script]] mud_top_func.sdc]

# The flow times the functional clocks with scan_en free, so that hold repair
# also covers the shift paths from each scan flop to the next.
unset_case_analysis [get_ports scan_en]

# scan_en is held by case analysis in both sign-off modes, so its own paths to
# the scan enables are never timed there
set_false_path -from [get_ports scan_en]
