source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/pins.tcl

# input streams on the west edge, metadata beside its grid SRAMs in the north
pins_along_edge left {
  meta_in_*
  pix_in_*
} 0.02 0.98

# register port, its clock and the resets, and scan on the south edge
pins_along_edge bottom {
  {reg_clk reg_rst_n reg_*}
  rst_n
  scan_*
} 0.05 0.60

# output stream on the east edge, in the south band below the engines
lassign [master_size [lindex [insts_of_master dbf_engine] 0]] engine_width engine_height
lassign [die_box] die_x die_y die_right die_top
lassign [core_box] core_x core_y core_right core_top
set band [expr {$core_top - 2 * $engine_height - 12.0 - 2.0 - $die_y}]
pins_along_edge right {
  pix_out_*
} [expr {1.0 - $band / ($die_top - $die_y)}] 0.995

# clk on the west edge level with the channel between the engine rows: the
# engines' clock gates stand at the channel's west end, from which all four
# engine clock pins lie within 190 um, and the top's register tree starts
# there, halfway up the west column (doc/plan.rst, Clocking)
set crossing [expr {$core_top - $engine_height - 6.0}]
set_io_pin_constraint -pin_names clk -region left:[format %.3f [expr {$crossing - 1.0}]]-[format %.3f [expr {$crossing + 1.0}]]
utl::info FLW 913 [format "clk on left at %.1f um" $crossing]
