Top global routes 16 and 17: balanced trunks, then the registered status
========================================================================

What ran
--------

Run top_grt_16: commit 761e2dc, ``make grt-weta_dbf NUM_CORES=6`` from the
floorplan (synthesis of run top_cts_14 kept) on the engine views written
from the engine's global route. The placement reproduced run top_cts_14's
(the placement step's log gives the same cells and spots); the tree took
the trunk settings of the trial in ``runs/top_cts_14.rst`` (the gates' trunk
and the engines' own buffers in low-threshold cells, one more buffer on the
column's upper trunk, trunk and region buffers kept out of the repairs).

Run top_grt_17: commit 011704f (the status register reads ``busy``
through a register, below), ``make grt-weta_dbf NUM_CORES=6`` from
synthesis in a work tree with its own build folder, on the same engine
views, beside run top_grt_16's global route and the engine's ECO round.

After the tree
--------------

Separate session on each ``4_cts.odb`` (placement parasitics, clock wires on
M5 as in the flow, the SDC sourced again with ``clock_tree_built``, both
corners; late clock arrivals at the slow corner, 5th to 95th percentile):

.. list-table::
   :header-rows: 1

   * - Figure
     - top_cts_14
     - top_grt_16
     - top_grt_17
   * - Setup, flow estimate after the tree stage
     - -289.76 ps
     - -350.75 ps
     - -205.49 ps
   * - Setup, separate session
     - -289.8 ps, 116 endpoints, TNS -4.50 ns
     - -350.8 ps, 114 endpoints, TNS -2.12 ns
     - -205.5 ps, 226 endpoints, TNS -6.39 ns
   * - Worst but the status read
     - -105.2 ps (queue 0 to engine 1's slice)
     - -68.8 ps (engine 1's slice)
     - (the status read no longer fails)
   * - Hold, flow estimate / separate session (fast)
     - -23.24 / -33.8 ps
     - -23.24 / -23.2 ps
     - -33.60 / -33.6 ps
   * - Slew violations after the design repair
     - 65
     - 63
     - 77
   * - South band flops
     - 489.1 to 512.9 ps
     - 489.1 to 512.9 ps
     - 489.7 to 520.6 ps
   * - West column, lower part
     - 408.7 to 482.3 ps
     - 453.4 to 526.9 ps
     - 457.1 to 560.1 ps
   * - West column, upper part and column channel
     - 426.7 to 506.1 ps
     - 487.7 to 567.1 ps
     - 476.9 to 627.6 ps
   * - Engine clock pins (the engines' flops add 238.8 to 316.4 ps)
     - 266.5 to 276.2 ps
     - 266.6 to 269.8 ps
     - 266.6 to 269.9 ps

In run top_grt_16 the status read
(``u_regs/u_bridge/held_rdata[0]``, -350.8 ps) stood 282 ps behind the
next endpoint: ``busy``, the OR of the four units' states, ran from the
dispatch's edge queue in the column's upper part (clock about 500 ps)
through the status read select to the register bridge in the south band.
The registered ``busy`` (commit 011704f; the top's bench, coverage and
mutants pass on it in ``signoff run signoff/weta_dbf.toml --only
lock,design,bench,coverage,mutants``: 5 groups pass, window 593 and filter
1370 cycles as before) took it off the list in run top_grt_17. That run's
synthesis differs, so its placement does too: its worst endpoints are the
engines' clock gate enables (engine 0 -205.5 ps, engine 1 -131.0 ps, -23.7
ps in run top_grt_16), then the north engines' window input slices (-111.0
ps, 152 endpoints) and the scan outputs (-82.9 ps).

The gate enables stay a structural miss: the gates clock at 217 ps, the
engines' root, while the enable's sources (the dispatch's window slots, the
input slices, the engine's ``ctl_idle``, the register block's filter clear)
launch at about 500 ps with the top's flops, so the enable has about 660 ps
less the gate's 40 to 50 ps setup, and the placement decides whether its OR
and wires fit.

Global route of run top_grt_16
------------------------------

The level's script, 20 extra rounds with ``-allow_congestion``, 75 min
beside the engine's route and run top_grt_17::

  Layer   Resource   Demand   Usage   Max H / Max V / Total overflow
  M3      1644481    598087   36.37%   0 / 5 / 100
  M4      1388765    385750   27.78%   5 / 0 / 626
  M5      1590921    421510   26.49%   0 / 6 / 236
  M6      2408143    510843   21.21%  10 / 0 / 5368
  M7      3590710    573165   15.96%   1 / 5 / 245
  Total  11897585   2841124   23.88%  16 / 16 / 6575

Total overflow 6,575 against 2,797 in run top_route_13. By place (the
congestion report's 3,989 markers binned on the floorplan):

.. list-table::
   :header-rows: 1

   * - Place
     - Markers
     - Overflow
     - Nets named most
   * - Over the south-west engine
     - 2,321
     - 2,954
     - repair buffers' nets, the window slices' own nets, ``engine_win_data``, ``win_out_data``, ``lb_in_data``
   * - Over the south-east engine
     - 926
     - 1,034
     - the queues' nets, ``engine_win_data``, repair buffers' nets
   * - Column channel
     - 312
     - 487
     - the queues' nets, repair buffers' nets, ``win_out_data``
   * - Over the north engines
     - 430
     - 578
     - the queues' nets, repair buffers' nets

.. image:: top_grt_16.png

Global route of run top_grt_16 (``openroad -python scripts/placement_map.py
5_1_grt.odb top_grt_16.png 2 congestion-5.rpt``): engines and SRAMs in red,
the congestion markers in magenta. They stand over the south engines beside
the column channel, from the south engines' window pins (at the south end
of their pin edges) to about 180 um up, and at the crossing of the
channels.

The queues at the channel's south mouth took the south engines' window
outputs off the south-west engine, but the queue heads' way north to the
north engines' input slices, the slices' own nets and the buffers that
the repairs put on them now all climb beside the channel, over the south
engines' window pins: M6, which the engines' grid shares, runs out there
first. The placement step trades congestion in the south band (run
top_route_13, where the detailed route left 15,846 of its violations around
the queues' squares) for congestion by the channel; neither form routes.
No detailed route was started.

A count of the capacity, from the floorplan and the track pitches of the
global router's log (reasoning, not a run): the 12 um column channel holds
about 333 vertical tracks on M3 (0.036 um), 250 on M5 (0.048 um) and 187 on
M7 (0.064 um), less the grid's straps. The north engines' window buses
(two of 161 inputs and two of 163 outputs, 648 nets) start at the north end
of their pin edges and run the channel's length to the south band, and
beside the south engines' window pins at the channel's south end the south
engines' own 648 nets and the queue heads' right-context buses join them.
Over the engines only M6 (horizontal, shared with the engines' straps) and
M7 (vertical) are free, so the spill goes onto M6 sideways first, which is
where the overflow stands.

Global route of run top_grt_17
------------------------------

The same script, 80 min beside run top_grt_16's route, the engine's sign-off
run and CI: total overflow 7,949 (M3 354, M4 729, M5 313, M6 6,074, M7 457),
in the same places: over the south-west engine 2,662 markers (3,443
overflow), over the south-east engine 951 (1,135), the column channel 292
(433), over the north engines 487 (574). The registered status moved the
placement, not the congestion.

Trial, run top_grt_18: input slices beside their engines' pins
---------------------------------------------------------------

Commit 2932d4e, ``make grt-weta_dbf NUM_CORES=6
TOP_ARGS=GATHER_INPUT_SLICES=1`` from synthesis in the main build folder, on
the views of the routed engine (``make views-dbf_engine`` after run
engine_rebuild_1). The placement step put each engine's window input slice
on the free ground nearest its input pins::

  [INFO FLW-0936] 1307 cells of g_engine[0].u_win_slice/ gathered at (83.2, 355.2), 160.7 um from (199.4, 399.7)
  [INFO FLW-0936] 1258 cells of g_engine[1].u_win_slice/ gathered at (83.2, 333.2), 194.9 um from (211.5, 399.7)
  [INFO FLW-0936] 1163 cells of g_engine[2].u_win_slice/ gathered at (262.8, 38.8), 136.5 um from (211.5, 124.0)
  [INFO FLW-0936] 1164 cells of g_engine[3].u_win_slice/ gathered at (132.8, 38.8), 151.7 um from (199.4, 124.0)

The south engines' slices went to the band's ends, since the queues hold
the ground at the channel's mouth. After the tree: -853.97 ps after the
flow's own repair, 700 slew pins before the design repair and 270 after,
-848.73 ps at the stage's end (hold -30.03 ps): every slice now stands 136
to 195 um from its engine, on top of the way from the queues. The setting
stays off. Its global route had not ended when these records were written
(in its 19th extra round after 1 h 34 min); its overflow is not recorded.

Verdict
-------

Kept: the tree settings (the column's trunks and the south band within 16
ps on their means; the engines' flops about 505 to 586 ps against the top's
453 to 567 ps in run top_grt_16, 5th to 95th percentile, placement
parasitics) and the registered status. Open: the global route overflows by
6,575 to 7,949 beside the column channel over the south engines, so no
detailed route was started; the engines' gate enables; the window input
slices of the north engines (-68.8 to -111.0 ps).
