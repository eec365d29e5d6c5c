utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# base database
set base $::env(MUD_ECO_BASE)
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# pins of every signal net and where their cells stand
proc eco_net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Nets whose pins changed or moved lose their wires, and the incremental
# global route gives them new guides. The names of those with two pins or
# more, which need a route, are returned.
proc eco_unroute {} {
  set block [ord::get_db_block]
  set names {}
  dict for {name pins} [eco_net_signatures] {
    if {[dict exists $::nets_before $name] && [dict get $::nets_before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[llength $pins] > 1} {
      lappend names $name
    }
  }
  return $names
}

proc eco_is_new {inst} {
  return [expr {![dict exists $::cells_before [$inst getName]]}]
}

proc eco_is_fill {master} {
  return [expr {[string match FILLER* $master] || [string match DECAP* $master]}]
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# worst setup and hold slack of the paths through new cells, in ps
proc eco_slack {label} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_is_new $inst] && ![eco_is_fill [[$inst getMaster] getName]]} {
      lappend pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]]]
    }
  }
  set result {}
  foreach kind {max min} {
    set paths [find_timing_paths -path_delay $kind -through $pins -sort_by_slack -group_path_count 1]
    lappend result [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
  }
  utl::info FLW 916 [format "ECO %s: paths through new cells setup %.1f ps, hold %.1f ps; design setup %.1f ps, hold %.1f ps" \
    $label {*}$result [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  return $result
}

# Only new cells move: every other placed cell is locked while the
# legalizer runs.
proc eco_legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco_is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  eco_clear_of_wires
  check_placement
}

# metal of a cell on the given layers (signal pins and obstructions, rails
# aside) as {layer x1 y1 x2 y2}, placed at x y in orientation orient
proc eco_cell_metal {master x y orient layers} {
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  lappend boxes {*}[$master getObstructions]
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $layers} {
      continue
    }
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    lappend shapes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $shapes
}

