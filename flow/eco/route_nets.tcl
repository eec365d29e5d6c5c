# Routing of a few nets on a routed database
#
# The detailed router of this OpenROAD routes every net that has a guide once
# it runs in a new session. mud_route_nets (below) therefore routes its nets
# in a scratch session (route_scratch.tcl) in which every other signal net is
# a special net, and reads their new wires back into this database. The nets
# need guides here (global_route, or its incremental form, has run), and any
# wires they still have are removed. The proc fails if a net stays unrouted,
# if violations outlast its rounds, or if the wire of a net that it did not
# route differs afterwards. It never falls back to a full route.

set ::mud_route_scratch [file join [file dirname [file normalize [info script]]] route_scratch.tcl]
set ::mud_route_check [file join [file dirname [file normalize [info script]]] route_check.tcl]

# raw wire encoding of each routed signal net, as a checksum
proc mud_wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set words {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
      lappend words [$wire getOpcode $i] [$wire getData $i]
    }
    dict set signatures [$net getName] "$length [zlib crc32 $words]"
  }
  return $signatures
}

# names of the nets whose wires differ between two signature sets, nets in
# skip aside
proc mud_wires_changed {before after skip} {
  set changed {}
  dict for {name signature} $before {
    if {[dict exists $skip $name]} {
      continue
    }
    if {![dict exists $after $name] || [dict get $after $name] ne $signature} {
      lappend changed $name
    }
  }
  dict for {name signature} $after {
    if {![dict exists $skip $name] && ![dict exists $before $name]} {
      lappend changed $name
    }
  }
  return $changed
}

# routing of the listed nets in a routed DEF, as tokens from the first +
# keyword of each entry
proc mud_routed_entries {def listed} {
  set entries [dict create]
  set in_nets 0
  set entry ""
  set channel [open $def]
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    append entry " " $line
    if {![string match "*;" [string trimright $line]]} {
      continue
    }
    set tokens [regexp -all -inline {\S+} $entry]
    set entry ""
    set name [lindex $tokens 1]
    if {![dict exists $listed $name]} {
      continue
    }
    set first [lsearch -exact $tokens +]
    if {$first < 0} {
      utl::error FLW 945 "ECO route: $name has no routing in $def"
    }
    dict set entries $name [lrange $tokens $first end-1]
  }
  close $channel
  return $entries
}

