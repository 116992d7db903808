Top route 13: the credit stage and the trunk names, routed, and the whole sign-off
==================================================================================

What ran
--------

Commit aeea5ef (the window output credit stage of run top_cts_13 and the
clock trunk nets named apart from their buffers, commit 004a4c3) in a work
tree with its own build folder:

- ``make grt-weta_dbf NUM_CORES=6`` from synthesis, on the engine views
  written from the first form of run engine_eco_6 (the database whose 389
  nets had lost their wires; its Liberty differs from the final views by up
  to 15.6 ps in the boundary arcs, its LEF is the same). Synthesis 1.6 min,
  global placement 14.5 min, tree 8.3 min, global route 58 min.
- The route stage's steps by hand at twelve threads, bounded as in run
  top_route_12 (``DETAILED_ROUTE_END_ITERATION=1``,
  ``SKIP_ANTENNA_REPAIR_POST_DRT=1``; the committed flow routes without
  the bound): 1 h 28 min, peak 32.9 GB.
- The engine views replaced by the final ones of run engine_eco_6 (byte for
  byte those of run engine_eco_5), then the final stage's steps by hand
  (``do-finish do-gds``, 12 threads, 9 min); no ECO round.
- The engine's sign-off folder of run engine_eco_6 copied into the build
  folder for the ``levels`` check, then ``signoff run signoff/weta_dbf.toml
  -j 8 --record`` and ``scripts/layout_checks.sh`` side by side.

After the tree
--------------

Flow estimate -277.69 ps setup, +10.0 ps hold, 3,325 hold buffers. In a
separate session (placement parasitics, slow corner) -299.4 ps, TNS -46.2
ns; the worst endpoints are the engines' clock gate enables
(``g_engine[1].u_clock_gate/u_icg/ENA`` -299.4 ps, engine 0's -180.0 ps),
the north window input slices (-186.7 ps), and engine 1's ``rst_n`` input
(-152.0 ps). Run top_cts_13, the same RTL and flow on other engine views,
read -155.08 ps (flow) and -170.2 ps (session).

The placement step gathered the north engines' send stages in the west
column, 175 and 206 um from their engines' window pins (the column channel
beside the pins holds no free ground for 1,238 and 1,340 cells), and the
four queues in the south band at (72.9 to 141.6, 25.6 to 26.9), each in a
square of half density.

Global route
------------

The level's own script, 20 extra rounds with ``-allow_congestion``::

  M3  0 / 2 / 148    M4  4 / 0 / 281    M5  0 / 2 / 108
  M6  6 / 0 / 2120   M7  0 / 4 / 140    Total 10 / 8 / 2797

(max H / max V / total overflow). The report's 1,819 markers stand over
the south-west engine (874), the south-east engine (728) and the column
channel (217). Counted from the guides of ``5_1_grt.odb`` (session
script), the M6 guides over the south-west engine belong mostly to the
queues' nets (7,513 guides) and repair buffers' nets (6,987), over the
south-east engine to repair buffers' nets (8,041) and the engines' window
input data (5,707): the south engines' window outputs now run to queues
at x 73 to 93 um, across the south-west engine, where the output-order
registers had stood beside the column channel. Run top_route_12 ended with
49 gcells over capacity.

Detailed route
--------------

49,794 violations after the first iteration (24,506 in run top_route_12),
18,133 after the second (1,990): 7,986 end-of-line keep-outs, 4,127
shorts, 2,347 metal spacings, 1,839 end-of-line spacings, 1,252 cut
spacings. 15,846 of them stand in the south band, around the four queue
squares (picture below); 1,265 in the west column, 631 in the column
channel, 189 and 183 over the south engines.

.. image:: top_route_13.png

Routed top (``openroad -python scripts/placement_map.py 6_final.odb
top_route_13.png 2 5_route_drc.rpt``): engines and SRAMs in red, the
18,133 detailed-route violations in magenta.

Sign-off
--------

``signoff run signoff/weta_dbf.toml -j 8 --record`` (started at the end of
the final stage; every group ran this time: the netlist and SPEF read, the
clock trunk names no longer collide). Groups, with their time from the
run's start::

  PASS  lock, size, placement, crossings, grid, design, coverage, corners,
        bench, gatesim, power, exceptions, constrained, sdc, mutants
  FAIL  structure    5 of 6: 36 unread inputs not listed (meta_in_data[127:96], reg_wdata[15:14], [31:30])
  FAIL  equiv        5 of 6: 8 of 3690 macro inputs differ from the synthesised netlist (u_engine0/2 scan_in)
  FAIL  parasitics   3 of 4: nothing fails under the pending row of run top_route_12: remove the row
  OPEN  electrical   1 of 13: slew 2,782 pins over at SS (worst 4.474 ns), capacitance 41 pins
  OPEN  slack        30 of 42 (below)
  FAIL  macros       15 of 16: nothing fails under the pending row of run top_route_12: remove the row
  OPEN  clocks       11 of 16: port skew 106.6 ps at SS (at most 47.2), clock slew 156.5 ps at TT (at most 60)
  FAIL  rtl          4 of 6: 21 of 9,967 registers' next states undecided; the same 8 macro inputs
  FAIL  ir           1 of 2: VSS 2.019% at 1.0 times (at most 1.6%), 14.1 mV at an SRAM clock buffer of the edge unit (10.5, 472.5)
  OPEN  lvs          6 of 7: 451 shorts
  OPEN  routing      4 of 39: the detailed route's violations by rule and layer
  OPEN  drc          3 of 20: 2,669 markers in 17 rules on 308 of 1,536 windows (444 'M4 may not bend', 422 M4 spacing ...)
  PASS  levels       the engine's run is SIGNOFF PASS
  OPEN  goals        1 of 2: bench_filter_cycles 1370 (at most 1344)

