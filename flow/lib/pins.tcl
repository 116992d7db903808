# ports whose names match any of the glob patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# share an edge between port groups, in order and in proportion to their size;
# side is left, right (spans run from the top) or top, bottom (from the left)
proc pins_along_edge {side groups {from 0.0} {to 1.0}} {
  lassign [die_box] die_x die_y die_right die_top
  if {$side == "left" || $side == "right"} {
    set start [expr {$die_top - $from * ($die_top - $die_y)}]
    set length [expr {($to - $from) * ($die_top - $die_y)}]
    set step -1
  } else {
    set start [expr {$die_x + $from * ($die_right - $die_x)}]
    set length [expr {($to - $from) * ($die_right - $die_x)}]
    set step 1
  }

  set total 0
  set members {}
  foreach group $groups {
    set names [ports_matching $group]
    if {$names == {}} {
      utl::error FLW 911 "no port matches $group"
    }
    lappend members $names
    incr total [llength $names]
  }

  set position $start
  foreach names $members {
    set span [expr {$length * [llength $names] / $total}]
    set next [expr {$position + $step * $span}]
    set low [expr {min($position, $next)}]
    set high [expr {max($position, $next)}]
    set_io_pin_constraint -pin_names $names -region $side:[format %.3f $low]-[format %.3f $high]
    utl::info FLW 912 [format "%d ports on %s %.1f-%.1f: %s" [llength $names] $side $low $high \
      [lindex $names 0]]
    set position $next
  }
}
