# ECO on the routed database, the flow's last edit before the final report.
#
# One round reads ECO_IN and writes ECO_OUT (with its .sdc) in the results
# folder; the Makefile runs one, from the route stage's 5_3_fillcell.odb
# (which it never rewrites) to 5_route.odb, so that each run of the stage
# gives the same result. Steps, each switched by an environment variable
# (1 = on):
#   ECO_SCAN_GATE  chain ends that a flop drives reach scan_out through an AND
#                  with the buffered scan_en and a port buffer, so that
#                  scan_out is low in functional operation (doc/interface.rst,
#                  Scan); a chain that ends on a block's pin is left alone
#   ECO_SPLIT      each net with loads past the slew limit in the extracted
#                  timing, at any corner, and more than ECO_SPLIT_LOADS loads
#                  has its loads split by location into groups of at most that
#                  many, each behind an ECO_SPLIT_CELL at the group's centre
#                  (repair_design judges nets on placement estimates, which
#                  held one 69-load net within its limit while its far loads
#                  read 346 ps at the fast corner, run engine_eco_2)
#   ECO_SLEW_VT    the driver of each net with a load past the slew limit in
#                  the extracted timing, at any corner, takes the SLVT master
#                  of its own footprint, which keeps every pin and wire in
#                  place (allowed with ECO_REROUTE none)
#   ECO_DESIGN     slew and capacitance repair (repair_design)
#   ECO_SETUP      setup repair (repair_timing -setup) by the moves of
#                  ECO_SETUP_MOVES: by default threshold swaps, sizing and
#                  pin swaps, which leave every net's wires as they are, so
#                  that the extracted parasitics stay true for the nets that
#                  they judge (buffering judged nets on placement estimates
#                  and made the worst slack worse, runs/engine_eco_1.rst)
#   ECO_HOLD       hold repair (repair_timing -hold)
#   ECO_REROUTE    which wires are routed again after the edits: "changed"
#                  (the nets at new, resized or moved cells; on a pin without
#                  access point, DRT-1231, every signal net follows) or "all"
#                  (every signal net, from the global route's guides) or
#                  "none" (no net; the round may only swap masters of one
#                  footprint, and stops with an error on any other change;
#                  the swaps go onto the input database by flow/lib/eco_swap.py)
# Timing is read from an OpenRCX extraction written to SPEF and read back:
# read that way it equals sign-off's, while the extraction left in memory read
# the engine's worst setup slack 108 ps better (runs/engine_route_3.rst).
# Only new and resized cells move; the wires of every net at a new, resized or
# moved cell are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_drc.tcl]
load_design $::env(ECO_IN) 5_route.sdc
set ::clock_tree_built 1
source $::env(TREE_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

foreach {name value} {
  ECO_SCAN_GATE 1 ECO_SLEW_VT 0 ECO_DESIGN 1 ECO_SETUP 1 ECO_HOLD 1
  ECO_SLEW_MARGIN 15 ECO_CAP_MARGIN 10 ECO_SETUP_MARGIN 10
  ECO_GATE_CELL AND2x2_ASAP7_75t_L ECO_PORT_BUFFER BUFx4f_ASAP7_75t_L
  ECO_SETUP_MOVES vt_swap,sizeup,swap ECO_REROUTE changed
  ECO_SPLIT 0 ECO_SPLIT_LOADS 24 ECO_SPLIT_CELL BUFx12f_ASAP7_75t_SL ECO_ACCESS_RETRIES 3
} {
  if {![env_var_exists_and_non_empty $name]} {
    set ::env($name) $value
  }
}

# extraction of a database on disk, by eco_extract.tcl in a process of its
# own, through SPEF, read for every corner
proc extract {label database} {
  set path $::env(RESULTS_DIR)/5_4_eco_$::env(ECO_ROUND)_$label.spef
  set ::env(ECO_EXTRACT_DB) $database
  set ::env(ECO_SPEF) $path
  file delete $path
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
    $::env(FLOW_LIB)/eco_extract.tcl >@ stdout 2>@ stderr
  if {![file exists $path]} {
    utl::error FLW 983 "no SPEF from the extraction of $database"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $path
  }
}

proc report_state {label} {
  utl::info FLW 971 [format "round $::env(ECO_ROUND), %s: setup %.2f ps, hold %.2f ps, setup TNS %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  set report $::env(REPORTS_DIR)/5_4_eco_$::env(ECO_ROUND)_$label.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 2 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 2 >> $report
  utl::info FLW 975 "$label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}

extract routed $::env(RESULTS_DIR)/$::env(ECO_IN)
report_state routed

# pins past the slew limit before any edit, by net
proc slew_violators {} {
  set path $::env(REPORTS_DIR)/5_4_eco_$::env(ECO_ROUND)_slew.rpt
  report_check_types -max_slew -violators > $path
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set by_net [dict create]
  foreach line $lines {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      utl::error FLW 987 "unparsed line in $path: $line"
    }
    set pin [get_pins $name]
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend by_net $net $pin
  }
  return $by_net
}
set slew_nets [dict create]
if {$::env(ECO_SPLIT)} {
  set slew_nets [slew_violators]
  utl::info FLW 988 "[dict size $slew_nets] nets with loads past the slew limit"
}

# where every instance but the fillers stands before the edits
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

source $::env(FLOW_LIB)/scan_gate.tcl

# ECO_REROUTE none: the round may only swap masters of one footprint
# (threshold swaps), which leave every pin and wire where it was, so that
# no cell moves and no net is routed again; the fillers stay
set wires [expr {$::env(ECO_REROUTE) ne "none"}]
if {!$wires && (($::env(ECO_SETUP) && $::env(ECO_SETUP_MOVES) ne "vt_swap") || $::env(ECO_DESIGN)
                || $::env(ECO_HOLD) || $::env(ECO_SPLIT))} {
  utl::error FLW 998 "ECO_REROUTE none takes threshold swaps alone (ECO_SETUP_MOVES vt_swap, no design, hold or split repair)"
}
if {$wires} {
  remove_fillers
}
# the global router follows every edit, a threshold swap too: without its
# incremental state the first swap stopped the round (segmentation fault in
# GRouteDbCbk::instItermsDirty)
global_route -start_incremental

if {$::env(ECO_SCAN_GATE)} {
  gate_scan_outputs $block $::env(ECO_GATE_CELL) $::env(ECO_PORT_BUFFER) eco
  global_connect
}
# the nets that the repairs change are estimated from placement (the global
# router's estimate stopped with RSZ-0074 on nets whose guides it did not
# hold); the scan gates' own few nets are read without wires
est::set_parasitics_src placement

# load groups by halving along the wider spread
proc load_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [load_groups [lrange $sorted $half end] $limit]]
}
set split 0
dict for {name pins} $slew_nets {
  set net [get_nets $name]
  set points {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $pin $x $y]
  }
  if {[llength $points] <= $::env(ECO_SPLIT_LOADS)} {
    utl::warn FLW 989 "$name: [llength $points] loads, not split"
    continue
  }
  set groups [load_groups $points $::env(ECO_SPLIT_LOADS)]
  foreach group $groups {
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double([$block getDbUnitsPerMicron])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell $::env(ECO_SPLIT_CELL) -net $net -load_pins [lmap point $group {lindex $point 0}] \
      -location [list $x $y] -buffer_name eco_split_$split -net_name eco_split_net_$split
    incr split
  }
  utl::info FLW 990 "$name: [llength $points] loads split into [llength $groups] groups"
}

