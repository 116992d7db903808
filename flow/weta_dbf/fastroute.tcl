source $::env(FLOW_LIB)/fastroute.tcl

# Over the engines the top routes on M6 between the engines' straps and on M7,
# with no cell or pin beneath to reach: the straps are already obstructions in
# the global router's grid, so these layers need no further reserve. The
# horizontal crossings over the north-west engine overflowed M6 at the 10%
# reserve (runs/top_route_3.rst).
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0
