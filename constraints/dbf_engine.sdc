# mode and tree state
# The flow reads this file without SIGNOFF_MODE and times the functional mode
# with scan_en left free. Sign-off names the mode, func or shift.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE is $mode, and these constraints know func and shift"
}
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clock
set clk_period 943
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so they take twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# scan enable
# Sign-off holds scan_en low in func and high in shift. The flow leaves it
# free, so that the shift paths are timed and get their hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# drivers and loads
# The Liberty views are written with TIMING_MODEL set and no driving cells,
# because a driver on the clock port is counted into every arc of the model,
# and the top times its own drivers into the engine's pins.
set_load 5 [all_outputs]
if {![info exists ::env(TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
}

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

set port_budget 500
set scan_budget [expr {0.3 * $clk_period}]
if {$mode eq "shift"} {
  set port_budget [expr {0.3 * $clk_period}]
}

# window, edge, line-buffer and control ports
set data_in [get_ports -filter "direction == input" {edge_in_* win_in_* lb_in_* win_out_* ctl_*}]
set data_out [get_ports -filter "direction == output" {edge_in_* win_in_* lb_in_* win_out_* ctl_*}]
set_input_delay {*}$clk_edge -max $port_budget $data_in
set_input_delay {*}$clk_edge -min 0 $data_in
set_output_delay {*}$clk_edge -max $port_budget $data_out
set_output_delay {*}$clk_edge -min 0 $data_out

# reset
# rst_n also opens the pass clock gate, which sits near the root of the tree
# and so is clocked about 300 ps ahead of the registers; a tighter budget
# leaves that gate's enable its setup
set reset_budget 200
if {$mode eq "shift"} {
  set reset_budget $port_budget
}
set_input_delay {*}$clk_edge -max $reset_budget [get_ports rst_n]
set_input_delay {*}$clk_edge -min 0 [get_ports rst_n]

# scan
# The flow times scan_en at the functional period only to repair the hold of
# the shift paths. Sign-off holds it by case analysis in func and times it in
# shift at 10 ns, so in the flow it counts no delay outside the engine.
set scan_in [get_ports {scan_en scan_in*}]
set scan_out [get_ports {scan_out*}]
set_input_delay {*}$clk_edge -max $scan_budget $scan_in
set_input_delay {*}$clk_edge -min 0 $scan_in
set_output_delay {*}$clk_edge -max $scan_budget $scan_out
set_output_delay {*}$clk_edge -min 0 $scan_out
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$clk_edge -max 0 [get_ports scan_en]
}
