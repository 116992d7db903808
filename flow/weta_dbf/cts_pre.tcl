# The top's clock tree steps before the tree builder: the flow's own
# (flow/lib/cts_pre.tcl), then block gates, register regions and trunks
source $::env(FLOW_LIB)/cts_pre.tcl

# block clock gates
# A gate that clocks a block (the top's engine gates) drives the block's clock
# pin alone, a net the tree builder skips. Left where the global placer put
# them, the top's gates stood 100 to 300 um from the engines' pins, which lie
# in the channel between the engines where no cell can stand, and the tree
# builder's own buffers on their way were legalized up to 119 um off their
# spots: the four engine pins were reached 263 to 547 ps after the clock port
# (runs/top_cts_2.rst). With CTS_BLOCK_GATES set, every such gate stands at
# the row point nearest to its block pin.
proc nearest_row_point {x y} {
  set best ""
  set best_distance 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - 2000)}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $px [$box yMin]]
      set best_distance $distance
    }
  }
  return $best
}

if {[env_var_exists_and_non_empty CTS_BLOCK_GATES] && $::env(CTS_BLOCK_GATES)} {
  set units [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set taken {}
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] || ![[[$pin getInst] getMaster] isBlock]} {
        continue
      }
      set box [$pin getBBox]
      lassign [nearest_row_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
      # four rows apart from a gate already there: the tree builder dropped
      # one of two gates that stood on the same spot
      while {[lsearch -exact $taken "$x $y"] >= 0} {
        set y [expr {$y + 4 * $row_height}]
      }
      lappend taken "$x $y"
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      utl::info FLW 961 [format "%s to (%.1f, %.1f) um, %.1f um from %s/%s" [$inst getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}] \
        [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($units)}] \
        [[$pin getInst] getName] [[$pin getMTerm] getName]]
      incr moved
    }
  }
  utl::info FLW 962 "$moved block clock gates at the rows nearest to their pins"
}

# register regions
# On an L-shaped sink region, the west column and the south band around the
# engines, one H-tree put its branch points over the engines and SRAMs; they
# were legalized to the west edge, and the south band's far end was reached
# through four long repair hops, 217 ps after the column's nearest flops
# (runs/top_cts_2.rst). CTS_REGIONS lists regions as "name x0 y0 x1 y1" in um:
# the flops of each region move to a net of their own, driven from the root
# net by a buffer at their centre, on which the tree builder grows a tree of
# the region alone.
if {[env_var_exists_and_non_empty CTS_REGIONS]} {
  set port_net [[$block findBTerm clk] getNet]
  set units [$block getDbUnitsPerMicron]
  foreach {name x0 y0 x1 y1} $::env(CTS_REGIONS) {
    set members {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= $x0 * $units && $x < $x1 * $units && $y >= $y0 * $units && $y < $y1 * $units} {
        lappend members $iterm
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $members] == 0} {
      utl::error FLW 963 "no clock sink in region $name"
    }
    set region_net [odb::dbNet_create $block "clk_region_$name"]
    $region_net setSigType CLOCK
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $region_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] \
      "clk_region_${name}_buffer"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $region_net
    lassign [nearest_row_point [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] bx by
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    utl::info FLW 964 [format "region %s: %d clock sinks behind a buffer at (%.1f, %.1f) um" $name \
      [llength $members] [expr {double($bx) / $units}] [expr {double($by) / $units}]]
  }
}

