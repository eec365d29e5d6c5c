set ::env(MUD_STAGE) 6_final
source [file join [file dirname [info script]] corner.tcl]

# The views leave out the input driver, because write_timing_model would fold
# its delay into every arc.
set ::mud_abstract 1
source $::env(MUD_FUNC_SDC)
set_propagated_clock [all_clocks]

set views $::env(MUD_VIEWS)
file mkdir $views
write_timing_model -library_name mud_top_$corner -cell_name mud_top $views/mud_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mud_top.lef
  file copy -force $::env(RESULTS_DIR)/6_final.v $views/mud_top.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/mud_top.spef
}
