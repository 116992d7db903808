source $::env(SCRIPTS_DIR)/load.tcl

# one corner a session: with several loaded, the fast view took the slow
# corner's clock-to-output
set corner $::env(VIEW_CORNER)
if {[llength $::env(CORNERS)] != 1 || $::env(CORNERS) ne $corner} {
  utl::error FLW 961 "views need CORNERS=$corner alone, not '$::env(CORNERS)'"
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# the constraints without driving cells; a routed source gives its tree and
# extraction, one after the tree its tree with placement parasitics, and an
# earlier one (for synthesis of the top only) ideal clocks
set ::env(TIMING_MODEL) 1
set routed [expr {$::env(VIEW_SOURCE) eq "6_final"}]
set ::clock_tree_built [expr {[string index $::env(VIEW_SOURCE) 0] >= 4}]
source $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set out $::env(VIEW_DIR)
file mkdir $out
set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
report_clock_min_period