# root trunks
# With CTS_TRUNKS the tree builder grows only the region trees (and the other
# clocks' nets), and the clock port reaches each region's buffer and the
# block gates through buffers at given points, in um: "name {x y x y ...}"
# for each region, "gates {x y ...}" for the block gates, and after it
# "BLOCK {x y ...}" for a chain from the end of the gates' trunk to the gate
# of one block instance. The builder's
# own tree over the region buffers and gates ran from the port at the west
# edge down to the south band and back, 360 ps to the west region's buffer
# 70 um from the port (runs/top_cts_2.rst).
# Each trunk's buffers are of the first cell of CTS_BUF_LIST, or of the cell
# that CTS_TRUNK_CELLS ("name cell ...") gives the trunk, and the repairs
# after the tree leave them and the region buffers alone
# (flow/weta_dbf/cts_post.tcl): in run top_cts_14 the repair after the tree swapped the
# gates' trunk to the low threshold and the engines' clock came 30 ps sooner
# than in run top_cts_15, whose repair left it, with nothing in the settings
# to tell the two apart.
proc chain_from {net name points} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cell [lindex $::env(CTS_BUF_LIST) 0]
  if {[env_var_exists_and_non_empty CTS_TRUNK_CELLS] && [dict exists $::env(CTS_TRUNK_CELLS) $name]} {
    set cell [dict get $::env(CTS_TRUNK_CELLS) $name]
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 947 "no cell $cell for trunk $name"
  }
  set index 0
  foreach {x y} $points {
    set buffer [odb::dbInst_create $block $master "clk_trunk_${name}_$index"]
    # the net is named apart from its buffer: a net and an instance of one
    # name broke the SPEF reader, Verilator and sign-off's parasitics check on
    # these 16 nets (runs/top_route_12.rst)
    set next [odb::dbNet_create $block "clk_trunk_${name}_${index}_net"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    lassign [nearest_row_point [expr {round($x * $units)}] [expr {round($y * $units)}]] bx by
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    set net $next
    incr index
  }
  return $net
}

if {[env_var_exists_and_non_empty CTS_TRUNKS]} {
  set port_net [[$block findBTerm clk] getNet]
  set clock_nets {}
  foreach {name points} $::env(CTS_TRUNKS) {
    if {$name eq "gates"} {
      set end [chain_from $port_net $name $points]
      foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $port_net} {
          set clock_pin [$inst findITerm CLK]
          $clock_pin disconnect
          $clock_pin connect $end
        }
      }
      utl::info FLW 965 "block gates on [$end getName] behind [expr {[llength $points] / 2}] trunk buffers"
      set gates_end $end
      continue
    }
    # a trunk named after a block runs from the end of the gates' trunk to
    # that block's clock gate alone
    set clocked [$block findInst $name]
    if {$clocked ne "NULL" && [[$clocked getMaster] isBlock]} {
      if {![info exists gates_end]} {
        utl::error FLW 937 "trunk $name comes before the gates' trunk"
      }
      set gate ""
      foreach iterm [$clocked getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set gate [$driver getInst]
        }
      }
      if {$gate eq "" || [[$gate findITerm CLK] getNet] ne $gates_end} {
        utl::error FLW 937 "no clock gate of $name on the gates' trunk"
      }
      set end [chain_from $gates_end $name $points]
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $end
      utl::info FLW 938 "[$gate getName] behind [expr {[llength $points] / 2}] more trunk buffers"
      continue
    }
    set region_buffer [$block findInst "clk_region_${name}_buffer"]
    if {$region_buffer eq "NULL"} {
      utl::error FLW 966 "trunk $name has no region"
    }
    set end [chain_from $port_net $name $points]
    set input [$region_buffer findITerm A]
    $input disconnect
    $input connect $end
    lappend clock_nets "clk_region_$name"
    utl::info FLW 967 "region $name behind [expr {[llength $points] / 2}] trunk buffers"
  }
  # the regions without a trunk hang on the port net itself
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_region_*_buffer [$inst getName]]} {
      set region [string range [$inst getName] 11 end-7]
      if {[lsearch -exact $clock_nets "clk_region_$region"] < 0} {
        lappend clock_nets "clk_region_$region"
      }
    }
  }
  # the other clocks keep their own trees
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port ne "NULL" && [$port getName] ne "clk" && [$port getNet] ne "NULL"} {
        lappend clock_nets [[$port getNet] getName]
      }
    }
  }
  set leftover {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![string match clk_trunk_* [[$iterm getInst] getName]] \
        && ![string match clk_region_*_buffer [[$iterm getInst] getName]]} {
      lappend leftover [[$iterm getInst] getName]
    }
  }
  if {[llength $leftover] > 0} {
    utl::error FLW 968 "[llength $leftover] clock sinks outside every region, such as [lindex $leftover 0]"
  }
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$clock_nets}"
  utl::info FLW 969 "the tree builder grows $clock_nets"
}
