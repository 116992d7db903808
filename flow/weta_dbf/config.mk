include $(dir $(lastword $(MAKEFILE_LIST)))setup.mk

# floorplan: 3:2, engines of 100.2 x 200.9 um 2x2 in the north-east with 12 um
# channels (212.4 x 413.8 um), a west column of about 95 um for the SRAMs and the
# intake, and a south band of about 50 um for registers, scan and output
export DIE_AREA = 0 0 310.176 465.48
export CORE_AREA = 1.08 1.08 309.096 464.4
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(REPO_DIR)/flow/lib/tapcell.tcl
export TAP_ROW_MIN_WIDTH = 8
export IO_CONSTRAINTS = $(BLOCK_DIR)/pins.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export FLOW_LIB = $(REPO_DIR)/flow/lib

# signals on M2 to M7, M8 and M9 for the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.50
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
export PRE_DETAIL_PLACE_TCL = $(FLOW_LIB)/evict.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/supply.tcl
export POST_RESIZE_TCL = $(FLOW_LIB)/supply.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/supply.tcl

export SKIP_REPORT_METRICS = 1
