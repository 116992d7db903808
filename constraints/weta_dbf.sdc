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

# clocks
set clk_period 943
set reg_clk_period 4000
if {$mode eq "shift"} {
  set clk_period 10000
  set reg_clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so they take twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# scan enable
# Sign-off holds scan_en low in func and high in shift. The flow leaves it
# free, so that the shift paths are timed and get their hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# drivers and loads
# The Liberty views are written with TIMING_MODEL set and no driving cells,
# because a driver on a clock port is counted into every arc of the model.
set_load 5 [all_outputs]
if {![info exists ::env(TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
}

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]

set intake_budget 424
set output_budget 377
set register_budget 2000
set scan_budget [expr {0.3 * $clk_period}]
if {$mode eq "shift"} {
  set intake_budget [expr {0.3 * $clk_period}]
  set output_budget [expr {0.3 * $clk_period}]
  set register_budget [expr {0.3 * $reg_clk_period}]
}

# sample and metadata inputs
set intake_in [get_ports -filter "direction == input" {pix_in_* meta_in_*}]
set intake_out [get_ports -filter "direction == output" {pix_in_* meta_in_*}]
set_input_delay {*}$clk_edge -max $intake_budget $intake_in
set_input_delay {*}$clk_edge -min 0 $intake_in
set_output_delay {*}$clk_edge -max $intake_budget $intake_out
set_output_delay {*}$clk_edge -min 0 $intake_out

# filtered output
set output_in [get_ports -filter "direction == input" {pix_out_*}]
set output_out [get_ports -filter "direction == output" {pix_out_*}]
set_input_delay {*}$clk_edge -max $output_budget $output_in
set_input_delay {*}$clk_edge -min 0 $output_in
set_output_delay {*}$clk_edge -max $output_budget $output_out
set_output_delay {*}$clk_edge -min 0 $output_out

# register port
set register_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_clk_edge -max $register_budget $register_in
set_input_delay {*}$reg_clk_edge -min 0 $register_in
set_output_delay {*}$reg_clk_edge -max $register_budget $register_out
set_output_delay {*}$reg_clk_edge -min 0 $register_out

# scan
set scan_in [get_ports {scan_en scan_in*}]
set scan_out [get_ports {scan_out*}]
set_input_delay {*}$clk_edge -max $scan_budget $scan_in
set_input_delay {*}$clk_edge -min 0 $scan_in
set_output_delay {*}$clk_edge -max $scan_budget $scan_out
set_output_delay {*}$clk_edge -min 0 $scan_out

# scan enable in the flow
# The flow times scan_en at the functional period only to repair the hold of
# the shift paths. No mode times its setup there: func holds it at 0 and shift
# runs at 10 ns. Its setup into the engines' clock gates, which their views
# require well ahead of the edge, would otherwise steer the flow's repair, so
# the flow alone drops it.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -setup -from [get_ports scan_en]
}

# resets
# rst_n and reg_rst_n assert and release at any time, asynchronously to both
# clocks. A release must reach both stages of every reset synchronizer within
# one clk period, so that the synchronizer lets go on the second or third edge.
# Removal is not timed: a release too close to an edge can only leave the
# first stage metastable, and the second stage resolves it.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register bridge crossings, reg_clk to clk
# The request toggle passes a two-flop synchronizer, and the held address,
# data and write enable are used only once the toggle has left it, at least
# one clk period after its first stage. Bounding these paths to one clk period
# keeps every held bit settled before it is used. No hold check applies
# between asynchronous clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# register bridge crossings, clk to reg_clk
# The acknowledge toggle passes a two-flop synchronizer, and the held read
# word is sampled only once the toggle has left it. One clk period bounds them
# as above. The reset state of each bridge half also reaches the other half
# through a two-flop synchronizer, and falls under the same bounds.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
