# Window output stages
#
# A stage of the dispatch's window outputs has wires to an engine's pins on
# one side and to the output select on the other, and the global placer,
# which sees the same wire length anywhere between the two, spread the north
# engines' launch registers and queues along the whole west column
# (runs/top_cts_12.rst). Each send stage moves to the nearest free ground
# beside its engine's window output pins, and each queue to the output-order
# registers that pop it. A group keeps its own arrangement, shrunk into a
# square sized for half density, and the squares already given are kept clear
# for the groups that follow.
set block [ord::get_db_block]
set engines [insts_of_master dbf_engine]
require_count $engines 4 "engines"
set engine_west [um [tcl::mathfunc::min {*}[lmap inst $engines {[$inst getBBox] xMin}]]]
set engine_south [um [tcl::mathfunc::min {*}[lmap inst $engines {[$inst getBBox] yMin}]]]
lassign [core_box] ::core_west ::core_south ::core_east ::core_north
set halo 2.0

set ::obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::obstacles [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
      [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
  }
}
lappend ::obstacles [list [expr {$engine_west - $halo}] [expr {$engine_south - $halo}] $::core_east $::core_north]

# cells of each group, by the instance path their names begin with
set ::plain_names {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend ::plain_names [list [string map {\\ ""} [$inst getName]] $inst]
  }
}

proc group_cells {prefix} {
  global plain_names
  set cells {}
  foreach entry $plain_names {
    if {[string first $prefix [lindex $entry 0]] == 0} {
      lappend cells [lindex $entry 1]
    }
  }
  return $cells
}

proc centre_of {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [um [$box xMin]] + [um [$box xMax]]}]
    set sum_y [expr {$sum_y + [um [$box yMin]] + [um [$box yMax]]}]
  }
  set count [llength $insts]
  return [list [expr {$sum_x / (2 * $count)}] [expr {$sum_y / (2 * $count)}]]
}

proc pin_centre {engine prefix} {
  set xs {}
  set ys {}
  foreach iterm [$engine getITerms] {
    if {[string match "${prefix}*" [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs [um $x]
      lappend ys [um $y]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# the free square of half side r nearest to a point, on a 2 um grid
proc free_square {x y r} {
  global obstacles core_west core_south core_east core_north
  set best ""
  set best_distance 1e9
  for {set cx [expr {$core_west + $r}]} {$cx <= $core_east - $r} {set cx [expr {$cx + 2.0}]} {
    for {set cy [expr {$core_south + $r}]} {$cy <= $core_north - $r} {set cy [expr {$cy + 2.0}]} {
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance >= $best_distance} {
        continue
      }
      set clear 1
      foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$cx + $r > $x0 && $cx - $r < $x1 && $cy + $r > $y0 && $cy - $r < $y1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best [list $cx $cy]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc gather {prefix x y density} {
  global obstacles
  set cells [group_cells $prefix]
  if {[llength $cells] == 0} {
    utl::error FLW 935 "no cells under $prefix"
  }
  set area 0.0
  foreach inst $cells {
    lassign [master_size $inst] width height
    set area [expr {$area + $width * $height}]
  }
  set r [expr {max(4.0, sqrt($area / $density) / 2)}]
  set square [free_square $x $y $r]
  if {$square == ""} {
    utl::error FLW 935 "no free ground for $prefix"
  }
  lassign $square target_x target_y
  lassign [centre_of $cells] centre_x centre_y
  set reach_x 0.0
  set reach_y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set reach_x [expr {max($reach_x, abs([um [$box xMin]] - $centre_x))}]
    set reach_y [expr {max($reach_y, abs([um [$box yMin]] - $centre_y))}]
  }
  set scale_x [expr {$reach_x > $r ? $r / $reach_x : 1.0}]
  set scale_y [expr {$reach_y > $r ? $r / $reach_y : 1.0}]
  foreach inst $cells {
    set box [$inst getBBox]
    set new_x [expr {$target_x + ([um [$box xMin]] - $centre_x) * $scale_x}]
    set new_y [expr {$target_y + ([um [$box yMin]] - $centre_y) * $scale_y}]
    $inst setLocation [dbu $new_x] [dbu $new_y]
  }
  lappend obstacles [list [expr {$target_x - $r}] [expr {$target_y - $r}] [expr {$target_x + $r}] [expr {$target_y + $r}]]
  utl::info FLW 936 [format "%d cells of %s gathered at (%.1f, %.1f), %.1f um from (%.1f, %.1f)" \
    [llength $cells] $prefix $target_x $target_y [expr {abs($target_x - $x) + abs($target_y - $y)}] $x $y]
}

# send stages beside their pins
foreach engine $engines {
  set index [string index [$engine getName] end]
  gather "u_dispatch/g_out\[$index\].u_send/" {*}[pin_centre $engine win_out_data] 0.5
}

# window queues at the south mouth of the column channel
# A queue's head feeds the next engine's window input slice (right context),
# the output select and the line buffer; the south engines write their queues
# directly. Gathered beside the output-order registers in the south band's
# west half, at half density, the queues put the south engines' window outputs
# across the south-west engine on M6 (2,120 of 2,797 overflow at global route)
# and 15,846 of the 18,133 detailed-route violations around their squares
# (runs/top_route_13.rst). Here each queue goes to the free ground nearest to
# the point below the channel between the engine columns, where the south
# engines' window pins and the way north meet, at a density of 0.35; the
# queues that feed a north engine's slice come first.
set channel_west [um [tcl::mathfunc::min {*}[lmap inst $engines {[$inst getBBox] xMax}]]]
set channel_east [um [tcl::mathfunc::max {*}[lmap inst $engines {[$inst getBBox] xMin}]]]
set mouth_x [expr {($channel_west + $channel_east) / 2}]
set mouth_y [expr {($::core_south + $engine_south) / 2}]
foreach index {0 3 1 2} {
  gather "u_dispatch/g_out\[$index\].u_queue/" $mouth_x $mouth_y 0.35
}

# window input slices beside their engines' input pins, when the level sets
# GATHER_INPUT_SLICES (off by default; a trial). Run top_grt_16's global route
# overflowed beside the column channel over the south engines (6,575 in all),
# where the queue heads' way to the north engines' slices, the slices' own
# nets and their buffers climb on M6 and M7 alone; gathered beside their
# pins, the north engines' slices stand in the west column, where every
# layer is free, and their nets climb there (runs/top_grt_16.rst)
if {[env_var_exists_and_non_empty GATHER_INPUT_SLICES] && $::env(GATHER_INPUT_SLICES)} {
  foreach engine $engines {
    set index [string index [$engine getName] end]
    gather "g_engine\[$index\].u_win_slice/" {*}[pin_centre $engine win_in_data] 0.5
  }
}
