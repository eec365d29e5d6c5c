# clock wires on M5
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# partition clock pins off the tree
# The tree builder would hang the partitions on a macro tree of their own,
# balanced only roughly against the registers. Their pins get their own
# branches of the trunk once the register trees are built.
set ::mud_partition_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::mud_partition_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 841 "partition clock pins taken off [$clock_net getName]: [llength $::mud_partition_clock_pins]"

# register regions
# The top's registers lie in a ring of strips and channels around the
# partitions, where one H-tree spread its arrivals over 230 ps. The registers
# are split into square regions instead, each with a tap buffer that the tree
# builder grows a local tree from, and the taps are fed and evened out by a
# trunk of repeaters after the trees are built.
set region_size [expr {int($::env(MUD_CLOCK_REGION) * $dbu)}]
set regions [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  dict lappend regions "[expr {$x / $region_size}] [expr {$y / $region_size}]" [list $iterm $x $y]
}

set tap_master [$db findMaster $::env(MUD_TAP_BUFFER)]
set ::mud_clock_taps {}
set tap_nets {}
set index 0
foreach key [lsort -dictionary [dict keys $regions]] {
  set sinks [dict get $regions $key]
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]

  # the tap sits at the register nearest the centroid, which is a legal spot
  # even where a region wraps around a partition corner
  set nearest [lindex $sinks 0]
  foreach sink $sinks {
    if {abs([lindex $sink 1] - $centre_x) + abs([lindex $sink 2] - $centre_y)
        < abs([lindex $nearest 1] - $centre_x) + abs([lindex $nearest 2] - $centre_y)} {
      set nearest $sink
    }
  }

  set tap [odb::dbInst_create $block $tap_master clkbuf_tap_$index]
  set net [odb::dbNet_create $block clknet_tap_$index]
  $net setSigType CLOCK
  [$tap findITerm A] connect $clock_net
  [$tap findITerm Y] connect $net
  set registers {}
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
    lappend registers [[$iterm getInst] getName]
  }
  $tap setLocation [lindex $nearest 1] [lindex $nearest 2]
  $tap setPlacementStatus PLACED
  lappend ::mud_clock_taps [list clkbuf_tap_$index $registers]
  lappend tap_nets clknet_tap_$index
  incr index
}
utl::info FLW 842 "clk registers in [llength $::mud_clock_taps] regions of $::env(MUD_CLOCK_REGION) um"

# local trees under the taps, and the register port's own tree
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [concat $tap_nets [[[$block findBTerm reg_clk] getNet] getName]]]
