# core reset copies beside the partitions' rst_n pins
# Global placement puts each copy halfway between the synchronizer and its
# partition, which leaves the long wire inside the cycle that the copy was
# added to shorten. Each copy, and an inverter between it and the pin, is
# moved to just outside the pin and legalized with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm rst_n]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 931 "no reset net on [$inst getName]/rst_n"
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst_box [$inst getBBox]
  set offset [expr {3 * $dbu}]
  set edges [list \
    [list [expr {$x - [$inst_box xMin]}] [expr {[$inst_box xMin] - $offset}] $y] \
    [list [expr {[$inst_box xMax] - $x}] [expr {[$inst_box xMax] + $offset}] $y] \
    [list [expr {$y - [$inst_box yMin]}] $x [expr {[$inst_box yMin] - $offset}]] \
    [list [expr {[$inst_box yMax] - $y}] $x [expr {[$inst_box yMax] + $offset}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance spot_x spot_y

  set net [$pin getNet]
  set reached 0
  for {set level 0} {$level < 3} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    $cell setLocation $spot_x $spot_y
    $cell setPlacementStatus PLACED
    incr moved
    if {[[$cell getMaster] isSequential]} {
      set reached 1
      break
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {!$reached} {
    utl::error FLW 932 "no reset register found behind [$inst getName]/rst_n"
  }
}
utl::info FLW 933 "reset copies: $moved cells moved beside the partitions' rst_n pins"