# one scratch route of the listed nets, whose wires are already removed: the
# design as DEF, the nets, their guides and the keep-outs ({net layer x1 y1
# x2 y2}, database units) go to the scratch session, which leaves its
# summary, its violations and the routed DEF in work
proc mud_route_scratch {listed keepouts work} {
  set block [ord::get_db_block]
  file delete -force $work
  file mkdir $work
  write_def $work/design.def
  set channel [open $work/keepouts.txt w]
  foreach keepout $keepouts {
    puts $channel $keepout
  }
  close $channel
  set channel [open $work/nets.txt w]
  puts $channel [join [dict keys $listed] \n]
  close $channel
  set channel [open $work/guides.txt w]
  dict for {name unused} $listed {
    puts $channel "$name\n("
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      puts $channel "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $channel ")"
  }
  close $channel

  set ::env(MUD_ROUTE_WORK) $work
  set log $work/scratch.log
  utl::info FLW 933 "ECO route: [dict size $listed] nets in a scratch session on $::env(NUM_CORES) threads, log $log"
  set failed [catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::mud_route_scratch > $log 2>@1}]
  if {$failed || ![file exists $work/summary.txt]} {
    set channel [open $log]
    set errors [regexp -all -inline -line {^\[ERROR.*$} [read $channel]]
    close $channel
    utl::error FLW 934 "ECO route: the scratch session stopped ([lrange $errors 0 2]), see $log; no full route is tried"
  }
  set channel [open $work/summary.txt]
  set summary [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    dict set summary [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $summary
}

# signal nets of at most pins pins with a wire on a routing level from low
# to high that overlaps one of the boxes ({low high x1 y1 x2 y2} in database
# units), clock nets aside unless they are in free; boxes are found through
# 10 um bins
proc mud_nets_in {boxes free pins} {
  set block [ord::get_db_block]
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set bins [dict create]
  foreach box $boxes {
    lassign $box low high x1 y1 x2 y2
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        dict lappend bins "$i $j" $box
      }
    }
  }
  set nets [dict create]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    set name [$net getName]
    if {$wire eq "NULL" || [$net isSpecial] || ([$net getSigType] eq "CLOCK" && ![dict exists $free $name])
        || [llength [$net getITerms]] + [llength [$net getBTerms]] > $pins} {
      continue
    }
    set iterator [odb::new_dbWirePathItr]
    $iterator begin $wire
    while {![dict exists $nets $name] && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set level [[$shape getTechLayer] getRoutingLevel]
        set sx1 [$shape xMin]
        set sy1 [$shape yMin]
        set sx2 [$shape xMax]
        set sy2 [$shape yMax]
        for {set i [expr {$sx1 / $bin}]} {$i <= $sx2 / $bin} {incr i} {
          for {set j [expr {$sy1 / $bin}]} {$j <= $sy2 / $bin} {incr j} {
            if {![dict exists $bins "$i $j"]} {
              continue
            }
            foreach box [dict get $bins "$i $j"] {
              lassign $box low high x1 y1 x2 y2
              if {$level >= $low && $level <= $high && $sx2 >= $x1 && $sx1 <= $x2 && $sy2 >= $y1 && $sy1 <= $y2} {
                dict set nets $name 1
              }
            }
          }
        }
      }
    }
    odb::delete_dbWirePathItr $iterator
  }
  return [dict keys $nets]
}

# Violations of a DRC report as {nets layer x1 y1 x2 y2 type} (um), only those
# between two objects of which one is a net in routed or a cell in cells. A
# violation within one net's own wire is left out: the base's routed head has
# 263 of them in a check of the whole block, and sign-off takes them as a
# stock block's.
proc mud_read_violations {report routed cells} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set violations {}
  set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+),\
    ([-0-9.]+)\) on Layer (\S+)}
  foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    set nets {}
    set involved 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend nets $name
      if {[dict exists $routed $name]} {
        set involved 1
      }
    }
    foreach {match name} [regexp -all -inline {inst:(\S+)} $sources] {
      if {[dict exists $cells $name]} {
        set involved 1
      }
    }
    if {$involved && [llength [regexp -all -inline {\S+} $sources]] > 1} {
      lappend violations [list $nets $layer $x1 $y1 $x2 $y2 [string trim $type]]
    }
  }
  return $violations
}

# every violation between two objects in a DRC report, as a key of its
# sources, layer and box
proc mud_violation_keys {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set keys [dict create]
  set pattern {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  foreach {match sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    set nets [lsort [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]]
    dict set keys [list $nets $layer $x1 $y1 $x2 $y2] 1
  }
  return $keys
}

# What the next round gets for violations, as {nets keepouts}. A violation
# is mended on the side of the nets that the round routed, or else of those
# routed in an earlier round: those nets are routed again, and every other
# net in it gets the violation's box as a keep-out, a shape of its own in the
# scratch session alone, so that the router keeps its spacing from there. A
# short sends held nets to the next round too, since a held wire over a new
# cell's pin is one, and so does a second violation of a net that has a
# keep-out already, where the keep-out left no way past. Neighbours of a violation were routed again as well in
# a trial, which grew the head's rounds from 26 nets to 83 and 169 with 14
# and 20 violations left.
proc mud_violation_nets {violations round_nets routed} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  set keepouts {}
  foreach violation $violations {
    lassign $violation sources layer x1 y1 x2 y2 type
    set box [list [expr {round($x1 * $dbu) - 1}] [expr {round($y1 * $dbu) - 1}] [expr {round($x2 * $dbu) + 1}] \
      [expr {round($y2 * $dbu) + 1}]]
    set movable [lmap name $sources {expr {[dict exists $round_nets $name] ? $name : [continue]}}]
    if {[llength $movable] == 0} {
      set movable [lmap name $sources {expr {[dict exists $routed $name] ? $name : [continue]}}]
    }
    foreach name $sources {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      if {$name in $movable || (![$net isSpecial] && ($type eq "Short" || [dict exists $::mud_kept_out $name]))} {
        dict set nets $name 1
      } else {
        lappend keepouts [concat [list $name $layer] $box]
        dict set ::mud_kept_out $name 1
      }
    }
  }
  return [list [dict keys $nets] $keepouts]
}

