source $::env(FLOW_LIB)/floorplan.tcl

# a wide and a narrow macro sharing an address make one 160-bit pair
set wides [insts_of_master fakeram_256x128]
set narrows [insts_of_master fakeram7_256x32]
require_count $wides 2 "fakeram_256x128 macros"
require_count $narrows 2 "fakeram7_256x32 macros"
set pairs [pair_by_net $wides $narrows addr_in[0]]

# pair L carries every luma segment, so it takes the south end, nearer the
# engine's input pins
set luma [lsearch -all -index 0 -glob [lmap pair $pairs {list [[lindex $pair 0] getName] $pair}] u_l_*]
if {[llength $luma] != 1} {
  utl::error FLW 904 "expected one luma pair (u_l_*), found [llength $luma]"
}
set pairs [concat [lreplace $pairs $luma $luma] [list [lindex $pairs $luma]]]

# the wide macros stack on the west edge and the narrow ones stand east of
# them at the north and south ends, all pins east; the middle of the second
# column stays open, so the wide macros' pins behind a narrow one reach the
# logic along the channel between the columns
set channel 10.0
lassign [core_box] core_x core_y core_right core_top
lassign [lindex $pairs 0] north_wide north_narrow
lassign [lindex $pairs 1] south_wide south_narrow
lassign [master_size $north_wide] wide_width wide_height
lassign [master_size $north_narrow] narrow_width narrow_height
place_box $north_wide $core_x [expr {$core_top - $wide_height}] R180
place_box $south_wide $core_x $core_y MY
set x [expr {$core_x + $wide_width + $channel}]
place_box $north_narrow $x [expr {$core_top - $narrow_height}] R180
place_box $south_narrow $x $core_y MY

# gaps that kept no rows keep no cells either
block_channels [expr {$::env(TAP_ROW_MIN_WIDTH) + 2 * $::env(MACRO_ROWS_HALO_X)}]
