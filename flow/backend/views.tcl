source $::env(MUD_FLOW)/backend/corner_libs.tcl

# The views leave out the input driver, because write_timing_model would fold
# its delay into every arc and the top drives the ports itself.
set ::mud_abstract 1
source $::env(MUD_FUNC_SDC)
set_propagated_clock [all_clocks]

set name $::env(DESIGN_NAME)
file mkdir $::env(MUD_VIEWS)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(MUD_VIEWS)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(MUD_VIEWS)/$name.lef
}
