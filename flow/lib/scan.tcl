source $::env(FLOW_LIB)/floorplan.tcl

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::scan_master} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    utl::error FLW 941 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set ::scan_master SDFHx1_ASAP7_75t_L
