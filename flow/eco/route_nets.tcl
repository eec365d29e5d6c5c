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
# design as DEF, the nets and their guides go to the scratch session, which
# leaves its summary, its violations and the routed DEF in work
proc mud_route_scratch {listed work} {
  set block [ord::get_db_block]
  file delete -force $work
  file mkdir $work
  write_def $work/design.def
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

# Nets to route again for the violations of a scratch route: those that take
# part in a violation, and those of at most pins pins with a wire within
# margin um of it on its layer or the layers next to it, which leave its nets
# no other track. Held clock nets stay as they are.
proc mud_violation_nets {report routed margin pins} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  set boxes {}
  set pattern {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  foreach {match sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name 1
      }
    }
    set level [[$tech findLayer $layer] getRoutingLevel]
    set box [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
      [expr {$y2 + $margin}]] {expr {round($value * $dbu)}}]
    lappend boxes [concat [expr {$level - 1}] [expr {$level + 1}] $box]
  }
  foreach name [mud_nets_in $boxes $routed $pins] {
    dict set nets $name 1
  }
  return [dict keys $nets]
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

# mud_route_nets NAMES WORK ?CELLS? routes the named nets, and the held nets
# over the cells named in CELLS (new or resized ones). A violation that held
# wires leave no room to mend stays to the last iteration: the tile's first
# scratch route kept a short between two listed nets beside a new cell's
# pins. Each round's wires are therefore kept, and the next round routes only
# the nets in the violations and those beside them, by name in the log, with
# every other wire fixed, in at most five rounds. The whole set was routed
# again in a trial of this, and each round then left a few violations in new
# places.
proc mud_route_nets {names work {cells {}}} {
  set block [ord::get_db_block]
  set start [clock seconds]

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
  foreach name $cells {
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
    set summary [mud_route_scratch $round_nets $work/round_$round]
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
    if {$violations == 0} {
      break
    }
    set again [mud_violation_nets $work/round_$round/drc.rpt $routed 0.5 8]
    if {$round == 5 || [llength $again] == 0} {
      utl::error FLW 950 "ECO route: $violations violations left by round $round, see $work/round_$round/drc.rpt;\
        no full route is tried"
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
      violations again, [llength $held] of them held until now: $held"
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
    rounds and [expr {[clock seconds] - $start}] s, 0 violations, the wires of every other net unchanged"
  return [dict keys $routed]
}
