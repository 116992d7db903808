source $::env(FLOW_LIB)/floorplan.tcl

# a wide and a narrow macro sharing an address make one 160-bit pair
set wides [insts_of_master fakeram_256x128]
set narrows [insts_of_master fakeram7_256x32]
require_count $wides 2 "fakeram_256x128 macros"
require_count $narrows 2 "fakeram7_256x32 macros"
set pairs [pair_by_net $wides $narrows addr_in[0]]

# pair L carries every luma segment, so it takes the column next to the logic
set luma [lsearch -all -index 0 -glob [lmap pair $pairs {list [[lindex $pair 0] getName] $pair}] u_l_*]
if {[llength $luma] != 1} {
  utl::error FLW 904 "expected one luma pair (u_l_*), found [llength $luma]"
}
set pairs [concat [lreplace $pairs $luma $luma] [list [lindex $pairs $luma]]]

# two columns on the west edge, pins east; two 84 um macros don't stack in 150 um,
# so the outer column's pins reach the logic through a routing channel and the band
set channel 10.0
lassign [core_box] core_x core_y core_right core_top
set x $core_x
foreach pair $pairs {
  lassign $pair wide narrow
  lassign [master_size $wide] wide_width wide_height

  # control pins of both toward the band between them
  place_box $wide $x [expr {$core_top - $wide_height}] R180
  place_box $narrow $x $core_y MY

  set x [expr {$x + $wide_width + $channel}]
}

# gaps that kept no rows keep no cells either
block_channels [expr {$::env(TAP_ROW_MIN_WIDTH) + 2 * $::env(MACRO_ROWS_HALO_X)}]
