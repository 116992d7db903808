source $::env(FLOW_LIB)/floorplan.tcl

# Cells that the placer or the repair left over an engine move off it.
# Buffers and inverters go sideways into the channel between the engine
# columns, where the engines' pins are, so that every route's buffers stand on
# the same side; moved to whichever engine edge was nearest, they zigzagged
# between the west column and the channel, and global routing overflowed over
# the south engines (runs/top_cts_4.rst). Other cells, in that channel too,
# go just west of the engine block or just south of it, whichever is nearer:
# flops left there put the column's clock regions across the engines.
set block [ord::get_db_block]
set margin [dbu 1.0]
set engines [insts_of_master dbf_engine]
set west [lindex [lsort -integer [lmap inst $engines {[$inst getBBox] xMin}]] 0]
set south [lindex [lsort -integer [lmap inst $engines {[$inst getBBox] yMin}]] 0]
set north [lindex [lsort -integer [lmap inst $engines {[$inst getBBox] yMax}]] end]
set east [lindex [lsort -integer [lmap inst $engines {[$inst getBBox] xMax}]] end]
set channel_west [lindex [lsort -integer [lmap inst $engines {[$inst getBBox] xMax}]] 0]
set channel_east [lindex [lsort -integer [lmap inst $engines {[$inst getBBox] xMin}]] end]

set to_channel 0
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
  set buffer [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
  if {$x > $channel_west && $x < $channel_east && $buffer} {
    continue
  }
  if {$buffer} {
    if {$x <= $channel_west} {
      $inst setLocation [expr {$channel_west + $margin}] [$box yMin]
    } else {
      $inst setLocation [expr {$channel_east - $margin - [$box getDX]}] [$box yMin]
    }
    incr to_channel
  } elseif {$x - $west <= $y - $south} {
    $inst setLocation [expr {$west - $margin - [$box getDX]}] [$box yMin]
    incr evicted
  } else {
    $inst setLocation [$box xMin] [expr {$south - $margin - [$box getDY]}]
    incr evicted
  }
}
utl::info FLW 932 "$to_channel buffers moved into the engine channel, $evicted other cells west or south of the engines"
