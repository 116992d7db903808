set design $::env(TIMING_DESIGN)
set corner $::env(TIMING_CORNER)
set report_file $::env(TIMING_REPORT)
set table_file $::env(TIMING_TABLE)
set clocks $::env(TIMING_CLOCKS)
set insertion_max $::env(TIMING_INSERTION_MAX)
set skew_max $::env(TIMING_SKEW_MAX)

# libraries
# The standard cells come first because the first library sets the units of
# the SDC (ps), and the SRAM views are written in ns.
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_256x256} {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

# netlists, engines linked as netlists
# The flow writes 6_final.v without the physical-only cells, so every cell
# must link to a Liberty view or to the engine netlist.
set netlists [list $::env(TIMING_NETLIST)]
if {$design eq "weta_dbf"} {
  lappend netlists $::env(TIMING_ENGINE_NETLIST)
}
foreach netlist $netlists {
  read_verilog $netlist
}
sta::redirect_string_begin
set linked [link_design $design]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {!$linked} {
  error "link_design $design failed"
}
if {[regexp -line {module (\S+) not found} $link_log -> cell]} {
  error "$cell is a black box in $design"
}

set engines {}
if {$design eq "weta_dbf"} {
  set engines [lsort [lmap cell [get_cells -filter "ref_name == dbf_engine" *] {get_full_name $cell}]]
  if {[llength $engines] != 4} {
    error "expected four dbf_engine instances, found [llength $engines]"
  }
  foreach engine $engines {
    if {![get_property [get_cells $engine] is_hierarchical]} {
      error "$engine is not linked to the engine netlist"
    }
  }
}

# parasitics
# read_spef only warns about names it can't find, and a net left out is timed
# without wires, so any warning stops the run.
proc read_parasitics {spef args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $spef} message]
  set spef_log [sta::redirect_string_end]
  puts -nonewline $spef_log
  if {$failed} {
    error "read_spef $spef: $message"
  }
  if {[regexp -line {^.*Warning.*$} $spef_log line]} {
    error "read_spef $args $spef: $line"
  }
}
read_parasitics $::env(TIMING_SPEF)
foreach engine $engines {
  read_parasitics $::env(TIMING_ENGINE_SPEF) -path $engine
}

# constraints, functional mode with the tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(TIMING_SDC)
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  error "time unit is [sta::unit_scale time] s, expected 1 ps"
}

# sinks
proc active_transition {pin} {
  set transition ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $transition
}

