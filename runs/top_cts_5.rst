Top clock tree 5: port registers on the closed-channel floorplan
================================================================

``make cts-weta_dbf NUM_CORES=6`` on commit a31fca3: the RTL with the
engines' input slices, the dispatch's head registers and the registered
engine counters (commits 8c76068, b3e82c2, b906521), on the floorplan of run
top_route_6 (no rows between the engine columns, the channel between the
engine rows blocked, cells over the engines moved west or south of them).
Engine views of run engine_eco_2. Synthesis: 48,011 cells, 43,896 of them
neither buffers nor ties (sign-off ``size`` passes, at most 48,000).

The tree stage inserted 3,000 hold buffers and ended at setup -279.76 ps by
its own estimate. Timing of its database in a separate session (placement
parasitics, propagated clocks, slow corner): setup -280.5 ps, TNS -310.4 ns on
2,467 endpoints, against -332.9 ps, -291.2 ns and 2,854 in run top_route_6.

::

  CLASS g_engine[1].u_clock_gate -> u_dispatch n=737 worst=-280.5  ... -> u_dispatch/lb_in_data[128]$_DFFE_PP_/D
  CLASS u_dispatch -> u_dispatch               n=182 worst=-279.5  u_dispatch/bottom_engine[0]$_SDFFE_PN0P_/CLK -> u_dispatch/block_data[135]$_DFFE_PP_/D
  CLASS u_dispatch -> u_engine0                n=241 worst=-272.4  u_dispatch/lb_in_data[227]$_DFFE_PP_/CLK -> u_engine0/lb_in_data[227]
  CLASS g_engine[3].u_win_slice -> g_engine[3].u_clock_gate n=1 worst=-254.9
  CLASS g_engine[0].u_win_slice -> u_engine0   n=1   worst=-214.6  ... out_data[156] -> u_engine0/win_in_data[156]

The registers took the logic off the ports, but the wires stayed: the slice
at ``u_engine0``'s window pins drives its pin through an ``INVx1`` whose
output wire runs 38.5 fF unbuffered over the engine (582.5 ps, 593 ps slew),
and the line-buffer word reaches the engines' pins through two unbuffered
segments of 50 and 61 fF (460 ps). ``lb_in_ready`` of ``u_engine1`` reaches
the dispatch through a 57 fF segment (309.5 ps) ahead of the word's
selection logic. Inside the dispatch, the head registers' load enable runs
from ``bottom_engine`` through 14 buffers (1,140 ps), because the head
registers stand by the output collector in the south band while their pop
depends on the engines' slices and the line buffer.

The next run (top_cts_6) puts rows back between the engine columns for the
repair buffers, with the eviction changed so that a route's buffers stay on
one side. The dispatch's spread is not addressed.