# Violations of the routed nets after a round, from a check of every 30 um
# window that holds a wire of the round's nets (a window of the head took
# 27 s and 5.5 GB), each in a session of its own. A violation that the
# reference database (the layout before the change) has in the same place
# with the same nets is not the change's: the base's routed head has 17
# between two nets in a check of the whole block.
proc mud_check_routes {round_nets routed cells work reference} {
  set block [ord::get_db_block]
  set bin [expr {30 * [$block getDbUnitsPerMicron]}]
  set margin [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set windows [dict create]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  dict for {name unused} $round_nets {
    set iterator [odb::new_dbWirePathItr]
    $iterator begin [[$block findNet $name] getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        for {set i [expr {[$shape xMin] / $bin}]} {$i <= [$shape xMax] / $bin} {incr i} {
          for {set j [expr {[$shape yMin] / $bin}]} {$j <= [$shape yMax] / $bin} {incr j} {
            dict set windows "$i $j" 1
          }
        }
      }
    }
    odb::delete_dbWirePathItr $iterator
  }

  file mkdir $work
  write_db $work/check.odb
  set ::env(MUD_CHECK_DB) $work/check.odb
  set violations {}
  set count 0
  foreach window [lsort -dictionary [dict keys $windows]] {
    lassign $window i j
    set box [list [expr {max([$die xMin], $i * $bin - $margin)}] [expr {max([$die yMin], $j * $bin - $margin)}] \
      [expr {min([$die xMax], ($i + 1) * $bin + $margin)}] [expr {min([$die yMax], ($j + 1) * $bin + $margin)}]]
    set report $work/check_${i}_${j}.rpt
    set ::env(MUD_CHECK_BOX) $box
    set ::env(MUD_CHECK_REPORT) $report
    set log $work/check_${i}_${j}.log
    if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $::mud_route_check \
        > $log 2>@1}] || ![file exists $report]} {
      utl::error FLW 952 "ECO route: the check of window $box stopped, see $log"
    }
    set known [dict create]
    if {$reference ne ""} {
      if {![dict exists $::mud_reference_checks $box]} {
        set ::env(MUD_CHECK_DB) $reference
        set ::env(MUD_CHECK_REPORT) $work/reference_${i}_${j}.rpt
        if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
            $::mud_route_check > $work/reference_${i}_${j}.log 2>@1}] || ![file exists $::env(MUD_CHECK_REPORT)]} {
          utl::error FLW 955 "ECO route: the check of window $box on $reference stopped, see\
            $work/reference_${i}_${j}.log"
        }
        dict set ::mud_reference_checks $box [mud_violation_keys $::env(MUD_CHECK_REPORT)]
        set ::env(MUD_CHECK_DB) $work/check.odb
      }
      set known [dict get $::mud_reference_checks $box]
    }
    foreach violation [mud_read_violations $report $routed $cells] {
      lassign $violation nets layer x1 y1 x2 y2
      if {![dict exists $known [list [lsort $nets] $layer $x1 $y1 $x2 $y2]]} {
        lappend violations $violation
      }
    }
    incr count
  }
  file delete $work/check.odb
  return [list $count $violations]
}

