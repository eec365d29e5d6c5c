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

# write_timing_model picks the clock-tree-path sinks by their latency through
# a partition's own tree, but writes only the delay up to the partition's clk
# pin, so the clk pin's four values are written again with the whole latency,
# like the model without derates
unset_timing_derate
sta::with_output_to_variable report {
  report_clock_latency -clock clk -include_internal_latency -digits 5
}
set edge ""
foreach line [split $report \n] {
  if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
    set edge [expr {$from eq $to ? $from : ""}]
  } elseif {$edge ne "" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
    set latency(min,$edge) $early
    set latency(max,$edge) $late
  }
}
set lib_file $views/mud_top_$corner.lib
set channel [open $lib_file]
set lines [split [read $channel] \n]
close $channel
set in_clk 0
set kind ""
set edge ""
set replaced 0
set edited {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set in_clk [expr {$pin eq "clk"}]
  } elseif {$in_clk && [regexp {timing_type : (min|max)_clock_tree_path;} $line -> kind]} {
  } elseif {$in_clk && [regexp {cell_(rise|fall)\(scalar\)} $line -> edge]} {
  } elseif {$in_clk && $kind ne "" && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
    set line "$head[format %.5f $latency($kind,$edge)]$tail"
    incr replaced
  }
  lappend edited $line
}
if {$replaced != 4} {
  utl::error FLW 877 "views: $replaced clock-tree-path values of clk replaced, not 4"
}
set channel [open $lib_file w]
puts -nonewline $channel [join $edited \n]
close $channel

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mud_top.lef
  file copy -force $::env(RESULTS_DIR)/6_final.v $views/mud_top.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/mud_top.spef
}
