proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
}

# instances of a master, sorted by name
proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

proc require_count {insts count what} {
  if {[llength $insts] != $count} {
    utl::error FLW 901 "expected $count $what, found [llength $insts]"
  }
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

# macros that share an address net form one logical memory
proc pair_by_net {wides narrows pin} {
  set pairs {}
  foreach wide $wides {
    set net [net_of $wide $pin]
    set partner ""
    foreach narrow $narrows {
      if {$net != "" && [net_of $narrow $pin] == $net} {
        set partner $narrow
      }
    }
    if {$partner == ""} {
      utl::error FLW 902 "[$wide getName]: no macro shares its $pin net"
    }
    lappend pairs [list $wide $partner]
  }
  return $pairs
}

# lower-left corner at x y on the core's site grid; place_macro then moves it by
# less than a track so that its pins sit on the routing tracks
proc place_box {inst x y orient} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set site [$row getSite]
  set step_x [um [$site getWidth]]
  set step_y [um [$site getHeight]]
  lassign [core_box] core_x core_y
  set x [expr {$core_x + round(($x - $core_x) / $step_x) * $step_x}]
  set y [expr {$core_y + floor(($y - $core_y) / $step_y + 1e-6) * $step_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  keep_inside_core $inst
}

# the track snap may push a macro flush with the core edge just past it: pull it
# back by whole tracks
proc keep_inside_core {inst {track 0.048}} {
  lassign [core_box] core_x core_y core_right core_top
  set box [$inst getBBox]
  set shift_x 0.0
  set shift_y 0.0
  if {[um [$box xMax]] > $core_right} {
    set shift_x [expr {-ceil(([um [$box xMax]] - $core_right) / $track - 1e-6) * $track}]
  }
  if {[um [$box yMax]] > $core_top} {
    set shift_y [expr {-ceil(([um [$box yMax]] - $core_top) / $track - 1e-6) * $track}]
  }
  if {[um [$box xMin]] < $core_x} {
    set shift_x [expr {ceil(($core_x - [um [$box xMin]]) / $track - 1e-6) * $track}]
  }
  if {[um [$box yMin]] < $core_y} {
    set shift_y [expr {ceil(($core_y - [um [$box yMin]]) / $track - 1e-6) * $track}]
  }
  if {$shift_x != 0.0 || $shift_y != 0.0} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [dbu $shift_x]}] [expr {$y + [dbu $shift_y]}]
    $inst setPlacementStatus $status
    utl::info FLW 906 [format "%s moved %.3f %.3f into the core" [$inst getName] $shift_x $shift_y]
  }
}

# the placer ignores rows: keep cells out of gaps between macros that are too
# narrow to hold rows, so that legalization need not move them far
proc block_channels {min_width} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach left $macros {
    foreach right $macros {
      set a [$left getBBox]
      set b [$right getBBox]
      set gap [expr {[um [$b xMin]] - [um [$a xMax]]}]
      set low [expr {max([um [$a yMin]], [um [$b yMin]])}]
      set high [expr {min([um [$a yMax]], [um [$b yMax]])}]
      if {$gap > 0 && $gap < $min_width && $high > $low} {
        create_blockage -region [list [um [$a xMax]] $low [um [$b xMin]] $high]
        utl::info FLW 905 [format "channel %s / %s blocked, %.2f um wide" \
          [$left getName] [$right getName] $gap]
      }
    }
  }
}
