set ::mud_report_stem 5_mud_grt
source [file join [file dirname [info script]] report_paths.tcl]
