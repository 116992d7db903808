# clock wires are drawn on M5, whose resistance is well under the platform's
# estimate for clock nets
set_wire_rc -clock -layer M5

# the tree builder balances macros on a tree of their own, which clocked them
# well ahead of the registers; their clock pins leave the net here and join the
# register tree on a branch of their own once the tree is built
set block [ord::get_db_block]
set ::macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[lsearch -exact $::env(MACRO_CLOCK_PINS) "[$master getName]/$pin"] < 0} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::macro_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 951 "[llength $::macro_clocks] macro clock pins held out of the tree"

# clock gates
# The RTL instantiates ICGx1, which drives the root buffer of its gated tree
# with a slow edge. Every gate is swapped to CTS_GATE_CELL, whose footprint is
# the same height and a little wider.
if {[env_var_exists_and_non_empty CTS_GATE_CELL]} {
  set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      incr swapped
    }
  }
  utl::info FLW 955 "$swapped clock gates swapped to $::env(CTS_GATE_CELL)"
}

# root branch
# The pass gate clocks most of the engine's flops and sits on the root net with
# the other gates, so the tree builder reaches it through the same three levels
# and pads every other branch to match. One buffer here moves the rest of the
# root's sinks to a net of their own, and the root net keeps the pass gate and
# that buffer only.
if {[env_var_exists_and_non_empty CTS_ROOT_BRANCH]} {
  lassign [split $::env(CTS_ROOT_BRANCH) /] gate_name gate_pin
  set branch_pin [[$block findInst $gate_name] findITerm $gate_pin]
  set root_net [$branch_pin getNet]
  set rest_net [odb::dbNet_create $block "[$root_net getName]_rest"]
  $rest_net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    if {$iterm ne $branch_pin} {
      $iterm disconnect
      $iterm connect $rest_net
    }
  }
  set rest_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] \
    "[$root_net getName]_rest_buffer"]
  [$rest_buffer findITerm A] connect $root_net
  [$rest_buffer findITerm Y] connect $rest_net
  $rest_buffer setLocation {*}[[$branch_pin getInst] getLocation]
  $rest_buffer setPlacementStatus PLACED
  utl::info FLW 956 "$::env(CTS_ROOT_BRANCH) alone on [$root_net getName], its other sinks on [$rest_net getName]"
}