Verdict: ``SIGNOFF FAIL weta_dbf: 16 passed; failed: equiv, rtl, structure,
macros, ir, parasitics; open: routing, drc, lvs, slack, clocks, electrical,
goals`` (1 h 27 min; drc alone 5,248 s). Figures: 50,875 synthesized cells
(46,960 without buffers and ties), cell area 8,687.8 um2, wire 1.566 m,
power 253.3 mW at TT with each engine at its own run's 34.81 mW.
``runs/signoff.csv`` holds them (``--record``).

(FAIL where no pending row covered the miss: structure, equiv, rtl and ir
are new since the run before could not run them; parasitics and macros pass
their own items and failed only on the stale rows.)

Slack (sign-off, ``report.json``):

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup ``func``
     - -2,083.8 ps, 1,915 of 23,105 endpoints, 196.3 ns
     - -1,888 ps, 207 endpoints
     - -1,781 ps, 119 endpoints
   * - Hold ``func``
     - -15.6 ps, 8 endpoints
     - -30.6 ps, 47 endpoints
     - -41.3 ps, 522 endpoints
   * - Output setup ``func``
     - -174.2 ps (``scan_out[3]``)
     - -60.3 ps
     - passes
   * - ``shift``
     - setup -109.4 ps (register bridge), hold as ``func``
     - hold as ``func``
     - hold as ``func``

The worst setup path runs from ``u_dispatch/g_out[0].u_queue/out_data[125]``
in the south band to ``g_engine[1].u_win_slice/out_data[125]`` beside the
north-east engine, through a repair buffer whose input reads 4.47 ns of
slew; the worst hold paths are the queues' own scan paths
(``out_data[70]`` to ``out_data[56]/SI``). The power group reads each engine
at the 34.81 mW of its own run.

Project scripts (``scripts/layout_checks.sh``): 8 passed, 1 failed.

- Floorplans of both levels pass (top 1.503:1, SLVT 10.8% of 70,806 cells,
  eight chains over 9,788 scan flops, SRAM orientations and pin sides).
- Engine reset (2 passed) and scan (5 passed) checks on the routed engine;
  the top's scan shift through every chain of the routed top with the
  engines' netlist: passed.
- Flat timing (``scripts/flat_timing.sh``, both netlists, each engine's SPEF
  by ``read_spef -path``): setup -2,083.8 ps and hold -15.6 ps at slow in
  ``func`` (3,160 failing endpoints), setup -1,781.4 ps and hold -41.3 ps at
  fast; ``shift`` setup -109.4 ps at slow, +210.0 ps at fast, hold -41.3 ps
  at fast (483 endpoints).
- Clock report (``scripts/clock_report.sh``, every flop and SRAM clock pin
  of both levels, 48,863 sinks): FAIL on skew at every corner.

  .. list-table::
     :header-rows: 1

     * - Corner
       - Top flops (ps)
       - Engines (ps)
       - All (ps)
       - Skew (ps)
     * - slow
       - 255.8 to 557.3
       - 494.7 to 589.5
       - 255.8 to 589.5
       - 333.7
     * - typical
       - 184.4 to 445.6
       - 395.4 to 471.0
       - 184.4 to 471.0
       - 286.6
     * - fast
       - 145.4 to 383.3
       - 340.7 to 407.6
       - 145.4 to 407.6
       - 262.2

  Insertion stays within 595 ps at every corner; the skew is the top's own
  spread (301.6 ps at slow among its 9,839 sinks) and the engines standing
  late against it. ``reg_clk``: 199.0 to 304.8 ps at slow, 87 sinks.
- Activity (the top bench's dense workload run, window 1,841 to 8,088 ns)
  and static IR at 1.25 times (``scripts/ir_drop.sh``): top 1.777% VDD
  (11.20 mV), 1.912% VSS (12.05 mV), PASS against 2.0%; 186.1 mW at the
  workload (Liberty 62.6 mW, macros raised to 123.5 mW); engine 0.660% and
  0.692%, PASS against 1.0%, 25.3 mW.

.. image:: ir_top_4_vdd.png

.. image:: ir_top_4_vss.png

Static drop maps of the routed top at 1.25 times the workload's power
(``scripts/ir_drop.sh``), VDD and VSS.

After the run
-------------

- ``[[allow]]`` for the 36 unread inputs in ``signoff/weta_dbf.toml``, with
  the reason from doc/interface.rst; ``signoff run --only structure,equiv,rtl``
  in a work tree: structure 7 of 7 passed. The same run with
  ``u_engine*/scan_in*`` added to ``[[inserted]] ports`` stopped equiv and
  rtl with "matches no port of the final netlist": the check takes only the
  top's ports, so the engines' rewired ``scan_in`` pins stand in a pending
  row with a 'tool:' reason, and the entry was not kept.
- Pending rows of run top_route_12 replaced by this run's figures; the
  parasitics and macros rows removed.

Classes left at the top
-----------------------

- Routing: the queues gathered in squares of half density in the south band
  (15,846 of the 18,133 violations); the south engines' window outputs cross
  the south-west engine on M6 to queues 73 to 93 um from the column channel.
  Both come from the placement step of run top_cts_12.
- Setup and slew: no design repair after the tree and no ECO round; the
  bounded route's detours in the south band.
- Clock: the top's tree spreads its own flops over 301.6 ps and the engines'
  sinks stand up to 334 ps after the earliest top flop; the engines' clock
  gates see 484 to 486 ps of clock slew after the tree (run top_cts_13's
  trial).
- IR at sign-off: the SRAM clock buffers stacked at the north-west corner.
- Equivalence: the engines' ``scan_in`` pins (tool), 21 undecided registers.
