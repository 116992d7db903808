Top route 9: the engine's broadcast buses moved to the crossing of the channels
==============================================================================

Why
---

Run top_route_8 ended its global route with 1,374 markers, all over the
south engines and in the channel between the engine columns. A count on a
placement of this session of the same flow (commit 72fb9a7, engine views
from its global route; the run was stopped after placement, since its global
route would repeat top_route_8's) showed where each engine's nets end: every
net of the 240-bit line-buffer bus ``lb_in``, which the top broadcasts to the
four engines, joined pins at y 408 to 436 um on the north engines and at y 88
to 116 um on the south engines, so that 240 nets ran the length of the
channel; the south engines' window inputs came from slices in the south band.

Change
------

The engine's pin order on its channel edge (``flow/dbf_engine/pins.tcl``),
north to south in R0: ``win_out``, ``win_in``, clock, reset, control and
scan, ``edge_in``, ``lb_in`` (before: ``lb_in``, ``win_out``, control,
``win_in``, ``edge_in``). In every orientation of the top the south end of
an engine's edge faces the channel between the engine rows, so the two
broadcast buses end near the crossing of the channels, and the window buses
at the die's north edge (north engines) or beside the south band (south
engines). The engine was rebuilt with it from its floorplan (run
engine_route_5, in the same worktree, with the scan gate at the stitching
and the slew margin of that record), its views written from its global route
(``make views-grt-dbf_engine``), and the top ran from synthesis by ``make
cts-weta_dbf NUM_CORES=8`` (40 minutes) and global route by hand, as in
top_route_8 (``do-5_1_grt`` with ``-congestion_iterations 15
-congestion_report_iter_step 5 -verbose -allow_congestion``), 53 minutes at
eight threads beside the engine's detailed route.

Where the nets end now (``3_place.odb``), by engine pin group::

  u_engine0 R0    lb_in pins y 322-345: other ends on the three other engines' lb_in pins and 230 channel buffers
                  win_in y 403-419: 163 channel buffers;  win_out y 419-435: 139 channel, 44 west column
  u_engine2 R180  lb_in pins y 178-201;  win_in y 105-121: 166 in the south band;  win_out y 89-105: 157 in the south band
  u_engine3 MX    lb_in pins y 178-201;  win_in y 105-121: 162 in the south band;  win_out y 89-105: 155 in the south band

The line-buffer bus now spans 120 um across the crossing instead of 320 um.
The pin placer put each group in about a third of its share of the edge
(``win_in`` in 16 um of its 50 um), for wire length.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_8 (old pin order)
     - top_route_9 (this run)
   * - Buffers moved into the column channel, other cells evicted (FLW-0932)
     - 1,812 / 745
     - 1,986 / 532
   * - Hold buffers after the tree (RSZ-0032)
     - 3,051
     - 3,101
   * - Setup after the tree, flow estimate
     - -257.24 ps
     - -464.69 ps
   * - Congestion markers after 5 / 10 / 15 extra rounds
     - 3,649 / 1,818 / 1,358
     - 1,882 / 1,419 / 1,082
   * - Markers at the end (``congestion.rpt``, GRT-0116)
     - 1,374
     - 1,101

Markers of this run by place (session count of the marker boxes): after 15
rounds 570 over the south-west engine (566 horizontal), 494 over the
south-east engine (491 horizontal), 18 in the column channel, none over the
north engines, the west column or the south band. After 10 rounds the
horizontal markers over the south engines lie between y 98 and 129 um
(quartiles), beside the south engines' window pins (y 89 to 121), and the
nets named in them are mostly ``engine_win_data`` (the slices' outputs to the
engines' ``win_in``), ``win_out_data`` and dispatch nets: the window buses of
the two south engines, 650 nets entering the channel in 32 um of its height,
detour over the engines on M6.

Timing after the tree, read in a separate session with the project's SDC
sourced again after ``set clock_tree_built 1`` (placement parasitics, slow
corner): setup -424.6 ps, TNS -234.6 ns. The worst paths run in the
dispatch from the window-output heads (``head_valid``) through the output
select to the ``block_data`` registers, with 1,316 ps of data delay, most of
it in long placement wires between buffers: the north engines' window outputs
now stand at the die's north edge, about 60 um farther from the south band
than before. The register bridge's path from ``reg_clk`` to ``held_rdata``
reads -112.6 ps against its 943 ps max_delay.

Verdict: the pin order halves the markers after five rounds and cuts the
final count by a fifth, but the global route does not converge, and setup
after the tree is 207 ps worse. Kept for the next trial, which spreads each
bus over its share of the edge (run top_route_10); the setup loss is the
dispatch's output path, which needs a register stage between the north
engines and the south band rather than a pin move.