# A new cell's own metal on M1, V1 and M2 must keep clear of the wires that
# stay, those of the nets whose pins do not change. The tile's first ECO
# placed two new flip-flops under M2 wires of nets of 10 to 35 pins, and
# the shorts to the flops' M2 pin and obstruction (sign-off's lvs and
# routing) are beyond any route of the changed nets. A cell that comes
# within a layer's spacing of such a wire goes to the nearest site within
# three rows and 15 um where it is clear, and fill or decap there makes way.
# On M2 a wire on the next track may run alongside, but no line end may come
# within the kit's end-to-end spacing (31 nm) or corner spacing (20 nm).
proc eco_clear_of_wires {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layers {M1 V1 M2}
  set spacing [dict create]
  foreach name $layers {
    dict set spacing $name [[$tech findLayer $name] getSpacing]
  }
  set end_spacing [expr {round(0.031 * [$block getDbUnitsPerMicron])}]
  set corner_spacing [expr {round(0.020 * [$block getDbUnitsPerMicron])}]
  set bin [$block getDbUnitsPerMicron]
  set reach [expr {17 * $bin}]

  # nets whose pins change lose their wires before the route
  set leaving [dict create]
  dict for {name pins} [eco_net_signatures] {
    if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne $pins} {
      dict set leaving $name 1
    }
  }

  set cells {}
  foreach inst [$block getInsts] {
    if {[eco_is_new $inst] && ![eco_is_fill [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    return
  }
  set xs {}
  set ys {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set ax1 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
  set ay1 [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
  set ax2 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
  set ay2 [expr {[tcl::mathfunc::max {*}$ys] + $reach}]

  # wires on those layers, binned by micron
  set held [dict create]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $leaving [$net getName]]} {
      continue
    }
    set name [$net getName]
    set iterator [odb::new_dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set found {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] vx vy
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $layers} {
              lappend found [list [$layer getName] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
            }
          }
        } elseif {[[$shape getTechLayer] getName] in $layers} {
          lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach item $found {
          lassign $item layer x1 y1 x2 y2
          if {$x2 < $ax1 || $x1 > $ax2 || $y2 < $ay1 || $y1 > $ay2} {
            continue
          }
          for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
            for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
              dict lappend held "$layer $i $j" [list $x1 $y1 $x2 $y2 $name]
            }
          }
        }
      }
    }
    odb::delete_dbWirePathItr $iterator
  }

  # rows, and the cells other than fill in each
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    dict set rows $ry $row
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[eco_is_fill [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    foreach ry $row_ys {
      if {$ry < [$box yMax] && $ry + $row_height > [$box yMin]} {
        dict lappend occupied $ry [list [$box xMin] [$box xMax] $inst]
      }
    }
  }

  set moved 0
  foreach inst $cells {
    set master [$inst getMaster]
    lassign [$inst getLocation] x0 y0
    set width [$master getWidth]
    set row_index [lsearch -exact $row_ys $y0]
    set best ""
    set best_cost 0
    foreach step {0 -1 1 -2 2 -3 3} {
      set index [expr {$row_index + $step}]
      if {$row_index < 0 || $index < 0 || $index >= [llength $row_ys]} {
        continue
      }
      set ry [lindex $row_ys $index]
      set row [dict get $rows $ry]
      lassign [$row getOrigin] rx
      set site [[$row getSite] getWidth]
      set row_end [expr {$rx + [$row getSiteCount] * $site}]
      set orient [$row getOrient]
      set first [expr {$rx + max(0, ($x0 - 15 * $bin - $rx) / $site) * $site}]
      for {set x $first} {$x + $width <= min($row_end, $x0 + 15 * $bin + $width)} {incr x $site} {
        set cost [expr {abs($x - $x0) + abs($ry - $y0)}]
        if {$best ne "" && $cost >= $best_cost} {
          continue
        }
        set free 1
        if {[dict exists $occupied $ry]} {
          foreach interval [dict get $occupied $ry] {
            lassign $interval ox1 ox2 other
            if {$other ne $inst && $ox1 < $x + $width && $ox2 > $x} {
              set free 0
              break
            }
          }
        }
        if {!$free} {
          continue
        }
        set clear 1
        foreach shape [eco_cell_metal $master $x $ry $orient $layers] {
          lassign $shape layer x1 y1 x2 y2
          set space [dict get $spacing $layer]
          set reach_x [expr {$layer eq "M2" ? $end_spacing : $space}]
          for {set i [expr {($x1 - $reach_x) / $bin}]} {$clear && $i <= ($x2 + $reach_x) / $bin} {incr i} {
            for {set j [expr {($y1 - $space) / $bin}]} {$clear && $j <= ($y2 + $space) / $bin} {incr j} {
              if {![dict exists $held "$layer $i $j"]} {
                continue
              }
              foreach wire [dict get $held "$layer $i $j"] {
                lassign $wire wx1 wy1 wx2 wy2
                set dx [expr {max(0, $wx1 - $x2, $x1 - $wx2)}]
                set dy [expr {max(0, $wy1 - $y2, $y1 - $wy2)}]
                if {$layer ne "M2"} {
                  set near [expr {$dx < $space && $dy < $space}]
                } else {
                  set near [expr {($dy < $space && $dx < $end_spacing)
                    || ($dx > 0 && $dy > 0 && $dx * $dx + $dy * $dy < $corner_spacing * $corner_spacing)}]
                }
                if {$near} {
                  set clear 0
                  break
                }
              }
            }
          }
          if {!$clear} {
            break
          }
        }
        if {$clear} {
          set best [list $x $ry $orient]
          set best_cost $cost
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 923 "ECO: no site within three rows and 15 um of [$inst getName] keeps its metal clear of the wires\
        that stay"
    }
    lassign $best x y orient
    if {$x == $x0 && $y == $y0} {
      continue
    }

    # fill and decap give way at the new site
    foreach other [$block getInsts] {
      if {![eco_is_fill [[$other getMaster] getName]]} {
        continue
      }
      set box [$other getBBox]
      if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $row_height && [$box yMax] > $y} {
        odb::dbInst_destroy $other
      }
    }
    foreach ry [list $y0 $y] {
      set kept {}
      foreach interval [dict get $occupied $ry] {
        if {[lindex $interval 2] ne $inst} {
          lappend kept $interval
        }
      }
      dict set occupied $ry $kept
    }
    dict lappend occupied $y [list $x [expr {$x + $width}] $inst]
    $inst setOrient $orient
    $inst setLocation $x $y
    incr moved
    utl::info FLW 924 [format "ECO: %s moved %.2f um to keep its metal clear of the wires that stay" [$inst getName] \
      [expr {$best_cost / double($bin)}]]
  }
  utl::info FLW 925 "ECO: $moved new cells moved clear of the wires that stay"
}

set ::cells_before [dict create]
foreach inst [$block getInsts] {
  dict set ::cells_before [$inst getName] [[$inst getMaster] getName]
}
set ::nets_before [eco_net_signatures]
source $::env(MUD_FLOW)/eco/route_nets.tcl
set ::wires_before [mud_wire_signatures]

# The router keeps its state from here to the end of the incremental route, so
# it sees every edit below.
source $::env(MUD_FLOW)/backend/pre_global_route.tcl
global_route -start_incremental

# functional patch
proc eco_create_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_create_inst {name master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 901 "ECO: no master $master"
  }
  odb::dbInst_create [ord::get_db_block] $cell $name
}

