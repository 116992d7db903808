# The gate at a scan chain's end: chain ends that a flop drives reach
# scan_out through an AND with the buffered scan_en and a port buffer, so
# that scan_out is low in functional operation (doc/interface.rst, Scan); a
# chain that ends on a block's pin is left alone. Sourced by the scan
# stitching at global placement (flow/lib/scan_stitch.tcl) and by the ECO
# stage (flow/lib/eco.tcl), which finds the gate in place.

# the instance whose output drives NET through buffers alone, and the nets on
# the way
proc source_of {net} {
  for {set step 0} {$step < 100} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $net]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list $inst $net]
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 976 "no driver within 100 buffers of [$net getName]"
}

proc new_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 977 "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# a net left inside with the name of the port that it no longer reaches is
# renamed: in the written netlist the two would be one, so that the chain's
# end and the port buffer drove it together and the chain end's other loads
# read the gated port (sign-off's structure and equivalence checks found
# three such loops and two registers whose next state changed, run
# engine_eco_2)
proc rename_inner {block port prefix} {
  set name [$port getName]
  set inner [$block findNet $name]
  if {$inner ne "NULL" && $inner ne [$port getNet]} {
    set suffix [string map {[ _ ] ""} $name]
    $inner rename "${prefix}_chain_$suffix"
    utl::info FLW 986 "$name: the inner net of that name renamed ${prefix}_chain_$suffix"
  }
}

proc gate_scan_outputs {block gate_cell buffer_cell prefix} {
  set enable [$block findBTerm scan_en]
  if {$enable eq "NULL"} {
    utl::error FLW 978 "no scan_en port"
  }
  # the enable after its input buffer, if it has one
  set enable_net [$enable getNet]
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set enable_net [[[$iterm getInst] findITerm Y] getNet]
      break
    }
  }
  set gated 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match scan_out* $name]} {
      continue
    }
    set net [$port getNet]
    lassign [source_of $net] driver first
    if {$driver eq "" || [[$driver getMaster] getType] ne "CORE"} {
      utl::info FLW 979 "$name: chain ends on [expr {$driver eq "" ? "a port" : [$driver getName]}], left as it is"
      continue
    }
    if {[string match AND* [[$driver getMaster] getName]]} {
      utl::info FLW 980 "$name: already gated by [$driver getName]"
      rename_inner $block $port $prefix
      continue
    }
    # the gate and the port buffer stand at the port, inside the core
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 300)}]
    set suffix [string map {[ _ ] ""} $name]
    set gate [new_cell $gate_cell ${prefix}_gate_$suffix $x $y]
    set buffer [new_cell $buffer_cell ${prefix}_port_$suffix $x $y]
    set inner [odb::dbNet_create $block ${prefix}_gated_$suffix]
    set outer [odb::dbNet_create $block ${prefix}_out_$suffix]
    $port disconnect
    rename_inner $block $port $prefix
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
    $port connect $outer
    utl::info FLW 981 "$name: chain end [$driver getName] gated by scan_en ([$enable_net getName])"
    incr gated
  }
  return $gated
}
