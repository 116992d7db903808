source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/floorplan.tcl

# the flow's global placement, or another database and SDC given by CHECK_DB and CHECK_SDC
set database $::env(RESULTS_DIR)/3_3_place_gp.odb
set sdc $::env(RESULTS_DIR)/2_floorplan.sdc
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures {}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}]
}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# constraints that name nothing, in the flow's logs and in this session's reading
set missing 0
set logs [lsort [glob -nocomplain $::env(LOG_DIR)/2_*.log $::env(LOG_DIR)/3_*.log]]
if {$logs == {}} {
  fail "no floorplan or placement logs in $::env(LOG_DIR)"
}
foreach log $logs {
  set channel [open $log]
  while {[gets $channel line] >= 0} {
    if {[regexp {\[WARNING STA-[0-9]+\].*not found} $line]} {
      fail "[file tail $log]: $line"
      incr missing
    }
  }
  close $channel
}
sta::redirect_file_begin $::env(OBJECTS_DIR)/check_sdc.txt
read_sdc $sdc
sta::redirect_file_end
set channel [open $::env(OBJECTS_DIR)/check_sdc.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {not found} $line]} {
    fail "sdc: $line"
    incr missing
  }
}
close $channel
puts "unmatched sdc names: $missing"

# every timing endpoint constrained
sta::redirect_file_begin $::env(OBJECTS_DIR)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
sta::redirect_file_end
set channel [open $::env(OBJECTS_DIR)/check_setup.txt]
set setup_report [read $channel]
close $channel
puts -nonewline $setup_report
set unconstrained 0
if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $setup_report match count]} {
  set unconstrained $count
  fail "$count unconstrained endpoints"
}
if {[regexp {There (?:is|are) ([0-9]+) unclocked register} $setup_report match count]} {
  fail "$count unclocked registers"
}
if {[regexp {combinational loop} $setup_report]} {
  fail "combinational loops"
}
puts "unconstrained endpoints: $unconstrained"

# macros: placed and fixed, inside the core, on the grid, no overlap, no rows under them
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other != $inst && [overlap [$other getBBox] $box]} {
      fail "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlap [$row getBBox] $box]} {
      fail "row [$row getName] runs under $name"
      break
    }
  }
}
puts "macros checked: [llength $macros]"

# legalize a global placement in memory, then the full placement check
source $::env(FLOW_LIB)/evict.tcl
if {[catch {detailed_placement} message]} {
  fail "detailed_placement: $message"
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# every supply pin on its net, and the grid reaching every cell
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type != "POWER" && $type != "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "$open_supplies supply pins unconnected in all"
}
foreach net [$block getNets] {
  if {[$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail "check_power_grid [$net getName]: $message"
    }
  }
}
puts "unconnected supply pins: $open_supplies"

# cell figures for the run records: count without taps, share of SLVT
set count 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] == "CORE_WELLTAP"} {
    continue
  }
  incr count
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells %d, %.0f um2, SLVT %.1f%%" $count $area [expr {100.0 * $slvt / max($count, 1)}]]

# timing at placement, for the run records
estimate_parasitics -placement
foreach scene_name [sta::scenes] {
  set scene [sta::find_scene $scene_name]
  puts [format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $scene_name \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}

if {[info exists ::env(CHECK_PLACED_ODB)]} {
  write_db $::env(CHECK_PLACED_ODB)
}

if {$failures != {}} {
  puts "CHECK FAILED: [llength $failures] problems"
  exit 1
}
puts "CHECK PASSED"
