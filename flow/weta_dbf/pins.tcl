source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/pins.tcl

# input streams on the west edge, metadata beside its grid SRAMs in the north
pins_along_edge left {
  meta_in_*
  pix_in_*
} 0.02 0.98

# register port, clocks, resets and scan on the south edge
pins_along_edge bottom {
  {reg_clk reg_rst_n reg_*}
  {clk rst_n}
  scan_*
} 0.05 0.60

# output stream on the east edge, in the south band below the engines
pins_along_edge right {
  pix_out_*
} 0.83 0.995