proc eco_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [$block findNet $net_name]
}

proc eco_destroy_inst {name} {
  odb::dbInst_destroy [[ord::get_db_block] findInst $name]
}

proc eco_destroy_net {name} {
  odb::dbNet_destroy [[ord::get_db_block] findNet $name]
}

source $::env(MUD_ECO_PATCH)

# new loads of input ports
# Sign-off wants a buffer between every switching port and its logic, and
# shift mode leaves scan_en switching, so loads that the patch hangs on an
# input port's net move to the net behind the port's buffer.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set moved {}
  set buffer ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[eco_is_new $inst]} {
      lappend moved $iterm
    } elseif {$buffer eq "" && [string match BUF* [[$inst getMaster] getName]]} {
      set buffer $inst
    }
  }
  if {[llength $moved] == 0} {
    continue
  }
  if {$buffer eq ""} {
    utl::warn FLW 957 "ECO: new loads on port [$bterm getName], which meets no buffer, stay on the port"
    continue
  }
  set behind [[$buffer findITerm Y] getNet]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $behind
  }

  # the port's net lost its wire in the moves, so it is routed again
  dict unset ::nets_before [$net getName]
  utl::info FLW 958 "ECO: [llength $moved] new loads of port [$bterm getName] moved behind [$buffer getName]"
}

set new_cells {}
set new_flops {}
foreach inst [$block getInsts] {
  if {[eco_is_new $inst]} {
    lappend new_cells $inst
    if {[[$inst getMaster] isSequential]} {
      lappend new_flops $inst
    }
  }
}
set removed [expr {[dict size $::cells_before] - [llength [$block getInsts]] + [llength $new_cells]}]
utl::info FLW 902 "ECO: [llength $new_cells] cells added ([llength $new_flops] flip-flops), $removed removed"

