source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/pins.tcl

# every port on the channel (east) edge, north to south; clock in the middle.
# The line-buffer and edge buses, which the top broadcasts to all four
# engines, stand at the south end, which in every engine's orientation faces
# the channel between the engine rows, so that each of their nets serves the
# four engines around the crossing of the channels; the window buses, one set
# an engine, stand at the north end, which faces the die's north edge or the
# south band
pins_along_edge right {
  win_out_*
  win_in_*
  {clk rst_n ctl_* scan_*}
  edge_in_*
  lb_in_*
} 0.02 0.98
