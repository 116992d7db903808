# The top's clock tree steps after the tree builder: the flow's own
# (flow/lib/cts_post.tcl: the SRAM clock branches, the constraints again with
# the tree, timing repair and legalization), then a design repair and a
# second timing repair.
#
# The flow's own steps repair timing but not slew and capacitance, and the
# top's long nets (the queues' heads to the north engines' window slices, the
# engines' clock gate enables, the send stages' scan enables) reached the
# tree with 457 pins over the slew limit; on run top_cts_13's database a
# design repair left 22 and took setup from -170.2 to -138.9 ps
# (runs/top_cts_13.rst). With no repair after global route at the top
# (SKIP_INCREMENTAL_REPAIR), such nets reached sign-off with up to 4.47 ns of
# slew (runs/top_route_13.rst). The margins are the ones of that trial.
#
# The trunks and region buffers (flow/weta_dbf/cts_pre.tcl) keep their cells:
# the repairs may not resize or swap them.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clk_trunk_* [$inst getName]] || [string match clk_region_*_buffer [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 948 "$kept trunk and region buffers kept out of the repairs"
source $::env(FLOW_LIB)/cts_post.tcl

utl::info FLW 939 [format "before the design repair: %d slew, %d capacitance, %d fanout violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
repair_design -slew_margin 10 -cap_margin 10
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 940 [format "after the design repair: %d slew, %d capacitance, %d fanout violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_worst_slack -max
report_worst_slack -min
