# clock wires are drawn on M5, whose resistance is well under the platform's
# estimate for clock nets
set_wire_rc -clock -layer M5

# the tree builder balances macros on a tree of their own, which clocked them
# well ahead of the registers; their clock pins leave the net here and join the
# nearest register leaf once the tree is built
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
