# One window of the check in mud_route_nets (route_nets.tcl), in a session of
# its own: a check of the whole tile or head took 22 GB.
read_db $::env(MUD_CHECK_DB)
drt::check_drc -box $::env(MUD_CHECK_BOX) -output_file $::env(MUD_CHECK_REPORT)
