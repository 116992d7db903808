source $::env(FLOW_LIB)/floorplan.tcl

# a net is on the tree of ROOT when buffers alone lead back to ROOT
proc tree_root {net} {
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

# late arrival of the rising clock at a pin, a dict by corner
proc late_arrivals {pin} {
  get_property $pin arrival_max_rise
  set arrivals [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \^max \S+ \^ \(clock prop} [$path tag] -> corner]} {
      dict set arrivals $corner [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {[dict size $arrivals] == 0} {
    utl::error FLW 960 "no clock arrival at [get_full_name $pin]"
  }
  return $arrivals
}

# the earliest late clock arrival at each corner among the flops that feed an
# SRAM's inputs
proc earliest_feeders {inst_name} {
  set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input && lib_pin_name != clk"]
  set earliest [dict create]
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    if {![string match *DF* [get_property $cell ref_name]]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] {
      dict for {corner arrival} [late_arrivals $clock_pin] {
        if {![dict exists $earliest $corner] || $arrival < [dict get $earliest $corner]} {
          dict set earliest $corner $arrival
        }
      }
    }
  }
  if {[dict size $earliest] == 0} {
    utl::error FLW 957 "no flop feeds $inst_name"
  }
  return $earliest
}

proc slowest {arrivals} {
  lindex [lsort -real -stride 2 -index 1 -decreasing $arrivals] 0
}

# the tap whose arrival plus the estimated branch delay comes closest to the
# target without passing it. With CTS_TAP_REACH (um) only taps within that
# distance of the pin count, and when none of them is early enough the
# earliest of them serves, with a warning: at the top, taps 328 to 510 um away
# were the only ones early enough for four SRAMs at the column's north end and
# clocked them 118 to 312 ps late, since a branch that long runs far slower
# than its estimate (runs/top_cts_2.rst)
proc choose_tap {taps x y target offset} {
  set reach [expr {[env_var_exists_and_non_empty CTS_TAP_REACH] ? $::env(CTS_TAP_REACH) : ""}]
  set best ""
  set best_gap 0
  set earliest ""
  set earliest_gap 0
  foreach tap $taps {
    lassign $tap net position arrival
    set distance [um [expr {abs([lindex $position 0] - $x) + abs([lindex $position 1] - $y)}]]
    if {$reach ne "" && $distance > $reach} {
      continue
    }
    set gap [expr {$target - $arrival - $offset - $::branch_ps_per_um * $distance}]
    if {$gap >= 0 && ($best eq "" || $gap < $best_gap)} {
      set best $tap
      set best_gap $gap
    }
    if {$earliest eq "" || $gap > $earliest_gap} {
      set earliest $tap
      set earliest_gap $gap
    }
  }
  if {$best eq "" && $reach ne "" && $earliest ne ""} {
    utl::warn FLW 970 [format "no tap within %s um is early enough: %s, %.1f ps late by the estimate" \
      $reach [[lindex $earliest 0] getName] [expr {-$earliest_gap}]]
    return $earliest
  }
  return $best
}

# the root net above ITERM and the buffers between them, leaf first, or
# nothing when another cell stands between them
proc path_to_root {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  list $net $buffers
}

# root collapse
# With CTS_ROOT_BRANCH the root net has two sinks, the branch's gate and the
# buffer of the rest, and the tree builder still puts a root buffer and a leaf
# in front of them. Both sinks go back on the port net, which takes the same
# stages off every path.
set block [ord::get_db_block]
if {[env_var_exists_and_non_empty CTS_ROOT_BRANCH]} {
  lassign [split $::env(CTS_ROOT_BRANCH) /] gate_name gate_pin
  set branch_pin [[$block findInst $gate_name] findITerm $gate_pin]
  lassign [path_to_root $branch_pin] root_net buffers
  set rest_input [[$block findInst "[$root_net getName]_rest_buffer"] findITerm A]
  lassign [path_to_root $rest_input] rest_root rest_buffers
  if {$root_net eq "" || $rest_root ne $root_net} {
    utl::error FLW 958 "$::env(CTS_ROOT_BRANCH) and the rest buffer are not on one buffered root"
  }
  foreach iterm [list $branch_pin $rest_input] {
    $iterm disconnect
    $iterm connect $root_net
  }
  set unloaded [lsort -unique [concat $buffers $rest_buffers]]
  set removed 0
  while {$unloaded ne {}} {
    set left {}
    foreach inst $unloaded {
      set output [[$inst findITerm Y] getNet]
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
      } else {
        lappend left $inst
      }
    }
    if {[llength $left] == [llength $unloaded]} {
      break
    }
    set unloaded $left
  }
  utl::info FLW 959 "$removed buffers removed between [$root_net getName] and its two sinks"
  estimate_parasitics -placement
}

