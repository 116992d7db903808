source $::env(FLOW_LIB)/floorplan.tcl

source $::env(FLOW_LIB)/scan_stitch.tcl

# the engine channels open to the repair that follows
set block [ord::get_db_block]
set engines [insts_of_master dbf_engine]
set west [tcl::mathfunc::min {*}[lmap inst $engines {[$inst getBBox] xMin}]]
set south [tcl::mathfunc::min {*}[lmap inst $engines {[$inst getBBox] yMin}]]
set east [tcl::mathfunc::max {*}[lmap inst $engines {[$inst getBBox] xMax}]]
set north [tcl::mathfunc::max {*}[lmap inst $engines {[$inst getBBox] yMax}]]
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= $west && [$box xMax] <= $east && [$box yMin] >= $south && [$box yMax] <= $north} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
if {$opened != 2} {
  utl::error FLW 933 "$opened blockages between the engines, not 2"
}
utl::info FLW 934 "both engine channels opened to repair buffers"
