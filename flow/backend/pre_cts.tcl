source $::env(MUD_FLOW)/backend/split_sinks.tcl

# clock wires on M5
# The platform estimates clock wires at 51 ohm/um, close to M2. The trunks are
# routed on M5 at 19 ohm/um, and the stock value builds a deeper tree.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# clock gates copied out to their sinks
# An estimate entry's 24 flip-flops lie bit by bit beside the read selects,
# spread over about 35 x 40 um, while the placer puts all 64 gates at their
# common centre. Their gated trees then all start from one 8 um spot and
# overflowed the routing there. Each gate is copied once for every group of
# nearby sinks and placed at the group's centre, so no gated net is wide.
set limit [expr {$::env(MUD_CLOCK_GATE_SPAN) * 1000}]
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set groups [mud_split_sinks [mud_net_sinks $net] $limit]
  $inst setLocation {*}[mud_centre [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block $master [$inst getName]_copy$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set gated [odb::dbNet_create $block [$net getName]_copy$index]
    $gated setSigType [$net getSigType]
    [$copy findITerm GCLK] connect $gated
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $gated
    }
    $copy setLocation {*}[mud_centre $group]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "clock gate copies added: $copies"
global_connect
detailed_placement

# SRAM clock pins off the tree
# The tree builder puts macro clock pins on a tree of their own, which reaches
# them well ahead of the flops. They are taken off the clock net here and hung
# on the nearest leaf net once the tree is built.
set clock_net [[$block findBTerm clk] getNet]
set ::mud_sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::mud_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off [$clock_net getName]: [llength $::mud_sram_clock_pins]"