if {$::env(ECO_SLEW_VT)} {
  set swapped 0
  dict for {name pins} [slew_violators] {
    foreach driver [get_pins -of_objects [get_nets $name] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      if {[regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} fast] && [get_lib_cells -quiet */$fast] ne ""} {
        replace_cell $inst $fast
        incr swapped
      } else {
        utl::error FLW 904 "$name: driver [get_full_name $inst] ($master) has no SLVT master of its footprint"
      }
    }
  }
  utl::info FLW 903 "$swapped drivers of nets past the slew limit swapped to SLVT"
}

if {$::env(ECO_DESIGN)} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}
if {$::env(ECO_SETUP)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -sequence $::env(ECO_SETUP_MOVES)
}
if {$::env(ECO_HOLD)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

if {!$wires} {
  set swapped 0
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
      }
      utl::error FLW 994 "ECO_REROUTE none, but the round added $name"
    }
    lassign [dict get $before $name] old_master x y
    set master [$inst getMaster]
    if {$old_master eq [$master getName]} {
      continue
    }
    set old [[ord::get_db] findMaster $old_master]
    set old_pins [lsort [lmap term [$old getMTerms] {$term getName}]]
    set new_pins [lsort [lmap term [$master getMTerms] {$term getName}]]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]
        || $old_pins ne $new_pins || [list $x $y] ne [$inst getLocation]} {
      utl::error FLW 995 "ECO_REROUTE none, but $name changed from $old_master to [$master getName] of another footprint or place"
    }
    incr swapped
    lappend swaps [list $name [$master getName]]
  }
  if {[dict size $before] != [llength [lsearch -all -inline -not -regexp [lmap inst [$block getInsts] {[$inst getMaster] getType}] {^CORE_SPACER$}]]} {
    utl::error FLW 996 "ECO_REROUTE none, but the round removed cells"
  }
  utl::info FLW 997 "$swapped cells swapped to a master of the same footprint; no net routed again"
  # the resizer's swaps dropped the wires of every net at a swapped cell (389
  # signal nets open at sign-off's routing check, run engine_eco_6): the swaps
  # go onto the round's input database on disk by ODB alone, which keeps every
  # wire, and this session's database is not written (flow/lib/eco_swap.py)
  set list_path $::env(RESULTS_DIR)/5_4_eco_$::env(ECO_ROUND)_swaps.txt
  set stream [open $list_path w]
  foreach entry $swaps {
    puts $stream [join $entry " "]
  }
  close $stream
  set ::env(ECO_SWAP_IN) $::env(RESULTS_DIR)/$::env(ECO_IN)
  set ::env(ECO_SWAP_LIST) $list_path
  set ::env(ECO_SWAP_OUT) $::env(RESULTS_DIR)/$::env(ECO_OUT)
  file delete $::env(ECO_SWAP_OUT)
  exec $::env(OPENROAD_EXE) -python -exit $::env(FLOW_LIB)/eco_swap.py >@ stdout 2>@ stderr
  if {![file exists $::env(ECO_SWAP_OUT)]} {
    utl::error FLW 999 "no database from the swaps of the round"
  }
} else {
  # only new and resized cells move in legalization
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  # a site of padding keeps each new cell off its neighbours, whose pin access
  # the detailed router would otherwise judge anew (DRT-1231)
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]
        && [lsearch -exact $changed $inst] < 0} {
      utl::warn FLW 982 "unchanged cell $name moved in legalization"
      lappend changed $inst
    }
  }
  set removed 0
  dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  utl::info FLW 972 "[llength $changed] instances new, resized or moved; $removed removed"

  # the wires of every net at a changed instance are routed again, or of
  # every signal net
  proc signal_nets {block} {
    set nets [dict create]
    foreach net [$block getNets] {
      if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set nets [$net getName] $net
      }
    }
    return $nets
  }
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} [signal_nets $block] {
    if {[$net getWire] eq "NULL" || $::env(ECO_REROUTE) eq "all"} {
      dict set nets $name $net
    }
  }
  if {$::env(ECO_REROUTE) ni {changed all}} {
    utl::error FLW 985 "ECO_REROUTE is $::env(ECO_REROUTE), not changed, all or none"
  }
  proc unroute {nets} {
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  unroute $nets
  utl::info FLW 973 "[dict size $nets] nets to route again"
  # the wires left in place already fill some gcells: the detailed router
  # settles what overflow the incremental global route leaves
  global_route -end_incremental -allow_congestion

  # a pin without an access point (DRT-1231) stops the router, on nets that
  # the ECO did not touch, when wires left in place hem it in: the nets of each
  # such pin's cell are routed again too, up to ECO_ACCESS_RETRIES times, and
  # then every signal net
  proc route {} {
    utl::teeStringBegin
    file delete -force $::env(REPORTS_DIR)/5_4_eco_$::env(ECO_ROUND)_drc.rpt
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_$::env(ECO_ROUND)_drc.rpt \
      -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
      return -code error [list $message $output]
    }
  }
  proc blocked_nets {block output} {
    set nets [dict create]
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 991 "DRT-1231 names $pin, whose cell is not in the block"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
    return $nets
  }
  set retries 0
  while {[dict size $nets] > 0 && [catch route failure]} {
    lassign $failure message output
    if {![string match *DRT-1231* $message] || $::env(ECO_REROUTE) eq "all"} {
      error $message
    }
    set blocked [blocked_nets $block $output]
    if {[dict size $blocked] == 0} {
      utl::error FLW 992 "DRT-1231 without a pin name in the router's output"
    }
    if {$retries < $::env(ECO_ACCESS_RETRIES)} {
      unroute $blocked
      incr retries
      utl::warn FLW 993 "DRT-1231: the wires of [dict size $blocked] more nets removed, routing again (retry $retries)"
    } else {
      set all [signal_nets $block]
      unroute $all
      utl::warn FLW 984 "DRT-1231: the wires of all [dict size $all] signal nets removed, routing again"
      if {[catch route failure]} {
        error [lindex $failure 0]
      }
      break
    }
  }
  if {![design_is_routed]} {
    utl::error FLW 974 "nets left unrouted after the ECO's detailed route"
  }
  # rerouted long nets can break the antenna rules again
  set rounds 0
  while {[dict size $nets] > 0 && [check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_$::env(ECO_ROUND)_drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_$::env(ECO_ROUND)_antennas.log
  # the router ends after its last iteration whether or not the violations
  # are gone: a round that left any stops here (flow/lib/eco_drc.tcl)
  if {[dict size $nets] > 0} {
    eco_drc_check $::env(REPORTS_DIR)/5_4_eco_$::env(ECO_ROUND)_drc.rpt
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

if {$wires} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
}
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUT)].sdc

extract eco $::env(RESULTS_DIR)/$::env(ECO_OUT)
report_state eco
