Top clock tree 7: the engines' reset stage
==========================================

``make cts-weta_dbf NUM_CORES=4`` on commit 41c3108, which adds a reset
pipeline flop for each engine (``g_engine[e].u_reset_stage``) to the RTL of
run top_cts_6, on the same floorplan and flow. Engine views of run
engine_eco_2. The tree stage inserted 2,818 hold buffers and ended at setup
-226.48 ps by its own estimate.

Timing of its database in a separate session (placement parasitics,
propagated clocks, slow corner): setup -228.2 ps, TNS -73.0 ns on 1,152
endpoints, against -121.2 ps, -20.7 ns and 966 in run top_cts_6.

::

  CLASS u_dispatch -> u_dispatch                 n=179 worst=-228.2  u_dispatch/bottom_engine[0]$_SDFFE_PN0P_/CLK -> u_dispatch/block_data[12]$_DFFE_PP_/D
  CLASS u_dispatch -> g_engine[1].u_win_slice    n=24  worst=-170.1  u_dispatch/own_offer[1]$_SDFF_PN0_/CLK -> g_engine[1].u_win_slice/out_data[27]$_DFFE_PP_/D
  CLASS g_engine[1].u_clock_gate -> u_dispatch   n=476 worst=-161.7  ... -> u_dispatch/block_data[195]$_DFFE_PP_/D
  CLASS u_dispatch -> u_line_buf                 n=87  worst=-161.0  u_dispatch/block_data[39]$_DFFE_PP_/CLK -> u_line_buf/beat_data[39]$_DFFE_PP_/D

The reset paths of run top_cts_6 (to the engines' ``rst_n`` and their gates'
enables, -60 to -103 ps) are gone; what is left at the top is the reset
synchronizer's fan-out to the registered counters (-37.8 ps). The rest moved
with the placement: the same classes as in run top_cts_6, the dispatch's head
registers and their loads from the engines, now 40 to 110 ps worse. The
global placement differs between the two runs only through the four new
flops, so the dispatch's timing follows where the placer happens to put its
head registers between the engines' pins, the output collector and the line
buffer; the register split named in run top_cts_6 addresses that, and no
setting was tuned against it. Global routing was not run on this database.