# taps: every net that buffers alone lead back to a root port, with the place
# and late clock arrival of its driver
set taps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set root [tree_root $net]
  if {$root ne ""} {
    set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
    dict lappend taps $root [list $net [center [[$driver getInst] getBBox]] $arrival]
  }
}

# SRAM clock branches
# Each SRAM clock pin is driven by a buffer at the pin, which a buffer beside
# the driver of a tree net feeds over the wire. The pin takes 25 fF, and a
# register leaf that drove it over a long wire clocked the SRAM 130 ps after
# the leaf's own flops.
set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set branches {}
foreach entry $::macro_clocks {
  lassign $entry inst_name pin root
  if {![dict exists $taps $root]} {
    utl::error FLW 952 "no buffered net of $root for $inst_name/$pin"
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set tap_buffer [odb::dbInst_create $block $master "macro_clktap_$inst_name"]
  set pin_buffer [odb::dbInst_create $block $master "macro_clkbuf_$inst_name"]
  set wire [odb::dbNet_create $block "macro_clkwire_$inst_name"]
  set net [odb::dbNet_create $block "macro_clknet_$inst_name"]
  $wire setSigType CLOCK
  $net setSigType CLOCK
  [$tap_buffer findITerm Y] connect $wire
  [$pin_buffer findITerm A] connect $wire
  [$pin_buffer findITerm Y] connect $net
  $iterm connect $net

  set pin_box [$iterm getBBox]
  set macro_box [[$iterm getInst] getBBox]
  set x [expr {[$pin_box xMin] > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMax] + [dbu 1.0] : [$macro_box xMin] - [dbu 1.0] - [$master getWidth]}]
  $pin_buffer setLocation $x [$pin_box yMin]
  $pin_buffer setPlacementStatus PLACED
  lappend branches [list $inst_name $pin $root $tap_buffer [earliest_feeders $inst_name] $x [$pin_box yMin] 50.0 0.0]
}

# tap choice
# The branch delay is estimated at the slowest corner as a fixed part and 0.3 ps
# a um of distance to the tap, and the target is the earliest feeding flop less
# a margin. After each pass the fixed part is set from the arrival found at the
# pin, and the target moves earlier by what the pin runs later than its flops
# at another corner. A pin later than its flops at any corner, or more than
# 20 ps beyond the margin ahead of them at every corner, is moved.
set margin 10.0
set ::branch_ps_per_um 0.3
for {set pass 1} {$pass <= 3 && $branches ne {}} {incr pass} {
  set placed {}
  foreach branch $branches {
    lassign $branch inst_name pin root tap_buffer feeders x y offset shift
    set target [expr {[dict get $feeders [slowest $feeders]] - $margin - $shift}]
    set tap [choose_tap [dict get $taps $root] $x $y $target $offset]
    if {$tap eq ""} {
      utl::error FLW 954 "no net of $root is early enough for $inst_name/$pin"
    }
    set input [$tap_buffer findITerm A]
    if {[$input getNet] ne [lindex $tap 0]} {
      $input disconnect
      $input connect [lindex $tap 0]
      $tap_buffer setLocation {*}[lindex $tap 1]
      $tap_buffer setPlacementStatus PLACED
    }
    lappend placed [concat $branch [list $tap]]
  }
  estimate_parasitics -placement

  set moved 0
  set branches {}
  foreach branch $placed {
    lassign $branch inst_name pin root tap_buffer feeders x y offset shift tap
    lassign $tap tap_net position arrival
    set distance [um [expr {abs([lindex $position 0] - $x) + abs([lindex $position 1] - $y)}]]
    set actual [late_arrivals [get_pins $inst_name/$pin]]
    set ahead {}
    dict for {corner time} $actual {
      dict set ahead $corner [expr {[dict get $feeders $corner] - $time}]
    }
    utl::info FLW 953 [format "%s/%s on %s, %.1f um away, pass %d: %s ps ahead of its earliest feeding flop" \
      $inst_name $pin [$tap_net getName] $distance $pass \
      [join [lmap {corner time} $ahead {format "%s %.1f" $corner $time}] ", "]]
    set least [tcl::mathfunc::min {*}[dict values $ahead]]
    if {$least < 0 || $least > 20 + $margin} {
      set slow [slowest $feeders]
      set offset [expr {[dict get $actual $slow] - $arrival - $::branch_ps_per_um * $distance}]
      set shift [expr {max(0.0, [dict get $ahead $slow] - $least)}]
      incr moved
    }
    lappend branches [list $inst_name $pin $root $tap_buffer $feeders $x $y $offset $shift]
  }
  if {$moved == 0} {
    break
  }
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
