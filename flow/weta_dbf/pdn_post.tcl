source $::env(FLOW_LIB)/floorplan.tcl

# The core grid's M6 straps run the whole width of the core, over the engines
# too, where they fall between the engines' own M6 straps (1.5 to 2.1 um
# apart, and in the opposite order of nets in the mirrored engines). Over an
# engine they join nothing: the engine takes its supply from its own M6
# straps through the engine grid's M6-M7 vias. They did take one horizontal
# track in six over the engines, where M6 is the only horizontal layer that
# the top has, and the global route's overflow gathered there
# (runs/top_cts_6.rst, runs/top_route_7.rst). Each core M6 strap is cut at
# the engines' outlines, and its M6-M7 vias over an engine go with it.

set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set engines [insts_of_master dbf_engine]
require_count $engines 4 "engines"

# the horizontal spans that the engines cover at height y0..y1, west to east
proc engine_spans {engines y0 y1} {
  set spans {}
  foreach inst $engines {
    set box [$inst getBBox]
    if {$y0 >= [$box yMin] && $y1 <= [$box yMax]} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -integer -index 0 $spans]
}

proc inside_engine {engines x0 y0 x1 y1} {
  foreach inst $engines {
    set box [$inst getBBox]
    if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set cut_straps 0
set kept_pieces 0
set cut_vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    # the straps first: each piece outside the engines is drawn again
    set cut_ranges {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$x1 - $x0 <= $y1 - $y0} {
        continue
      }
      set spans [engine_spans $engines $y0 $y1]
      set crossing {}
      foreach span $spans {
        lassign $span ex0 ex1
        if {$ex1 > $x0 && $ex0 < $x1} {
          lappend crossing $span
        }
      }
      if {$crossing eq {}} {
        continue
      }
      set type [$box getWireShapeType]
      set pieces {}
      set from $x0
      foreach span $crossing {
        lassign $span ex0 ex1
        if {$ex0 > $from} {
          lappend pieces [list $from $ex0]
        }
        set from [expr {max($from, $ex1)}]
      }
      if {$from < $x1} {
        lappend pieces [list $from $x1]
      }
      odb::dbSBox_destroy $box
      incr cut_straps
      foreach piece $pieces {
        lassign $piece p0 p1
        odb::dbSBox_create $swire $m6 $p0 $y0 $p1 $y1 $type
        incr kept_pieces
      }
      lappend cut_ranges [list $y0 $y1]
    }
    # then the M6-M7 vias that stood on the cut parts
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$box getBlockVia]
      }
      if {[$via getBottomLayer] ne $m6} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {![inside_engine $engines $x0 $y0 $x1 $y1]} {
        continue
      }
      set yc [expr {($y0 + $y1) / 2}]
      foreach range $cut_ranges {
        lassign $range r0 r1
        if {$yc >= $r0 && $yc <= $r1} {
          odb::dbSBox_destroy $box
          incr cut_vias
          break
        }
      }
    }
  }
}
if {$cut_straps == 0} {
  utl::error FLW 994 "no core M6 strap crosses an engine; the grid is not the one this step expects"
}
utl::info FLW 995 "$cut_straps core M6 straps cut at the engines ($kept_pieces pieces kept), $cut_vias M6-M7 vias over the engines removed"