# a routed net's DEF routing (from its first + keyword to the end) as a new
# wire of the net, with the wire encoder calls of OpenROAD's own DEF reader
# (read_def -incremental takes components and pins only)
proc mud_encode_routing {net tokens} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rule [$net getNonDefaultRule]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set type ""
  set layer NULL
  set x 0
  set y 0
  set count [llength $tokens]
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$token eq "+"} {
      set keyword [lindex $tokens [incr i]]
      if {$keyword in {ROUTED FIXED COVER NOSHIELD}} {
        set type $keyword
        set token NEW
      } else {
        set type ""
        continue
      }
    }
    if {$type eq ""} {
      continue
    }
    switch -- $token {
      NEW {
        set layer [$tech findLayer [lindex $tokens [incr i]]]
        if {$layer eq "NULL"} {
          utl::error FLW 947 "ECO route: unknown layer in the routing of [$net getName]"
        }
        set path_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
        if {[lindex $tokens [expr {$i + 1}]] eq "TAPER"} {
          incr i
          set path_rule NULL
        }
        if {$path_rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $path_rule
        }
      }
      ( {
        set close [lsearch -exact -start $i $tokens )]
        set point [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
        if {[lindex $point 0] ne "*"} {
          set x [lindex $point 0]
        }
        if {[lindex $point 1] ne "*"} {
          set y [lindex $point 1]
        }
        if {[llength $point] == 3} {
          $encoder addPoint $x $y [lindex $point 2]
        } else {
          $encoder addPoint $x $y
        }
        set i $close
      }
      RECT {
        $encoder addRect {*}[lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
        incr i 6
      }
      default {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            utl::error FLW 948 "ECO route: [$net getName] uses $token, which is neither a via of this block nor\
              supported in its routing"
          }
          $encoder addVia $via
        }
        if {[$via getTopLayer] eq $layer} {
          set layer [$via getBottomLayer]
        } else {
          set layer [$via getTopLayer]
        }
      }
    }
  }
  $encoder end
}

# new wires of the listed nets into this database
proc mud_splice_routes {listed work} {
  set block [ord::get_db_block]
  set entries [mud_routed_entries $work/routed.def $listed]
  if {[dict size $entries] != [dict size $listed]} {
    utl::error FLW 936 "ECO route: $work/routed.def holds [dict size $entries] of the [dict size $listed] nets"
  }
  dict for {name tokens} $entries {
    mud_encode_routing [$block findNet $name] $tokens
  }
}

