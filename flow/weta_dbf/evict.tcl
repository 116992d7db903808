source $::env(FLOW_LIB)/floorplan.tcl

# cells that the placer or the repair left over an engine move just past the
# nearest edge of that engine that is not on the core boundary: into a
# channel, the west column or the south band
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [dbu 1.0]
set engines [insts_of_master dbf_engine]

set evicted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach engine $engines {
    set outline [$engine getBBox]
    if {$x <= [$outline xMin] || $x >= [$outline xMax] || $y <= [$outline yMin] || $y >= [$outline yMax]} {
      continue
    }
    set moves {}
    if {[$outline xMin] > [$core xMin]} {
      lappend moves [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $margin - [$box getDX]}] [$box yMin]]
    }
    if {[$outline xMax] < [$core xMax]} {
      lappend moves [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $margin}] [$box yMin]]
    }
    if {[$outline yMin] > [$core yMin]} {
      lappend moves [list [expr {$y - [$outline yMin]}] [$box xMin] [expr {[$outline yMin] - $margin - [$box getDY]}]]
    }
    if {[$outline yMax] < [$core yMax]} {
      lappend moves [list [expr {[$outline yMax] - $y}] [$box xMin] [expr {[$outline yMax] + $margin}]]
    }
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
    $inst setLocation $new_x $new_y
    incr evicted
    break
  }
}
utl::info FLW 932 "$evicted cells moved off the engines"