# targets of the new cells
# Each new cell goes to the mean of the cells that it connects to, over a few
# rounds so that new cells that feed each other settle together. Clock and
# scan pins are connected later and do not count, nor do nets of over 40 pins.
set targets [dict create]
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $targets [$neighbour getName]]} {
          lassign [dict get $targets [$neighbour getName]] x y
        } elseif {![eco_is_new $neighbour]} {
          lassign [eco_centre $neighbour] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] > 0} {
      dict set targets [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

# room at each target
# Fill and decap cells in the target's row and the rows beside it, half a
# micron either side of the cell, give the legalizer free sites there. The
# gaps are filled again after routing.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[eco_is_fill [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fill_rows [expr {($y - [$core yMin]) / $row_height}] $inst
  }
}
set fill_removed 0
foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $targets $name]} {
    utl::error FLW 903 "ECO: $name connects to no placed cell"
  }
  lassign [dict get $targets $name] x y
  set width [[$inst getMaster] getWidth]
  set x0 [expr {$x - $width / 2 - $dbu / 2}]
  set x1 [expr {$x + $width / 2 + $dbu / 2}]
  set row [expr {($y - [$core yMin]) / $row_height}]
  foreach key [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if {![dict exists $fill_rows $key]} {
      continue
    }
    set kept {}
    foreach fill [dict get $fill_rows $key] {
      set box [$fill getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1} {
        odb::dbInst_destroy $fill
        incr fill_removed
      } else {
        lappend kept $fill
      }
    }
    dict set fill_rows $key $kept
  }
  set x [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y - $row_height / 2, [$core yMax] - $row_height))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
utl::info FLW 904 "ECO: $fill_removed fill and decap cells removed around the targets"

eco_legalize
set worst_move 0.0
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  lassign [eco_centre $inst] cx cy
  set worst_move [expr {max($worst_move, (abs($cx - $x) + abs($cy - $y)) / double($dbu))}]
}
utl::info FLW 905 [format "ECO: new cells legalized, the farthest %.1f um from its target" $worst_move]

# clock of each new flip-flop
# A flop takes the clock of the register that it works with in the patched
# RTL (MUD_ECO_CLOCK_OF, NEW=PARTNER, % for an index and * for any text),
# behind the same clock gates, from the nearest leaf buffer that drives
# registers there. Gate copies of the tree count as their original.
# a register's name without escapes or the synthesis suffix ($_DFFE_PP_)
proc eco_plain {name} {
  return [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {}]
}

proc eco_gate_path {net} {
  set gates {}
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gates]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [regsub {_copy[0-9]+$} [eco_plain [$inst getName]] {}]
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return [list "" $gates]
}

proc eco_partners {flop} {
  set name [eco_plain [$flop getName]]
  foreach rule $::env(MUD_ECO_CLOCK_OF) {
    lassign [split $rule =] pattern partner
    set expression "^[string map {% ([0-9]+) * .*} [regsub -all {[][$().]} $pattern {\\&}]]$"
    if {![regexp $expression $name -> index]} {
      continue
    }
    set glob [string map [list % $index \[ {\[} \] {\]}] $partner]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {$inst ne $flop && [[$inst getMaster] isSequential] && [string match $glob [eco_plain [$inst getName]]]} {
        lappend found $inst
      }
    }
    return $found
  }
  return {}
}

set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && ![$master isBlock]
        && ![string match ICG* [$master getName]] && ![eco_is_new $inst]} {
      dict set leaves [$net getName] [eco_gate_path $net]
      break
    }
  }
}

