source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/pins.tcl

# every port on the channel (east) edge, north to south; clock in the middle
pins_along_edge right {
  lb_in_*
  win_out_*
  {clk rst_n ctl_* scan_*}
  win_in_*
  edge_in_*
} 0.02 0.98
