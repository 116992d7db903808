Top clock tree 6: port registers with buffers at the engines' pins
==================================================================

Commit 247ea8c's RTL (the engines' input slices, the dispatch's head
registers, the registered engine counters and the metadata intake's free
loads) on the floorplan of commits 1f0c8da and 8bc008c: rows in the channel
between the engine columns, blocked for the global placer and opened after
it, the channel between the engine rows closed as before, repair buffers left
over an engine moved sideways into the column channel, every other cell moved
west or south of the engine block. Engine views of run engine_eco_2.

``make cts-weta_dbf NUM_CORES=6`` ran synthesis, floorplan and placement;
its tree stage stopped on 44 dispatch flops that the global placer had left
in the column channel (22 tree buffers without a row in reach,
``DPL-0036``). The eviction then took every cell but buffers and inverters
out of that channel (commit 8bc008c), and legalization and the tree stage ran
again by hand on the same global placement. Global routing ran by hand on a
copy of the tree stage's database at five threads.

::

  [INFO FLW-0961] g_engine\[0\].u_clock_gate/u_icg to (201.5, 332.1) um, 2.2 um from u_engine0/clk
  [INFO FLW-0961] g_engine\[1\].u_clock_gate/u_icg to (207.4, 332.1) um, 4.2 um from u_engine1/clk
  [INFO FLW-0932] 1746 buffers moved into the engine channel, 718 other cells west or south of the engines
  [INFO RSZ-0032] Inserted 3310 hold buffers.
  worst slack max -104.29
  worst slack min 10.00

Timing of the tree stage's database in a separate session (placement
parasitics, propagated clocks, slow corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_6
     - top_cts_5
     - this run
   * - Setup WNS (ps)
     - -332.9
     - -280.5
     - -121.2
   * - Setup TNS (ns)
     - -291.2
     - -310.4
     - -20.7
   * - Failing endpoints
     - 2,854
     - 2,467
     - 966
   * - Hold WNS (ps, flow's estimate)
     - 10.0
     - 10.0
     - 10.0
   * - Engine clock pins (ps)
     - 272 to 302
     - not read
     - 238 to 261
   * - Top flops' mean insertion by region (ps)
     - not read
     - not read
     - 452 (upper), 454 (lower), 490 (south band)

::

  CLASS u_dispatch -> u_dispatch                n=417 worst=-121.2  u_dispatch/bottom_engine[0]$_SDFFE_PN0P_/CLK -> u_dispatch/block_data[76]$_DFFE_PP_/D
  CLASS u_clk_reset -> g_engine[1].u_clock_gate n=1   worst=-103.2  u_clk_reset/u_second/CLK -> g_engine[1].u_clock_gate/u_icg/ENA
  CLASS u_clk_reset -> u_engine1                n=1   worst=-94.3   u_clk_reset/u_second/CLK -> u_engine1/rst_n
  CLASS g_engine[1].u_clock_gate -> u_dispatch  n=64  worst=-91.3   ... -> u_dispatch/block_data[170]$_DFFE_PP_/D
  CLASS u_dispatch -> u_line_buf                n=68  worst=-63.5   u_dispatch/block_data[4]$_DFFE_PP_/CLK -> u_line_buf/beat_data[4]$_DFFE_PP_/D

What is left:

- The dispatch's head registers (``block_data``) feed the output collector
  and the line buffer in the south band and the engines' slices at the
  channels' crossing, and load from the engines' pins; their load enable
  runs from ``bottom_engine`` through seven buffers, and an engine's
  ``win_out`` reaches them through 390 ps of wire. One register cannot stand
  near all of these; a register at each engine's ``win_out`` in the channel
  and a copy for the south band would split the distance.
- The synchronized reset reaches the engines' ``rst_n`` pins and their gates'
  enables from one flop, 100 to 300 um away: a reset pipeline flop for each
  engine is the next RTL change.

.. image:: top_cts_6.png

``openroad -python scripts/placement_map.py 4_cts.odb top_cts_6.png 2``.

Global route
------------

5,944 congestion markers after five extra rounds (overflow 8,135 units, 95%
of it horizontal over the two south engines), against 10,921 (21,141 units)
in run top_cts_4 and 940 in run top_route_6; 3,514 after ten extra rounds
and 2,694 after fifteen. The rounds slowed from about 2 to 7 minutes beside
the engine's route and CI, and the route was stopped in the nineteenth, at
1 h 50 min, with no database written. Of the nets that cross the south-west
engine, 749 join a cell in the west column to a buffer in the column
channel: the horizontal capacity over that engine (M6 between the engine's
straps) is what they share. Detailed routing was not started.
