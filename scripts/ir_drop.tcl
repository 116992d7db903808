set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set supply $::env(IR_SUPPLY)
set scale $::env(IR_SCALE)
set limit_pct $::env(IR_LIMIT_PCT)
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# design at the slow corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set channel [open $out/$level.die w]
puts $channel [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
close $channel
set channel [open $out/$level.macros w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] ,]
  }
}
close $channel

# the platform's RC leaves M8 and M9 at zero resistance, which stops the grid
# solver (PSM-0021), so they take the extraction rules' values
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

if {$::env(IR_SPEF) != ""} {
  read_spef $::env(IR_SPEF)
  set parasitics "extracted, [file tail $::env(IR_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# activity: ports of the scope from the workload's simulation, inputs left out
# of it at 0.1, and the rest propagated
if {$::env(IR_DEFAULT_ACTIVITY) != ""} {
  set_power_activity -input -activity $::env(IR_DEFAULT_ACTIVITY) -duty 0.5
  set activity "DEFAULT input activity $::env(IR_DEFAULT_ACTIVITY), no simulation read"
  puts "activity: $activity"
} else {
  set_power_activity -input -activity 0.1 -duty 0.5
  if {![file readable $::env(IR_VCD)]} {
    puts "FAIL: activity file $::env(IR_VCD) is missing"
    exit 1
  }
  tee -variable vcd_report [list read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)]
  if {![regexp {Annotated ([0-9]+) pin activities} $vcd_report match annotated] || $annotated == 0} {
    puts "FAIL: no pin of scope $::env(IR_SCOPE) annotated from $::env(IR_VCD)"
    exit 1
  }
  set activity "$::env(IR_VCD), scope $::env(IR_SCOPE)"
}
tee -quiet -file $out/$level.activity.txt {report_activity_annotation -report_annotated}
set pins 0
set annotated_pins 0
set annotated_names {}
set listed 0
set channel [open $out/$level.activity.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^Annotated pins} $line]} {
    set listed 1
  } elseif {$listed && [regexp {^\s+vcd\s+(\S+)$} $line match pin]} {
    regsub {\[[0-9]+\]$} $pin {} name
    dict incr annotated_names $name
  } elseif {!$listed && [regexp {^(\w+)\s+([0-9]+)$} $line match origin count]} {
    incr pins $count
    if {$origin == "vcd"} {
      incr annotated_pins $count
    }
  }
}
close $channel
if {$pins == 0} {
  puts "FAIL: no activity annotation summary in $out/$level.activity.txt"
  exit 1
}

# power: SRAMs at least the plan's figure at one access a cycle, engines at the
# engine run's figure. The grid solver adds an instance's set power to its own
# Liberty power, so only the difference is set.
set scene [sta::cmd_scene]
set design_power [lindex [sta::design_power $scene] 3]
set sram_watts {fakeram7_256x32 1.5e-3 fakeram_256x128 4.0e-3 fakeram7_256x256 7.0e-3}
set added_power 0.0
set macro_lines {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_watts $master]} {
    set target [dict get $sram_watts $master]
  } elseif {$master == "dbf_engine"} {
    set target $::env(IR_ENGINE_WATTS)
  } else {
    continue
  }
  set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  set added 0.0
  if {$target > $liberty} {
    set added [expr {$target - $liberty}]
    set_pdnsim_inst_power -inst [$inst getName] -power $added
  }
  set added_power [expr {$added_power + $added}]
  lappend macro_lines [format "| %-40s | %-16s | %8.3f | %8.3f |" [$inst getName] $master \
    [expr {$liberty * 1e3}] [expr {($liberty + $added) * 1e3}]]
}
set total_power [expr {$design_power + $added_power}]

# sources: the engine is fed through its M6 straps, which are its supply pins;
# the top from its bump checkerboard, one file a rail. The solver would take the
# nearest node for a pad that covers no M9 strap, so such a pad fails here.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set pitch 50.0
set pad 20.0
foreach net {VDD VSS} {
  set vsrc($net) ""
  set pads($net) 0
}
if {$::env(IR_SOURCES) == "bumps"} {
  foreach net {VDD VSS} parity {0 1} voltage [list $supply 0.0] {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] == "M9"} {
          lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
        }
      }
    }
    set vsrc($net) $out/$level.$net.vsrc
    set channel [open $vsrc($net) w]
    set column 0
    for {set x [expr {$pitch / 2}]} {$x + $pad / 2 <= [$die xMax] / $dbu} {set x [expr {$x + $pitch}]} {
      set row 0
      for {set y [expr {$pitch / 2}]} {$y + $pad / 2 <= [$die yMax] / $dbu} {set y [expr {$y + $pitch}]} {
        if {($column + $row) % 2 == $parity} {
          set covered 0
          foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$x0 < $x + $pad / 2 && $x1 > $x - $pad / 2 && $y0 < $y + $pad / 2 && $y1 > $y - $pad / 2} {
              set covered 1
              break
            }
          }
          if {!$covered} {
            fail "$net: the pad at ($x, $y) covers no M9 strap"
          }
          puts $channel [format "%.3f,%.3f,%.1f,%g" $x $y $pad $voltage]
          incr pads($net)
        }
        incr row
      }
      incr column
    }
    close $channel
    if {$pads($net) == 0} {
      fail "$net: no bump inside the die"
    }
  }
}

