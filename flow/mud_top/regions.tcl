# the LLR stage (both entries, the pointers and the read select) is kept at
# the east edge beside its pins, so that the long wire from the head ends at
# the stage's inputs and the ports see a short path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region_depth 24.0
set region_margin 5.0

set ymin {}
set ymax {}
foreach bterm [$block getBTerms] {
  if {![string match llr_* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  lappend ymin [$box yMin]
  lappend ymax [$box yMax]
}

# box on whole rows and sites, or the legalizer leaves edge cells outside it
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set x1 [$core xMax]
set x0 [expr {$x1 - int($region_depth * $dbu / $site_width) * $site_width}]
set low [expr {[tcl::mathfunc::min {*}$ymin] - $region_margin * $dbu - [$core yMin]}]
set high [expr {[tcl::mathfunc::max {*}$ymax] + $region_margin * $dbu - [$core yMin]}]
set y0 [expr {[$core yMin] + int(floor($low / $row_height)) * $row_height}]
set y1 [expr {[$core yMin] + int(ceil($high / $row_height)) * $row_height}]

set region [odb::dbRegion_create $block llr_output]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region llr_output]
set members 0
foreach inst [$block getInsts] {
  if {[string match {u_llr/*} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  utl::error FLW 921 "no u_llr cell to place at the east edge"
}
utl::info FLW 922 [format "llr_output: %d cells in %.3f %.3f %.3f %.3f um" $members \
  [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]

# centre crossing kept free of cells
# The four tiles' ring, broadcast and command pins meet where the centre
# channel crosses the column channel, and the sequencer's cells packed there
# left global routing with overflow on M4 and M6. A soft blockage over the
# crossing and the first MUD_CROSSING_EAST um of the centre channel east of it
# keeps the placer's cells out, while buffers may still be legalized into it.
# Over the whole channel to the head, with timing-driven placement, it made
# global placement diverge (GPL-0307).
set crossing_east $::env(MUD_CROSSING_EAST)
set partitions {}
foreach name {u_tile0 u_tile1 u_tile3} {
  dict set partitions $name [[$block findInst $name] getBBox]
}
set channel_x0 [[dict get $partitions u_tile0] xMax]
set channel_x1 [expr {[[dict get $partitions u_tile3] xMin] + int($crossing_east * $dbu)}]
set channel_y0 [[dict get $partitions u_tile1] yMax]
set channel_y1 [[dict get $partitions u_tile0] yMin]
set blockage [odb::dbBlockage_create $block $channel_x0 $channel_y0 $channel_x1 $channel_y1]
$blockage setSoft
utl::info FLW 923 [format "crossing blockage %.3f %.3f %.3f %.3f um" \
  [ord::dbu_to_microns $channel_x0] [ord::dbu_to_microns $channel_y0] \
  [ord::dbu_to_microns $channel_x1] [ord::dbu_to_microns $channel_y1]]
