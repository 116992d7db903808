source $::env(FLOW_LIB)/scan.tcl

# every plain flop becomes a scan flop; the enable goes to the scan_en port and
# the scan input stays open until the chains are stitched after placement
set block [ord::get_db_block]
set scan_flop [[ord::get_db] findMaster $::scan_master]
set enable [port_net $block scan_en]
set skipped [expr {[info exists ::env(SCAN_SKIP)] ? $::env(SCAN_SKIP) : {}}]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "DFFHQNx1_ASAP7_75t_L"} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $skipped {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $scan_flop $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $enable
  incr swapped
}
utl::info FLW 942 "$swapped flops swapped to $::scan_master, $kept kept by SCAN_SKIP"