foreach flop $new_flops {
  set partners [eco_partners $flop]
  if {[llength $partners] == 0} {
    utl::error FLW 906 "ECO: [$flop getName] has no partner register in MUD_ECO_CLOCK_OF"
  }
  set domains [lsort -unique [lmap partner $partners {eco_gate_path [[$partner findITerm CLK] getNet]}]]
  if {[llength $domains] != 1} {
    utl::error FLW 907 "ECO: the partners of [$flop getName] sit behind different clock gates: $domains"
  }
  set domain [lindex $domains 0]
  lassign [eco_centre $flop] fx fy
  set best ""
  set best_distance 0
  dict for {leaf path} $leaves {
    if {$path ne $domain} {
      continue
    }
    lassign [eco_centre [[[$block findNet $leaf] getFirstOutput] getInst]] bx by
    set distance [expr {abs($bx - $fx) + abs($by - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 908 "ECO: no leaf net behind the clock of [$flop getName]"
  }
  [$flop findITerm CLK] connect [$block findNet $best]
  utl::info FLW 909 [format "ECO: %s clocked from %s, %.1f um from its leaf buffer, like %s" [$flop getName] $best \
    [expr {$best_distance / double($dbu)}] [[lindex $partners 0] getName]]
}

# scan chain of each new flip-flop
# A flop joins the chain of its clock domain that passes nearest, ahead of
# the chain element (flop or output buffer) where that adds the least wire.
# SDFHx1 has QN only, so the chain gains one inversion, as every link does.
proc eco_scan_domain {inst} {
  lassign [eco_gate_path [[$inst findITerm CLK] getNet]] root
  return "$root [string index [[$inst getMaster] getName] 3]"
}

# the chain element that a flop's QN reaches through buffers
proc eco_chain_next {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        return $iterm
      }
      if {[string match scan_out_buffer_* [$inst getName]] && $pin eq "A"} {
        return $iterm
      }
      if {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# the chain element (flop or scan_in port) that feeds a scan input
proc eco_chain_previous {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [lindex [$net getBTerms] 0]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc eco_point {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

foreach flop $new_flops {
  set domain [eco_scan_domain $flop]
  set here [eco_centre $flop]
  set nearest ""
  set nearest_distance 0
  foreach inst [$block getInsts] {
    if {[eco_is_new $inst] || ![string match SDF* [[$inst getMaster] getName]] || [eco_scan_domain $inst] ne $domain} {
      continue
    }
    set distance [eco_distance [eco_centre $inst] $here]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 910 "ECO: no scan chain in the clock domain of [$flop getName]"
  }

  # ahead of the nearest flop, or ahead of the element after it
  set after [eco_chain_next $nearest]
  set before [eco_chain_previous [$nearest findITerm SI]]
  if {$after eq "NULL" || $before eq "NULL"} {
    utl::error FLW 911 "ECO: [$nearest getName] is on no complete scan chain"
  }
  set nearest_point [eco_centre $nearest]
  set after_point [eco_point $after]
  set before_point [eco_point $before]
  set cost_after [expr {[eco_distance $nearest_point $here] + [eco_distance $here $after_point] \
    - [eco_distance $nearest_point $after_point]}]
  set cost_before [expr {[eco_distance $before_point $here] + [eco_distance $here $nearest_point] \
    - [eco_distance $before_point $nearest_point]}]
  set target [expr {$cost_after <= $cost_before ? $after : [$nearest findITerm SI]}]
  set chain_net [$target getNet]
  [$flop findITerm SI] connect $chain_net
  $target disconnect
  $target connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  utl::info FLW 912 "ECO: [$flop getName] joins the scan chain ahead of [[$target getInst] getName], next to [$nearest getName]"
}

global_connect
set changed [eco_unroute]
utl::info FLW 913 "ECO: [llength $changed] nets to route"
global_route -end_incremental
estimate_parasitics -global_routing
lassign [eco_slack "at global route"] setup hold

# Repair, where the new paths need it, changes only new cells and nets: the
# base's cells are held with dont-touch while it runs, and so is every base
# net that is unchanged or reaches an input of a base cell. This version of
# repair_timing checks neither when it swaps pins or moves loads: holding
# every base net stopped it on a pin swap of a new cell (ODB-0372 on
# eco_cell_436/A), and holding only the unchanged ones on a buffer ahead of
# a base register (ODB-0370 on u_llr.quarter_order[0]/D). Setup aims 15 ps
# above the flow's margin. The head's ECO read 8 to 24 ps worse once routed
# and extracted, which the repair after the route mends.
set setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 15}]
if {$setup < $setup_margin || $hold < $::env(HOLD_SLACK_MARGIN)} {
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {![eco_is_new $inst]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set free [dict create]
  foreach name $changed {
    dict set free $name 1
  }
  foreach net [$block getNets] {
    if {![dict exists $::nets_before [$net getName]]} {
      continue
    }
    set hold_net [expr {![dict exists $free [$net getName]]}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![eco_is_new [$iterm getInst]]} {
        set hold_net 1
      }
    }
    if {$hold_net} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  # Past the flow's margin, setup repair of the head went on to rebuffer a
  # held register's output and stopped there, its moves so far kept
  # (RSZ-0074 on bc_data[13]/QN, whose global-route tree reached one of its
  # three pins). That stop is taken, and the slack below decides.
  if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap} message]} {
    if {$message ne "RSZ-0074"} {
      error $message
    }
    utl::warn FLW 921 "ECO: setup repair stopped on RSZ-0074, its repairs so far kept"
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  foreach object $held {
    $object setDoNotTouch 0
  }
  eco_legalize
  global_connect
  set changed [eco_unroute]
  utl::info FLW 917 "ECO: [llength $changed] nets to route after repair"
  global_route -end_incremental
  estimate_parasitics -global_routing
  lassign [eco_slack "after repair at global route"] setup hold
  if {$setup < $::env(SETUP_SLACK_MARGIN) || $hold < 0} {
    utl::error FLW 922 [format "ECO: paths through new cells at setup %.1f ps and hold %.1f ps after repair" $setup $hold]
  }
}

orfs_write_db $::env(RESULTS_DIR)/eco_placed.odb

# Only the changed nets, and the few held nets that mud_route_nets names in
# the log, are routed, and every other net keeps the base's wires. A
# detailed route of the whole tile took 2 h 30 min on eight threads and
# stopped twice on a pin (DRT-1231) of a net that the ECO had not touched.
# mud_route_nets stops the flow if the nets cannot be routed clean, and it
# never falls back to a full route.
set new_cells {}
foreach inst [$block getInsts] {
  if {[eco_is_new $inst] && ![eco_is_fill [[$inst getMaster] getName]]} {
    lappend new_cells [$inst getName]
  }
}
set routed [mud_route_nets $changed $::env(RESULTS_DIR)/eco_route $new_cells $base/6_final.odb]

set skip [dict create]
foreach name $routed {
  dict set skip $name 1
}
set removed 0
dict for {name signature} $::wires_before {
  if {[$block findNet $name] eq "NULL"} {
    dict set skip $name 1
    incr removed
  }
}
set moved [mud_wires_changed $::wires_before [mud_wire_signatures] $skip]
if {[llength $moved] > 0} {
  utl::error FLW 919 "ECO: [llength $moved] nets that the ECO did not route differ from the base's wires:\
    [lrange $moved 0 9]"
}
utl::info FLW 920 "ECO: [llength $routed] nets routed, $removed nets of removed cells gone, every other net with the\
  base's wires"

if {![design_is_routed]} {
  utl::error FLW 914 "ECO: unrouted nets after the detailed route"
}

# fill the gaps again
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc

# An extraction in this session drops the router's patches, so the database
# is written first and extracted in a session of its own.
set ::eco_extract_script [file join $::env(MUD_FLOW) eco extract.tcl]
proc eco_extract {stem} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  set ::env(MUD_EXTRACT_DB) $::env(RESULTS_DIR)/5_route.odb
  set ::env(MUD_EXTRACT_SPEF) $::env(RESULTS_DIR)/$stem.spef
  file delete -force $::env(MUD_EXTRACT_SPEF)
  set log $::env(LOG_DIR)/5_eco_$stem.log
  if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $::eco_extract_script \
      > $log 2>@1}] || ![file exists $::env(MUD_EXTRACT_SPEF)]} {
    utl::error FLW 926 "ECO: the extraction of $::env(MUD_EXTRACT_DB) stopped, see $log"
  }
  read_spef $::env(MUD_EXTRACT_SPEF)
}

