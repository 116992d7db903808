source $::env(FLOW_LIB)/floorplan.tcl

# window output stages move before the scan chains are stitched by location
source [file join [file dirname [info script]] port_place.tcl]
source $::env(FLOW_LIB)/scan_stitch.tcl

# the channel between the engine columns opens to the repair that follows
set block [ord::get_db_block]
set engines [insts_of_master dbf_engine]
set west [tcl::mathfunc::min {*}[lmap inst $engines {[$inst getBBox] xMax}]]
set east [tcl::mathfunc::max {*}[lmap inst $engines {[$inst getBBox] xMin}]]
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= $west && [$box xMax] <= $east} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
if {$opened != 1} {
  utl::error FLW 933 "$opened blockages in the channel between the engine columns, not 1"
}
utl::info FLW 934 "channel between the engine columns opened to repair buffers"
