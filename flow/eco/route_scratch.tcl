# Scratch session of mud_route_nets (route_nets.tcl). It reads the design
# from DEF into a new database, turns every signal net that is not listed
# into a special net whose wires are special wires, and routes the listed
# nets from their guides. The router takes special wires as fixed shapes, so
# the held nets keep their wires, and it checks its own wires against them.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
set def $::env(MUD_ROUTE_WORK)/design.def
read_def $def
set block [ord::get_db_block]

set channel [open $::env(MUD_ROUTE_WORK)/nets.txt]
set route [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set route $name 1
}
close $channel

# patches of the held nets
# The wire decoder gives Tcl no patch rectangles, so they are taken from the
# DEF, where each one follows a single point on its own path.
set patches [dict create]
set patch_count [dict create]
set channel [open $def]
set in_nets 0
set name ""
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    continue
  }
  if {[string first RECT $line] < 0} {
    continue
  }
  dict incr patch_count $name
  if {[regexp {^\s*(?:NEW|\+ ROUTED) (\S+) (?:TAPER |TAPERRULE \S+ )?\( (-?\d+) (-?\d+) \) (?:MASK \d+ )?RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
        $line -> layer x y x1 y1 x2 y2]} {
    dict lappend patches $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}
close $channel

# held nets
# The router reads a special wire of shape NONE as a path and extends it by
# half its width at both ends, while a regular wire's shape from the path
# iterator already holds its extension. Held shapes are therefore given the
# shape COREWIRE, which it reads as drawn: with NONE every held line end grew
# by 9 nm on M2 and M3, and the corner-spacing and end-of-line checks of the
# route ran against line ends that the layout does not have.
set held_shape COREWIRE
set tech [ord::get_db_tech]
set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $route $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::new_dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via {*}[$shape getViaXY] $held_shape
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
            $held_shape
        }
        incr shapes
      }
    }
    odb::delete_dbWirePathItr $iterator
    set wanted [expr {[dict exists $patch_count $name] ? [dict get $patch_count $name] : 0}]
    set found [expr {[dict exists $patches $name] ? [llength [dict get $patches $name]] : 0}]
    if {$found != $wanted} {
      utl::error FLW 941 "ECO route: $found of the $wanted patches of $name could be read from the DEF"
    }
    if {$found > 0} {
      foreach patch [dict get $patches $name] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 $held_shape
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
utl::info FLW 942 "ECO route: $held nets held as special nets with $shapes shapes, [dict size $route] nets to route"

# keep-outs on held nets, where a check after an earlier round found a
# violation between one of them and a routed net
set keepouts 0
set channel [open $::env(MUD_ROUTE_WORK)/keepouts.txt]
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name layer x1 y1 x2 y2
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $route $name]} {
    continue
  }
  if {![$net isSpecial]} {
    utl::error FLW 954 "ECO route: keep-out on $name, which is neither held nor listed"
  }
  odb::dbSBox_create [odb::dbSWire_create $net ROUTED] [$tech findLayer $layer] $x1 $y1 $x2 $y2 $held_shape
  incr keepouts
}
close $channel
utl::info FLW 953 "ECO route: $keepouts keep-outs on held nets"

read_guides $::env(MUD_ROUTE_WORK)/guides.txt
dict for {name unused} $route {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getGuides]] == 0} {
    utl::error FLW 943 "ECO route: $name has no guide in the scratch session"
  }
}

# The route stops after the iteration that the calling round gives (the
# fifth in a first round, the ninth later). What the first few leave lies
# where held wires crowd the new pins: the tile's first scratch route kept
# one short from the fifth iteration to the 64th, 26 minutes in, and in the
# head's each stubborn-tiles iteration took about four minutes for one
# violation less. The next round mends such violations by routing the nets
# beside them again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set start [clock seconds]
detailed_route -droute_end_iter $::env(MUD_ROUTE_END_ITERATION) -output_drc $::env(MUD_ROUTE_WORK)/drc.rpt \
  -output_maze $::env(MUD_ROUTE_WORK)/maze.log -verbose 1
set seconds [expr {[clock seconds] - $start}]
set violations [drt::detailed_route_num_drvs]

set unrouted {}
dict for {name unused} $route {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
write_def $::env(MUD_ROUTE_WORK)/routed.def

# The summary is the last thing written, so that the calling session can
# tell a finished route from one that stopped.
set channel [open $::env(MUD_ROUTE_WORK)/summary.txt w]
puts $channel "seconds $seconds"
puts $channel "violations $violations"
puts $channel "unrouted [llength $unrouted] $unrouted"
close $channel
utl::info FLW 944 "ECO route: $seconds s, $violations violations, [llength $unrouted] listed nets unrouted"