eco_extract eco_route
lassign [eco_slack "routed and extracted"] setup hold

# repair on the extracted layout
# At global route the head's clip path read 24 ps better than once routed:
# the estimate took the unchanged net of final_order[0]/QN at its pins alone
# (2.0 against 6.1 fF extracted) and the clock tree 53 ps early, and the
# tile's new paths read 129 ps better. No margin at global route covers
# that, so paths through new cells that miss the margin here are repaired on
# the extracted parasitics. The repair only swaps new cells on the worst
# path to a faster threshold voltage, one at a time and only where neither
# that path nor the design's worst slack gets worse. The kit's flavours of a
# cell share every pin and obstruction and differ in their implant layers
# alone, so the routed wires stay valid and nothing is routed again.
# repair_timing was tried here and left out: it estimates the swapped cells'
# nets again instead of keeping their extracted values, and on the head it
# ended 0.3 ps better with five endpoints below the margin.
proc eco_faster_flavours {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return {}
  }
  set names [lmap other [dict get {R {L SL} L SL SL {}} $flavour] {string cat $stem $other}]
  return [lmap name $names {expr {[llength [get_lib_cells -quiet */$name]] ? $name : [continue]}}]
}

# worst setup slack through the pins and of the design, in ps
proc eco_setup_now {pins} {
  set paths [find_timing_paths -path_delay max -through $pins -sort_by_slack -group_path_count 1]
  set through [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
  return [list $through [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

if {$setup < $::env(SETUP_SLACK_MARGIN)} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[eco_is_new $inst] && ![eco_is_fill [[$inst getMaster] getName]]} {
      lappend pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]]]
    }
  }
  set wires_routed [mud_wire_signatures]
  set swapped {}
  while {1} {
    lassign [eco_setup_now $pins] through design
    if {$through >= $::env(SETUP_SLACK_MARGIN)} {
      break
    }
    set path [lindex [find_timing_paths -path_delay max -through $pins -sort_by_slack -group_path_count 1] 0]
    set best ""
    set best_score [expr {min($through, $design)}]
    set best_through $through

    # Each swap times the design again, which leaves the path's points
    # behind, so the cells are listed first.
    set candidates {}
    foreach point [get_property $path points] {
      set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [eco_is_new $inst] && $name ni $candidates} {
        lappend candidates $name
      }
    }
    foreach name $candidates {
      set original [[[$block findInst $name] getMaster] getName]
      foreach flavour [eco_faster_flavours $original] {
        replace_cell $name $flavour
        lassign [eco_setup_now $pins] try_through try_design
        set score [expr {min($try_through, $try_design)}]
        if {$score > $best_score + 0.05 || ($score >= $best_score && $try_through > $best_through + 0.05)} {
          set best [list $name $original $flavour]
          set best_score $score
          set best_through $try_through
        }
        replace_cell $name $original
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best name original flavour
    replace_cell $name $flavour
    lappend swapped "$name $original -> $flavour"
  }

  set moved [mud_wires_changed $wires_routed [mud_wire_signatures] {}]
  if {[llength $moved] > 0} {
    utl::error FLW 928 "ECO: repair after route changed the wires of [llength $moved] nets: [lrange $moved 0 9]"
  }
  utl::info FLW 929 "ECO: repair after route swapped [llength $swapped] new cells: [join $swapped {, }]"
  if {[llength $swapped] > 0} {
    eco_extract eco_route_repaired
    lassign [eco_slack "repaired after route and extracted"] setup hold
  }
}
if {$setup < 0 || $hold < 0} {
  utl::error FLW 918 [format "ECO: paths through new cells at setup %.1f ps and hold %.1f ps once routed" $setup $hold]
}

# cells added and removed, fill and decap aside
set added 0
foreach inst [$block getInsts] {
  if {[eco_is_new $inst] && ![eco_is_fill [[$inst getMaster] getName]]} {
    incr added
  }
}
set gone 0
dict for {name master} $::cells_before {
  if {[$block findInst $name] eq "NULL" && ![eco_is_fill $master]} {
    incr gone
  }
}
utl::info FLW 915 "ECO: $added cells added and $gone removed, fill and decap aside"
