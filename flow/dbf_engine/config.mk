include $(dir $(lastword $(MAKEFILE_LIST)))setup.mk

# floorplan: 2:1 sized for 54% after placement. About 8,600 um2 of placed cells
# at 54% and 3,511 um2 of macros with their halos give 100 x 200 um
export DIE_AREA = 0 0 100.224 200.88
export CORE_AREA = 0.756 1.08 99.468 199.8
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(REPO_DIR)/flow/lib/tapcell.tcl
export TAP_ROW_MIN_WIDTH = 8
export IO_CONSTRAINTS = $(BLOCK_DIR)/pins.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export FLOW_LIB = $(REPO_DIR)/flow/lib

# signals on M2 to M5, grid to M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
export PRE_DETAIL_PLACE_TCL = $(FLOW_LIB)/evict.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/supply.tcl
export POST_RESIZE_TCL = $(FLOW_LIB)/supply.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/supply.tcl

# timing is read from scripts/check_placed.tcl; the stock metrics take minutes a stage here
export SKIP_REPORT_METRICS = 1
