source $::env(FLOW_LIB)/floorplan.tcl

# the global placer can leave a late repair buffer over a large macro, further
# from any row than legalization searches; move such cells just past the nearest
# edge of the macro first
set block [ord::get_db_block]
set margin [dbu 3.0]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set evicted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
      set moves [list \
        [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $margin - [$box getDX]}] [$box yMin]] \
        [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $margin}] [$box yMin]] \
        [list [expr {$y - [$macro yMin]}] [$box xMin] [expr {[$macro yMin] - $margin - [$box getDY]}]] \
        [list [expr {[$macro yMax] - $y}] [$box xMin] [expr {[$macro yMax] + $margin}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      incr evicted
      break
    }
  }
}
utl::info FLW 931 "$evicted cells moved off macros"
