# Fixes on the routed tile, as a patch of the ECO session (flow/eco/eco.tcl)
#
# The session reads the flow's finished tile, sources this file in place of a
# functional patch, places the new cells, routes only the nets whose pins
# change, checks the paths through the new cells once routed and extracted,
# and fills the gaps again. The two fixes are the sign-off misses of the
# flow's routed tile (runs/link_mends_layout.rst):
#
# 1. MUD_FIX_PORTS: each listed input port's net drives a buffer and, beside
#    it, other loads (on scan_en, the SE pin of one clock-gate copy), which
#    sign-off's electrical item fails, since a port must meet a buffer
#    before any logic. Those loads move to the net behind the port's first
#    buffer.
# 2. MUD_FIX_HOLD_PINS: each listed input pin gets one MUD_FIX_HOLD_CELL
#    ahead of it. Where the pin is driven by a buffer that drives only this
#    pin, the new cell goes ahead of that buffer's input instead, so that it
#    stands among the logic and not beside a macro's edge.
# Names are given without escapes; the block's own names are matched with
# their escapes removed.

set fix_block [ord::get_db_block]

proc fix_plain {name} {
  return [string map {\\ {}} $name]
}

proc fix_find_inst {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[fix_plain [$inst getName]] eq $name} {
      return $inst
    }
  }
  utl::error FLW 960 "route fix: no instance $name"
}

# 1. loads beside an input port's buffer
foreach port $::env(MUD_FIX_PORTS) {
  set bterm [$fix_block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    utl::error FLW 961 "route fix: $port is no input port"
  }
  set net [$bterm getNet]
  set buffer ""
  set others {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {$buffer eq "" && [string match BUF* $master] && [$iterm isInputSignal]} {
      set buffer [$iterm getInst]
    } else {
      lappend others $iterm
    }
  }
  if {$buffer eq ""} {
    utl::error FLW 962 "route fix: port $port meets no buffer"
  }
  set behind [[$buffer findITerm Y] getNet]
  foreach iterm $others {
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $behind
    utl::info FLW 963 "route fix: $label moves from port $port to [$behind getName], behind [$buffer getName]"
  }
  if {[llength $others] == 0} {
    utl::warn FLW 964 "route fix: port $port meets only its buffer already"
  }
}

# 2. a hold cell ahead of each listed pin
set fix_index 0
foreach pin_name $::env(MUD_FIX_HOLD_PINS) {
  set slash [string last / $pin_name]
  set inst [fix_find_inst [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 965 "route fix: no connected pin $pin_name"
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && [llength [$net getITerms]] == 2} {
    set iterm [[$driver getInst] findITerm A]
    set net [$iterm getNet]
  }
  set cell eco_fix_hold_$fix_index
  set cell_net eco_fix_hold_net_$fix_index
  eco_create_inst $cell $::env(MUD_FIX_HOLD_CELL)
  eco_create_net $cell_net
  set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  $iterm disconnect
  eco_connect $cell A [$net getName]
  $iterm connect [$fix_block findNet $cell_net]
  eco_connect $cell Y $cell_net
  utl::info FLW 966 "route fix: $cell ($::env(MUD_FIX_HOLD_CELL)) ahead of $label, for $pin_name"
  incr fix_index
}
