set root [file normalize [file join [file dirname [info script]] .. ..]]

proc fail {message} {
  puts "eco_reserve $::level: $message   FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {![info exists ::env(ECO_LEVEL)]} {
  set level ?
  fail "ECO_LEVEL is not set (mud_head or mud_tile)"
}
set level $::env(ECO_LEVEL)

# what each ECO touches
# ECO 1 clips the estimate between saturation and the broadcast register, with
# the order from final_order. The LLR units read the clipped value back from
# bc_data, so bc_data is the only register that the clip feeds.
# ECO 2 gates the Gram entries ahead of the Booth digit registers and the
# matched-filter entry ahead of step_y, and carries its bit through the two
# step accumulators.
switch $level {
  mud_head {
    set eco "ECO 1"
    set endpoints {u_finalize.bc_data*}
    set fanin_registers {u_finalize.bc_data* u_finalize.final_order*}
    set site_registers {}
    set min_slack_ps 320
  }
  mud_tile {
    set eco "ECO 2"
    set endpoints {g_lane*.u_lane.digits_* u_step.step_y*}
    set fanin_registers {g_lane*.u_lane.digits_* u_step.step_y*}
    set site_registers {u_accumulate.accumulator_*}
    set min_slack_ps 60
  }
  default {
    fail "no ECO site is defined for this level"
  }
}
set min_slack_ps [setting ECO_MIN_SLACK_PS $min_slack_ps]

# Room for 100 cells at 0.2 um2 each: the plan's average of 0.1 um2, and as
# much again because legalization needs a gap as wide as each cell.
set room_cells 100
set cell_allowance_um2 0.2
set min_free_um2 [setting ECO_MIN_FREE_UM2 [expr {$room_cells * $cell_allowance_um2}]]
set room_basis [expr {[info exists ::env(ECO_MIN_FREE_UM2)] ? "set by ECO_MIN_FREE_UM2" : "$room_cells cells at $cell_allowance_um2 um2"}]
set margin_um 20.0

# inputs of the level's sign-off run at SS
set inputs [setting ECO_INPUTS $root/build/signoff/$level]
set odb_file $inputs/layout/final.odb
set spef_file $inputs/parasitics/SS.spef
set sta_script $inputs/timing/func/SS/sta.tcl
set sdc_file [setting ECO_SDC $root/constraints/${level}_func.sdc]
foreach file [list $odb_file $spef_file $sta_script $sdc_file] {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
}

# the sign-off run's own Liberty list for SS
set libs {}
set script [open $sta_script]
foreach line [split [read $script] \n] {
  if {[regexp {^set ::so::libs \[list (.*)\]$} $line -> words]} {
    set libs $words
  }
}
close $script
if {[llength $libs] == 0} {
  fail "no Liberty list in $sta_script"
}
foreach lib $libs {
  if {![file isfile $lib]} {
    fail "missing input $lib"
  }
}

puts "eco_reserve $level: $odb_file, $spef_file, [llength $libs] Liberty files of $sta_script, $sdc_file"

# timing session as the sign-off run sets it up
if {[catch {
  suppress_message STA 1212
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $odb_file
  read_spef $spef_file
  set ::clock_tree_built 1
  source $sdc_file
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  # the SDC's set_load reaches the nets' reduced models only once the SPEF is read again
  read_spef $spef_file
} message]} {
  fail "timing session: $message"
}
set_cmd_units -time ps -distance um

# setup slack into the registers that the ECO feeds
set end_pins {}
foreach pattern $endpoints {
  set found [get_pins -quiet $pattern/D]
  if {[llength $found] == 0} {
    fail "no register matches $pattern"
  }
  lappend end_pins {*}$found
}

set worst_slack ""
set worst_pin ""
foreach pin $end_pins {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    fail "[get_full_name $pin] is not timed"
  }
  if {$worst_pin eq "" || $slack < $worst_slack} {
    set worst_slack $slack
    set worst_pin $pin
  }
}

