source $::env(FLOW_LIB)/scan.tcl

# chains by location: the core is cut into one horizontal band a chain with
# equal flop counts, and each band is walked in rows of alternating direction,
# starting at the side of the scan ports
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set row_height [dbu $::env(SCAN_ROW_UM)]
set port_side $::env(SCAN_PORT_SIDE)

set placed {}
foreach flop [scan_flops $block] {
  lassign [$flop getLocation] x y
  lappend placed [list $flop $x $y]
}
set total [llength $placed]
if {$total < $chains} {
  utl::error FLW 943 "$total scan flops for $chains chains"
}
set placed [lsort -integer -index 2 $placed]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set band [lrange $placed $first $last]

  # the flops of one clock gate stay together, so that neighbours in a chain
  # share a balanced branch of the tree and need little hold repair; gates in
  # the order of their lowest flop, and each gate's flops in rows of
  # alternating direction
  set gates [dict create]
  foreach entry $band {
    set clock [[[lindex $entry 0] findITerm CLK] getNet]
    dict lappend gates [expr {$clock eq "NULL" ? "" : [$clock getName]}] $entry
  }
  set order {}
  set forward [expr {$port_side eq "left"}]
  set starts [lmap gate [dict keys $gates] {list $gate [lindex [dict get $gates $gate] 0 2]}]
  foreach start [lsort -integer -index 1 $starts] {
    set flops [dict get $gates [lindex $start 0]]
    set base [lindex $flops 0 2]
    set rows [dict create]
    foreach entry $flops {
      dict lappend rows [expr {([lindex $entry 2] - $base) / $row_height}] $entry
    }
    foreach row [lsort -integer [dict keys $rows]] {
      set entries [lsort -integer -index 1 [dict get $rows $row]]
      if {!$forward} {
        set entries [lreverse $entries]
      }
      lappend order {*}$entries
      set forward [expr {!$forward}]
    }
  }

  # scan_in to the first flop, each QN to the next SI; at a level whose scan_in
  # already feeds a block's chain, the flops go between the port and the block
  set net [port_net $block "scan_in\[$chain\]"]
  set downstream [$net getITerms]
  foreach iterm $downstream {
    $iterm disconnect
  }
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getName]"]
      $output connect $net
    }
  }
  if {[llength $downstream] > 0} {
    foreach iterm $downstream {
      $iterm connect $net
    }
    utl::info FLW 945 "chain $chain: [llength $order] flops under [dict size $gates] clock nets, ahead of [llength $downstream] block pins"
    continue
  }

  # otherwise the last QN drives scan_out, in place of the RTL's tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set ties [lmap iterm [$old getITerms] {$iterm getInst}]
    if {[llength $ties] == 1 && [string match TIE* [[[lindex $ties 0] getMaster] getName]]} {
      odb::dbInst_destroy [lindex $ties 0]
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  utl::info FLW 944 "chain $chain: [llength $order] flops under [dict size $gates] clock nets"
}

# stitching adds no cells, but the placer may have
global_connect

# a level whose chains end on its own flops gates them at scan_out here, so
# that the placement, the tree and the repairs that follow see the gate and
# its port buffer (SCAN_GATE_OUTPUTS = 1; flow/lib/scan_gate.tcl)
if {[env_var_equals SCAN_GATE_OUTPUTS 1]} {
  source $::env(FLOW_LIB)/scan_gate.tcl
  if {[gate_scan_outputs $block AND2x2_ASAP7_75t_L BUFx4f_ASAP7_75t_L scan] == 0} {
    utl::error FLW 946 "SCAN_GATE_OUTPUTS is set, but no chain end was gated"
  }
  global_connect
}
