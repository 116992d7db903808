# The top's global route. The flow's own script (global_route.tcl) routes the
# nets again after its power recovery with the incremental router, which stops
# on any overflow (GRT-0116) whatever the first route allowed; the top's route
# ends after its extra rounds with a few tracks over capacity beside the
# column channel over the south engines, which the detailed router settles
# (runs/top_route_11.rst, runs/top_route_12.rst). This script is that script's
# path for a level with SKIP_INCREMENTAL_REPAIR and no power recovery: pin
# access, the global route with GLOBAL_ROUTE_ARGS (-allow_congestion in
# flow/weta_dbf/config.mk), the parasitics estimate, the guides and the
# database. The antennas are repaired after the detailed route (detail_route.tcl).
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

foreach {name value} {SKIP_INCREMENTAL_REPAIR 1 RECOVER_POWER 0} {
  if {![info exists ::env($name)] || $::env($name) != $value} {
    utl::error FLW 965 "grt_weta_dbf.tcl needs $name=$value"
  }
}

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$additional_args

log_cmd global_route -congestion_report_file $::global_route_congestion_report \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
log_cmd estimate_parasitics -global_routing
report_metrics 5 "global route"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