set failed 0
set setup_ok [expr {$worst_slack >= $min_slack_ps}]
if {!$setup_ok} {
  set failed 1
}
puts [format "eco_reserve %s %s setup at SS into %s: %d pins, worst %+.1f ps at %s, against %s ps   %s" \
  $level $eco [join [lmap pattern $endpoints { string cat $pattern /D }] ", "] [llength $end_pins] \
  $worst_slack [get_full_name $worst_pin] $min_slack_ps [expr {$setup_ok ? "pass" : "FAIL"}]]

# worst of each register group, for the record
foreach pattern $endpoints {
  set group_worst ""
  foreach pin [get_pins $pattern/D] {
    set slack [get_property $pin slack_max]
    if {$group_worst eq "" || $slack < $group_worst} {
      set group_worst $slack
      set group_pin $pin
    }
  }
  puts [format "eco_reserve %s   %s/D: worst %+.1f ps at %s" $level $pattern $group_worst [get_full_name $group_pin]]
}

set out [setting ECO_OUT ""]
if {$out ne ""} {
  file mkdir $out
  report_checks -path_delay max -to $worst_pin -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $out/${level}_worst.rpt
}

# ECO site, the changed registers and their combinational fan-in
set site_cells {}
foreach pattern [concat $fanin_registers $site_registers] {
  set found [get_cells -quiet $pattern]
  if {[llength $found] == 0} {
    fail "no register matches $pattern"
  }
  lappend site_cells {*}$found
}
set register_count [llength $site_cells]
set fanin_pins {}
foreach pattern $fanin_registers {
  lappend fanin_pins {*}[get_pins $pattern/D]
}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set logic_count 0
foreach cell [get_fanin -to $fanin_pins -flat -only_cells] {
  if {![dict exists $registers [get_full_name $cell]]} {
    lappend site_cells $cell
    incr logic_count
  }
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set x_min ""
foreach cell $site_cells {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  if {$x_min eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  } else {
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
}
puts [format "eco_reserve %s %s site: %d registers and %d fan-in gates in (%.2f %.2f) to (%.2f %.2f) um" \
  $level $eco $register_count $logic_count \
  [expr {$x_min / double($dbu)}] [expr {$y_min / double($dbu)}] [expr {$x_max / double($dbu)}] [expr {$y_max / double($dbu)}]]

# taken and tap sites of every row
# Fillers and decaps give way to new cells. Taps are counted apart.
array set row_origin {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [$box yMin]
  set row_origin($key) [lindex [$row getOrigin] 0]
  set row_spacing($key) [$row getSpacing]
  set row_count($key) [$row getSiteCount]
  set row_top($key) [$box yMax]
  set row_taken($key) {}
  set row_tap($key) {}
  set site [$row getSite]
  set site_width [$site getWidth]
  set site_height [$site getHeight]
}
if {[array size row_origin] == 0} {
  fail "no placement rows in $odb_file"
}
set row_base [tcl::mathfunc::min {*}[array names row_origin]]

set covers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![$inst isPlaced] || [regexp {^(FILLER|DECAP)} $master]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[regexp {^TAPCELL} $master] ? "tap" : "taken"}]
  lappend covers [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend covers [list taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach cover $covers {
  lassign $cover kind left bottom right top
  set key [expr {$row_base + max(0, ($bottom - $row_base) / $site_height) * $site_height}]
  for {} {$key < $top} {incr key $site_height} {
    if {![info exists row_origin($key)] || $row_top($key) <= $bottom} {
      continue
    }
    set first [expr {max(0, ($left - $row_origin($key)) / $row_spacing($key))}]
    set last [expr {min($row_count($key) - 1, ($right - $row_origin($key) + $row_spacing($key) - 1) / $row_spacing($key) - 1)}]
    if {$last >= $first} {
      lappend row_${kind}($key) [list $first $last]
    }
  }
}

# merged spans of each row
foreach key [array names row_origin] {
  foreach kind {taken tap} {
    set merged {}
    foreach span [lsort -integer -index 0 [set row_${kind}($key)]] {
      lassign $span first last
      if {[llength $merged] && $first <= [lindex $merged end 1] + 1} {
        lset merged end 1 [expr {max($last, [lindex $merged end 1])}]
      } else {
        lappend merged $span
      }
    }
    set row_${kind}($key) $merged
  }
}

# sites, free sites and free sites under taps in a box, counting rows that lie wholly inside it
proc room {x0 y0 x1 y1} {
  global row_origin row_spacing row_count row_top row_taken row_tap site_width
  set sites 0
  set free 0
  set taps 0
  foreach key [array names row_origin] {
    if {$key < $y0 || $row_top($key) > $y1} {
      continue
    }
    set first [expr {max(0, ($x0 - $row_origin($key) + $row_spacing($key) - 1) / $row_spacing($key))}]
    set last [expr {min($row_count($key) - 1, ($x1 - $row_origin($key) - $site_width) / $row_spacing($key))}]
    if {$last < $first} {
      continue
    }
    incr sites [expr {$last - $first + 1}]
    incr free [expr {$last - $first + 1}]
    foreach kind {taken tap} {
      foreach span [set row_${kind}($key)] {
        set count [expr {min($last, [lindex $span 1]) - max($first, [lindex $span 0]) + 1}]
        if {$count > 0} {
          if {$kind eq "taken"} {
            incr free -$count
          } else {
            incr taps $count
          }
        }
      }
    }
  }
  return [list $sites $free $taps]
}

set site_um2 [expr {$site_width * $site_height / double($dbu * $dbu)}]
set core [$block getCoreArea]
proc um {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

# room around the site, inside the core
set margin [expr {round($margin_um * $dbu)}]
set region_x0 [expr {max($x_min - $margin, [$core xMin])}]
set region_y0 [expr {max($y_min - $margin, [$core yMin])}]
set region_x1 [expr {min($x_max + $margin, [$core xMax])}]
set region_y1 [expr {min($y_max + $margin, [$core yMax])}]
lassign [room $region_x0 $region_y0 $region_x1 $region_y1] site_total free_sites tap_sites
if {$site_total == 0} {
  fail "no placement row inside the region around the site"
}
set free_um2 [expr {$free_sites * $site_um2}]
set room_ok [expr {$free_um2 >= $min_free_um2}]
if {!$room_ok} {
  set failed 1
}
puts [format "eco_reserve %s %s room within %g um of the site, (%s %s) to (%s %s) um: %d of %d sites free, %.1f um2 (%d of them under taps), against %.1f um2 (%s)   %s" \
  $level $eco $margin_um [um $region_x0] [um $region_y0] [um $region_x1] [um $region_y1] \
  $free_sites $site_total $free_um2 $tap_sites $min_free_um2 $room_basis [expr {$room_ok ? "pass" : "FAIL"}]]

# The site's box spans every changed register and its whole cone, so the
# least room next to one changed register is given too, for the ECO's placement.
set local_um 5.0
set local [expr {round($local_um * $dbu)}]
set least ""
foreach pin $end_pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box [$inst getBBox]
  lassign [room [expr {max([$box xMin] - $local, [$core xMin])}] [expr {max([$box yMin] - $local, [$core yMin])}] \
    [expr {min([$box xMax] + $local, [$core xMax])}] [expr {min([$box yMax] + $local, [$core yMax])}]] sites free taps
  if {$least eq "" || $free < $least} {
    set least $free
    set least_name [get_full_name [$pin instance]]
  }
}
puts [format "eco_reserve %s %s least room within %g um of one changed register: %d sites free, %.1f um2, at %s" \
  $level $eco $local_um $least [expr {$least * $site_um2}] $least_name]

if {$failed} {
  puts "eco_reserve $level: FAIL"
  exit 1
}
puts "eco_reserve $level: PASS"
