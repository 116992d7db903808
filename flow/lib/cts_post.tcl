source $::env(FLOW_LIB)/floorplan.tcl

# a leaf net is a register leaf of ROOT when buffers alone lead back to ROOT
proc leaf_root {net} {
  set seen 0
  while {$seen < 10000} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    incr seen
  }
  return ""
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# macro clock pins onto the register leaf nearest to each
set block [ord::get_db_block]
set leaves [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  dict set leaves [$net getName] [list [leaf_root $net] [center [$inst getBBox]]]
}
foreach entry $::macro_clocks {
  lassign $entry inst_name pin root
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [center [[$iterm getInst] getBBox]] x y
  set best ""
  set best_distance 0
  foreach {name leaf} $leaves {
    lassign $leaf leaf_root_name position
    if {$leaf_root_name ne $root} {
      continue
    }
    set distance [expr {abs([lindex $position 0] - $x) + abs([lindex $position 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "no register leaf of $root for $inst_name/$pin"
  }

  # a buffer at the pin, so that the leaf drives a small load at the end of
  # the wire; the macro's clock pin alone at the far end of 88 um added
  # 164 ps at the fast corner
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] "macro_clkbuf_$inst_name"]
  set net [odb::dbNet_create $block "macro_clknet_$inst_name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $best]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set pin_box [$iterm getBBox]
  set macro_box [[$iterm getInst] getBBox]
  set x [expr {[$pin_box xMin] > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMax] + [dbu 1.0] : [$macro_box xMin] - [dbu 1.0] - [[$buffer getMaster] getWidth]}]
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 953 "$inst_name/$pin on $best through a buffer, [format %.1f [um $best_distance]] um from a sink"
}
global_connect

# timing with the tree: the constraints again with propagated clocks, then
# repair; the platform bars the delay cells, which give hold repair more
# delay a cell than buffers do
set ::clock_tree_built 1
source $::env(TREE_SDC)
estimate_parasitics -placement
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min