proc sink_level {name} {
  global engines design
  foreach engine $engines {
    if {[string match $engine/* $name]} {
      return $engine
    }
  }
  if {$engines eq {}} {
    return $design
  }
  return top
}

# {clock {early seconds late seconds}} for the active edge at a clock pin
proc clock_arrivals {pin transition} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      if {![dict exists $found $clock $side] || [tcl::mathfunc::$side $time [dict get $found $clock $side]] == $time} {
        dict set found $clock $side $time
      }
    }
    $paths finish
  }
  return $found
}

foreach clock $clocks {
  set clock_object [sta::find_clock $clock]
  if {$clock_object eq "NULL"} {
    error "clock $clock is not defined in $design"
  }
  if {![$clock_object is_propagated]} {
    error "clock $clock is not propagated"
  }
}

# Every flop and SRAM clock pin is a register clock pin here. Clock gates are
# latches inside an integrated cell and are not listed by all_registers.
set register_pins [all_registers -clock_pins]

# The path iterators below read arrivals as they stand. Asking for the arrival
# at the deepest sink searches every level up to it, which takes seconds where
# a full search with required times takes minutes at the top.
set deepest [lindex [lsort -integer -index 0 [lmap pin $register_pins {
  list [[lindex [$pin vertices] 0] level] $pin
}]] end 1]
get_property $deepest arrival_max_rise

set sinks {}
set unclocked {}
set no_edge {}
set srams 0
foreach pin $register_pins {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set transition [active_transition $pin]
  if {$transition eq ""} {
    lappend no_edge $name
    continue
  }
  if {[string match fakeram* $cell]} {
    incr srams
  }
  set reached 0
  dict for {clock times} [clock_arrivals $pin $transition] {
    if {$clock ni $clocks} {
      continue
    }
    if {![dict exists $times min] || ![dict exists $times max]} {
      continue
    }
    set insertion [expr {1e12 * ([dict get $times min] + [dict get $times max]) / 2}]
    set late [expr {1e12 * [dict get $times max]}]
    dict lappend sinks $clock [list $name [sink_level $name] $insertion $late]
    set reached 1
  }
  if {!$reached} {
    lappend unclocked $name
  }
}

# figures
set report [open $report_file w]
set table [open $table_file w]
proc out {line} {
  global report
  puts $report $line
  puts $line
}

out "clock report: $design, $corner corner, functional mode, propagated clocks"
foreach netlist $netlists {
  out "netlist: $netlist"
}
out "parasitics: $::env(TIMING_SPEF)"
if {$engines ne {}} {
  out "engine parasitics: $::env(TIMING_ENGINE_SPEF), read into [join $engines {, }]"
}
out "constraints: $::env(TIMING_SDC)"
foreach library $libraries {
  out "liberty: $library"
}
out "register clock pins: [llength $register_pins], of which SRAM: $srams"
out ""
out "Insertion delay is the arrival of the active clock edge at the pin, midway"
out "between early and late arrival (the derates taken out), from the clock port."
out "Late is the largest late arrival. All times in ps."

set verdict PASS
set problems {}
if {$unclocked ne {}} {
  set verdict FAIL
  lappend problems "[llength $unclocked] register clock pins reached by none of $clocks"
}
if {$no_edge ne {}} {
  set verdict FAIL
  lappend problems "[llength $no_edge] register clock pins without a clock-to-output arc"
}

foreach clock $clocks {
  out ""
  out "$clock"
  out [format "%-12s %7s %9s %9s %9s %9s %9s" level sinks min mean max skew late]
  if {![dict exists $sinks $clock]} {
    set verdict FAIL
    lappend problems "$clock reaches no register clock pin"
    out "  no sinks"
    continue
  }
  set entries [dict get $sinks $clock]
  set levels [lsort -unique [lmap entry $entries {lindex $entry 1}]]
  set overall {}
  foreach level [concat $levels all] {
    set chosen [expr {$level eq "all" ? $entries : [lsearch -all -inline -exact -index 1 $entries $level]}]
    set times [lmap entry $chosen {lindex $entry 2}]
    set lates [lmap entry $chosen {lindex $entry 3}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set late [tcl::mathfunc::max {*}$lates]
    set skew [expr {$high - $low}]
    out [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $level [llength $chosen] $low $mean $high $skew $late]
    set result report
    if {$level eq "all" && $clock eq "clk"} {
      set overall [list $high $skew]
      set result PASS
      if {$high > $insertion_max || $skew > $skew_max} {
        set result FAIL
      }
    }
    puts $table [format "%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f,%.1f,%s" $corner $clock $level \
      [llength $chosen] $low $mean $high $skew $late $result]
  }

  set ordered [lsort -real -index 2 $entries]
  out "earliest: [join [lmap entry [lrange $ordered 0 4] {format {%s %.1f} [lindex $entry 0] [lindex $entry 2]}] {, }]"
  out "latest: [join [lmap entry [lrange $ordered end-4 end] {format {%s %.1f} [lindex $entry 0] [lindex $entry 2]}] {, }]"

  if {$overall ne {}} {
    lassign $overall high skew
    out [format "limits: insertion %.1f ps against %s ps, skew %.1f ps against %s ps" \
      $high $insertion_max $skew $skew_max]
    if {$high > $insertion_max} {
      set verdict FAIL
      lappend problems [format "clk insertion delay %.1f ps over %s ps" $high $insertion_max]
    }
    if {$skew > $skew_max} {
      set verdict FAIL
      lappend problems [format "clk skew %.1f ps over %s ps" $skew $skew_max]
    }
  }
}

foreach name [lrange $unclocked 0 9] {
  out "unclocked: $name"
}
foreach name [lrange $no_edge 0 9] {
  out "no active edge: $name"
}

out ""
out "OpenSTA's own latency summary"
close $report
sta::redirect_file_append_begin $report_file
report_clock_latency -clocks $clocks
sta::redirect_file_end

set report [open $report_file a]
out ""
foreach problem $problems {
  out "problem: $problem"
}
out "clock report $corner: $verdict"
close $report
close $table
