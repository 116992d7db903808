include $(dir $(lastword $(MAKEFILE_LIST)))setup.mk

# floorplan: 2:1 sized for 54% after placement with scan flops. About 9,200 um2
# of placed cells at 54% and 3,511 um2 of macros with their halos give 103 x 205 um
export DIE_AREA = 0 0 102.816 205.2
export CORE_AREA = 0.756 1.08 102.06 204.12
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(REPO_DIR)/flow/lib/tapcell.tcl
export TAP_ROW_MIN_WIDTH = 8
export IO_CONSTRAINTS = $(BLOCK_DIR)/pins.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export FLOW_LIB = $(REPO_DIR)/flow/lib

# scan: every flop swapped after the floorplan, four chains stitched by
# location after global placement
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_swap.tcl
export SCAN_CHAINS = 4
export SCAN_ROW_UM = 2.16
export SCAN_PORT_SIDE = right
# the chain ends reach scan_out through a gate with scan_en, put in at the
# stitching, so that scan_out is low in functional operation from placement
# on (the ECO stage put it in after routing, at the cost of a detailed route)
export SCAN_GATE_OUTPUTS = 1

# signals on M2 to M5, grid to M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# pins at least five M4 tracks (0.24 um) apart, so that each bus spreads
# over at least four fifths of its share of the edge (0.30 um a pin): placed
# for wire length alone, the window buses stood in a third of their share,
# and the top's global route overflowed beside them over the south engines
# (runs/top_route_9.rst)
export PLACE_PINS_ARGS = -min_distance 5 -min_distance_in_tracks

# placement
export PLACE_DENSITY = 0.62
# slew repair with a 30% margin: on placement estimates, 80 scan-enable
# loads were judged within the 320 ps limit and read up to 400.7 ps once
# routed (runs/engine_route_4.rst)
export SLEW_MARGIN = 30
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
export PRE_DETAIL_PLACE_TCL = $(FLOW_LIB)/evict.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_LIB)/supply.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/supply.tcl

# clock tree: SRAM clock pins on the register leaves, then repair against the
# constraints with propagated clocks at both corners
export PRE_CTS_TCL = $(FLOW_LIB)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_LIB)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC := $(SDC_FILE)
export MACRO_CLOCK_PINS = fakeram_256x128/clk fakeram7_256x32/clk
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# the RTL's ICGx1 gates are swapped to ICGx5; the pass gate alone stays on the
# root net, the rest of its sinks behind one buffer; a BUFx16f tree without
# dummy loads (runs/engine_cts_4.rst)
export CTS_GATE_CELL = ICGx5_ASAP7_75t_L
export CTS_ROOT_BRANCH = u_pass_gate.u_icg/CLK
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx16f_ASAP7_75t_L -dont_use_dummy_load

# routing
export FASTROUTE_TCL = $(FLOW_LIB)/fastroute.tcl

# timing is read from scripts/check_placed.tcl; the stock metrics take minutes a stage here
export SKIP_REPORT_METRICS = 1