# one static solution a rail at the workload's power; the worst drop is read
# from the voltage file, since the grid report gives three digits, and the two
# must agree
foreach net {VDD VSS} {
  set voltages $out/${level}_$net.csv
  set arguments [list -net $net -voltage_file $voltages -error_file $out/${level}_$net.errors]
  if {$vsrc($net) != ""} {
    lappend arguments -vsrc $vsrc($net)
  }
  if {[catch {tee -variable report($net) [list analyze_power_grid {*}$arguments]} message]} {
    fail "$net: analyze_power_grid stopped: $message"
    continue
  }
  if {![regexp {Worstcase IR drop:\s+(\S+) V} $report($net) match reported]} {
    fail "$net: no worst drop in the grid report"
    continue
  }
  set nodes 0
  set largest 0.0
  set channel [open $voltages]
  gets $channel
  while {[gets $channel line] >= 0} {
    set volts [lindex [split $line ,] 5]
    if {![string is double -strict $volts]} {
      fail "$net: line not understood in $voltages: $line"
      break
    }
    set drop [expr {$net == "VDD" ? $supply - $volts : $volts}]
    if {$drop > $largest} {
      set largest $drop
    }
    incr nodes
  }
  close $channel
  if {$nodes == 0} {
    fail "$net: no nodes in $voltages"
  } elseif {abs($largest - $reported) > 0.006 * $reported + 2e-6} {
    fail "$net: worst drop $largest V in $voltages, $reported V in the grid report"
  } else {
    set worst($net) $largest
  }
}

# static drop is linear in the load current, so the drop at 1.25 times the power
# is the solution at the workload's power times 1.25
set channel [open $out/$level.rpt w]
puts $channel "level        $level"
puts $channel "database     $::env(IR_DB)"
puts $channel "parasitics   $parasitics"
puts $channel "corner       $::env(IR_CORNER) Liberty, supply $supply V"
puts $channel "activity     $activity"
puts $channel [format "annotated    %d of %d pins (%.2f%%), the rest propagated" $annotated_pins $pins \
  [expr {100.0 * $annotated_pins / $pins}]]
puts $channel "matched      [lsort [dict keys $annotated_names]]"
puts $channel [format "power        %.3f mW at the workload (Liberty %.3f mW, macros raised %.3f mW)" \
  [expr {$total_power * 1e3}] [expr {$design_power * 1e3}] [expr {$added_power * 1e3}]]
if {$::env(IR_SOURCES) == "bumps"} {
  puts $channel "sources      bumps on a $pitch um checkerboard, $pad um pads, $pads(VDD) VDD and $pads(VSS) VSS"
} else {
  puts $channel "sources      supply pins (the M6 straps)"
}
puts $channel "scale        $scale"
puts $channel ""
puts $channel "| Macro                                    | Master           | Lib (mW) | Used (mW) |"
foreach line $macro_lines {
  puts $channel $line
}
puts $channel ""
puts $channel "| Rail | Drop at 1.0x (mV) | At ${scale}x (mV) | At ${scale}x (%) | Limit (%) | Result |"
foreach net {VDD VSS} {
  if {![info exists worst($net)]} {
    puts $channel [format "| %-4s | %17s | %14s | %13s | %9.2f | %-6s |" $net - - - $limit_pct FAIL]
    continue
  }
  set drop [expr {$worst($net) * 1e3}]
  set scaled [expr {$drop * $scale}]
  set percent [expr {100.0 * $scaled / 1e3 / $supply}]
  set result PASS
  if {$percent > $limit_pct} {
    set result FAIL
    fail [format "%s: %.3f mV (%.3f%%) at %sx, above %.2f%%" $net $scaled $percent $scale $limit_pct]
  }
  puts $channel [format "| %-4s | %17.3f | %14.3f | %13.3f | %9.2f | %-6s |" $net $drop $scaled $percent $limit_pct $result]
}
close $channel

set channel [open $out/$level.power w]
puts $channel [format "%.6e" $total_power]
close $channel

set channel [open $out/$level.rpt]
puts [read $channel]
close $channel
if {$failures != {}} {
  puts "ir_drop $level: FAIL"
  exit 1
}
puts "ir_drop $level: PASS"