# mud_route_nets NAMES WORK ?CELLS? ?REFERENCE? routes the named nets, and
# the held nets over the cells named in CELLS (new or resized ones), and
# judges the result against the database REFERENCE (before the change). A violation that held
# wires leave no room to mend stays to the last iteration: the tile's first
# scratch route kept a short between two listed nets beside a new cell's
# pins. Each round's wires are therefore kept, and the next round routes only
# the nets in the violations and those beside them, by name in the log, with
# every other wire fixed, in at most eight rounds. The whole set was routed
# again in a trial of this, and each round then left a few violations in new
# places.
proc mud_route_nets {names work {cells {}} {reference ""}} {
  set block [ord::get_db_block]
  set start [clock seconds]
  set ::mud_reference_checks [dict create]
  set ::mud_kept_out [dict create]

  # nets to route
  set listed [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      utl::error FLW 930 "ECO route: $name is not a signal net of the block"
    }
    dict set listed $name 1
  }
  if {[dict size $listed] == 0} {
    utl::info FLW 932 "ECO route: no nets to route"
    return
  }
  set before [mud_wire_signatures]
  file delete -force $work
  file mkdir $work

  # room over new cells
  # The pins of a cell placed under routed wires need the tracks above
  # them, so held nets with a wire on the lowest two routing levels over one
  # of the given cells are routed again too. Nets of more than eight pins
  # keep their wires: routed again, the tile's estimate-file selects (28 to
  # 46 pins) left violations against their neighbours in every round.
  set boxes {}
  set new_cells [dict create]
  foreach name $cells {
    dict set new_cells $name 1
    set box [[$block findInst $name] getBBox]
    lappend boxes [list 1 2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set over [mud_nets_in $boxes {} 8]
  set neighbours 0
  foreach name $over {
    if {![dict exists $listed $name]} {
      dict set listed $name 1
      incr neighbours
    }
  }
  if {$neighbours > 0} {
    set channel [open $work/over_cells.txt w]
    puts $channel [join $over \n]
    close $channel
    utl::info FLW 949 "ECO route: $neighbours held nets over [llength $cells] new cells are routed again,\
      listed in $work/over_cells.txt"
  }

  set routed [dict create]
  set keepouts {}
  set round_nets $listed
  for {set round 1} {1} {incr round} {
    dict for {name unused} $round_nets {
      set net [$block findNet $name]
      if {[llength [$net getGuides]] == 0} {
        utl::error FLW 931 "ECO route: $name has no guide"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set ::env(MUD_ROUTE_END_ITERATION) [expr {$round == 1 ? 4 : 8}]
    set summary [mud_route_scratch $round_nets $keepouts $work/round_$round]
    set violations [dict get $summary violations]
    set unrouted [lindex [dict get $summary unrouted] 0]
    utl::info FLW 940 "ECO route: round $round, [dict size $round_nets] nets, [dict get $summary seconds] s of\
      detailed route, $violations violations, $unrouted nets unrouted"
    if {$unrouted > 0} {
      utl::error FLW 935 "ECO route: $unrouted nets left unrouted by round $round, see $work/round_$round;\
        no full route is tried"
    }
    mud_splice_routes $round_nets $work/round_$round
    set routed [dict merge $routed $round_nets]

    # The scratch session sees held wires as fixed shapes, and the cells'
    # pins and obstructions too, but it reports no violation between two
    # fixed shapes, such as a held wire over a new cell's pin. The round's
    # windows are therefore checked here, every net a regular one again.
    lassign [mud_check_routes $round_nets $routed $new_cells $work/round_$round/check $reference] windows found
    utl::info FLW 951 "ECO route: round $round, [llength $found] violations of the routed nets in $windows windows\
      of 30 um"
    if {[llength $found] == 0} {
      break
    }

    # a held wire against a new cell is the placement's to mend
    foreach violation $found {
      set nets [lindex $violation 0]
      if {[llength [lmap name $nets {expr {[dict exists $routed $name] ? $name : [continue]}}]] == 0} {
        utl::error FLW 956 "ECO route: [lindex $violation 6] of held net $nets against a new cell on\
          [lindex $violation 1] at [lrange $violation 2 3] um, see $work/round_$round/check"
      }
    }
    lassign [mud_violation_nets $found $round_nets $routed] again more
    lappend keepouts {*}$more
    if {$round == 8} {
      utl::error FLW 950 "ECO route: [llength $found] violations of the routed nets left after round $round, see\
        $work/round_$round/check; no full route is tried"
    }
    set round_nets [dict create]
    set held {}
    foreach name $again {
      dict set round_nets $name 1
      if {![dict exists $routed $name]} {
        lappend held $name
      }
    }
    utl::warn FLW 946 "ECO route: round [expr {$round + 1}] routes the [llength $again] nets in or beside the\
      violations again, [llength $held] of them held until now ($held), with [llength $keepouts] keep-outs on\
      held nets"
  }

  # checks
  set unrouted {}
  dict for {name unused} $routed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted] > 0} {
    utl::error FLW 937 "ECO route: [llength $unrouted] nets without wires after the splice: [lrange $unrouted 0 9]"
  }
  set moved [mud_wires_changed $before [mud_wire_signatures] $routed]
  if {[llength $moved] > 0} {
    utl::error FLW 938 "ECO route: wires of [llength $moved] held nets changed: [lrange $moved 0 9]"
  }
  set extra [expr {[dict size $routed] - [llength $names]}]
  utl::info FLW 939 "ECO route: [dict size $routed] nets routed ($extra of them held nets routed again) in $round\
    rounds and [expr {[clock seconds] - $start}] s, no violation of theirs in the checked windows, the wires of\
    every other net unchanged"
  return [dict keys $routed]
}
