source $::env(FLOW_LIB)/floorplan.tcl

# cells over an engine or in the channels between them move just west of the
# engine block or just south of it, whichever is nearer
set block [ord::get_db_block]
set margin [dbu 1.0]
set engines [insts_of_master dbf_engine]
set west [lindex [lsort -integer [lmap inst $engines {[$inst getBBox] xMin}]] 0]
set south [lindex [lsort -integer [lmap inst $engines {[$inst getBBox] yMin}]] 0]
set north [lindex [lsort -integer [lmap inst $engines {[$inst getBBox] yMax}]] end]
set east [lindex [lsort -integer [lmap inst $engines {[$inst getBBox] xMax}]] end]

set evicted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= $west || $x >= $east || $y <= $south || $y >= $north} {
    continue
  }
  if {$x - $west <= $y - $south} {
    $inst setLocation [expr {$west - $margin - [$box getDX]}] [$box yMin]
  } else {
    $inst setLocation [$box xMin] [expr {$south - $margin - [$box getDY]}]
  }
  incr evicted
}
utl::info FLW 932 "$evicted cells moved off the engine block"
