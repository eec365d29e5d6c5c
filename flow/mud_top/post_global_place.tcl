source [file join [file dirname [info script]] reset_copies.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
