Engine route 3: the new clock tree from synthesis to detailed routing
====================================================================

``make route-dbf_engine NUM_CORES=8`` ran from synthesis on commit 98143c5,
which moved the clock-tree settings of run engine_cts_4 (``ICGx5`` gates, the
pass gate alone at the root, a ``BUFx16f`` tree without dummy loads) into
``flow/dbf_engine/config.mk``. Nothing else changed against the scripts of
engine_cts_4 and engine_route_2.

Stage times (wall clock): synthesis 7 min 35 s, floorplan about 1 min,
placement 8 min (global placement 6 min 45 s), clock tree 6 min 21 s, global
route with its repair 25 min 46 s.

Clock tree
----------

::

  [INFO FLW-0951] 4 macro clock pins held out of the tree
  [INFO FLW-0955] 65 clock gates swapped to ICGx5_ASAP7_75t_L
  [INFO FLW-0956] u_pass_gate.u_icg/CLK alone on clk, its other sinks on clk_rest
  [INFO CTS-0036]  inserted 19 delay buffers
  [INFO FLW-0959] 3 buffers removed between clk and its two sinks
  [INFO FLW-0953] u_c_high.u_macro/clk on delaynet_9_clk, 104.7 um away, pass 2: slow 41.3, fast 19.7 ps ahead of its earliest feeding flop
  [INFO FLW-0953] u_c_low.u_macro/clk on delaynet_10_clk, 88.3 um away, pass 2: slow 26.9, fast 10.9 ps ahead of its earliest feeding flop
  [INFO FLW-0953] u_l_high.u_macro/clk on delaynet_6_clk, 98.7 um away, pass 2: slow 35.6, fast 15.2 ps ahead of its earliest feeding flop
  [INFO FLW-0953] u_l_low.u_macro/clk on clknet_leaf_2_clk_rest, 71.7 um away, pass 2: slow 38.9, fast 20.4 ps ahead of its earliest feeding flop
  [INFO RSZ-0032] Inserted 1 hold buffers.
  worst slack max -39.08
  worst slack min 9.37

The tree's repair added one hold buffer, where the old tree's took 3,566
(run engine_cts_3); the figures equal those of the stage-only run
engine_cts_4.

Global route
------------

No overflow on the first pass. After the flow's repair at global route (222
buffers, 545 resized cells, 248 hold buffers):

::

  M2              429133        213009           49.64%             0 /  0 /  0
  M3              623505        352736           56.57%             0 /  0 /  0
  M4              523796        143446           27.39%             0 /  0 /  0
  M5              504575        117591           23.30%             0 /  0 /  0
  Total          2081009        826782           39.73%             0 /  0 /  0
  [INFO FLW-0009] Clock clk slack -19.920
  Design area 12763 um^2 62% utilization.

The views written from this database (``make views-grt-dbf_engine``, one
session a corner) give the clock pin a tree latency of 250.0 to 271.7 ps
(``min_clock_tree_path``) and 347.9 to 377.9 ps (``max_clock_tree_path``) at
the slow corner, and 174.8 to 187.0 and 255.0 to 277.0 ps at the fast corner.
The spread between them includes the SRAM clock pins, which the tree clocks
ahead of their feeding flops on purpose.

Static IR drop on the global-route database (``scripts/ir_drop.sh --db
.../5_1_grt.odb dbf_engine``, placement parasitics, dense workload): VDD
0.896% and VSS 0.803% at 1.25 times against 1.0% (run ir_1 read 0.63% on the
old tree's database).

Detailed route
--------------

Detailed routing ran from 10:13 to 12:53 (2 h 40 min, eight threads; the
top's detailed routing shared the machine for about an hour of it). Its
report after the fifth iteration (``5_route_drc.rpt-5.rpt``) held one
violation, a short of a gated clock net to VDD on M3:

::

  violation type: Short
  	srcs: net:VDD net:clknet_0_u_path.g_carry\[2\].u_carry.gated_clk
  	bbox = (28.2030, 117.9730) - (28.2060, 118.0070) on Layer M3

The final report ``5_route_drc.rpt`` and the antenna report
``drt_antennas.log`` are empty: no routing violation and no antenna
violation left. In run engine_route_2 (old tree) the count was still 114
after 25 iterations, all of them beside the ``lb_in`` pins.

The process was stopped by a SIGTERM after it had written ``5_2_route.odb``
(the last line of the flow's ``detail_route.tcl``), while the machine was
short of memory; its log, held in the pipe's buffer, was lost. The database
reads back whole (68,832 of 68,834 signal nets wired, 70,607 instances), and
the stage was finished from it with the flow's own steps (``do-5_3_fillcell
do-5_route do-5_route.sdc``, then ``make final-dbf_engine``).

.. image:: engine_route_3.png

Placement picture of ``6_final.odb`` (``scripts/placement_map.py``): SRAMs
red, flops blue, logic green, buffers orange.

Sign-off
--------

``signoff run signoff/dbf_engine.toml -j 10 --record`` (signoff 1.6d) on the
routed engine, 33 minutes; its figures are in ``runs/signoff.csv``:

::

  SIGNOFF FAIL dbf_engine (not signed off): 21 passed; failed: gatesim, structure, power, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  figures: bench_window_cycles=592 bench_filter_cycles=1370 synth_cells=65489 die_area_um2=21098 core_area_um2=20569 cell_area_um2=9731.4 wire_length_um=4.8304e+05 period_ns=0.943 setup_slack_ns=-0.02907 hold_slack_ns=0.005072 timed_endpoints=40266 exceptions=1 excepted_endpoints=0

Passed: lock, placement, grid, size, design, macros, crossings, parasitics,
corners, equiv, bench, coverage, lvs, routing, exceptions, constrained,
clocks, sdc, drc, mutants. Worst slack by mode and corner (``sta.tsv`` of
the run):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - func
     - -29.1 / +25.9
     - +85.0 / +13.8
     - +131.3 / +5.1
   * - shift
     - +6,308.8 / +25.9
     - +6,435.9 / +13.8
     - +6,505.8 / +5.1

Failed, by class:

- timing: ``setup/func/SS`` -29.1 ps, 18 of 19,929 endpoints, 0.138 ns in
  all; the worst path runs from ``u_issue.out_lane[0]`` through a net of
  fanout 69 (238 ps to one sink) to ``u_l_low.u_macro/wd_in[33]``.
- electrical: ``slew`` over 0.32 ns on 80 pins at SS (worst 0.401 ns; 26 of
  them scan-enable pins of flops in ``u_unload.u_part`` and ``u_filter``), 57
  at TT, 60 at FF, the same in shift; ``port_buffers``: ``scan_out[0]`` meets
  its chain's last flop with no buffer between.
- netlist simulation: ``gatesim`` passes its 11 runs on the synthesized
  netlist and fails all 11 on the routed one, and ``power`` and ``ir`` stop
  because the workload fails on the routed netlist, all at the bench's check
  ``scan_out is not low in functional operation``. The specification says
  ``scan_out`` is low in functional operation (``doc/interface.rst``, Scan);
  the layout's chains end on a flop's output with no gate by ``scan_en``, so
  the layout, not the bench, misses it.
- structure: ``unread_input`` on ``edge_in_data[31:30]``, which no beat
  format uses. They are now listed under ``[[allow]]`` with that reason;
  ``signoff run --only structure`` then passed (7 of 7).

The flow's own timing of the same database disagrees with sign-off. An ECO
session (not committed) that loaded ``5_3_fillcell.odb`` with the flow's
``5_route.sdc``, extracted it with OpenRCX and propagated the clocks read:

::

  [INFO FLW-0971] routed: setup 67.49 ps, hold -20.68 ps, setup TNS 0.0 ps
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 335 endpoints with hold violations.

with the worst hold at a scan input (``u_load.u_top_word.q[7]/SI``, since
the flow's SDC leaves ``scan_en`` free), and ``repair_design`` worked on
wire-load estimates (EST-0027) and found no slew violation. The session was
stopped: a repair that does not see sign-off's misses cannot mend them.

The cause was then found in a session of its own on ``6_final.odb`` (slow
corner alone, the engine's SDC with ``clock_tree_built`` set, propagated
clocks), reading the same path three ways:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst setup (ps)
     - Worst hold (ps)
     - Delay to ``_099168_/Y``
   * - OpenRCX in memory, as the flow's ECO session
     - +78.56
     - -19.93
     - 43.7 ps
   * - OpenRCX in memory, cut layers given the platform's via resistances
     - +78.56
     - -19.93
     - 43.7 ps
   * - the same, written with ``write_spef`` and read back with ``read_spef``
     - -29.07
     - +25.93
     - 238.4 ps
   * - OpenRCX without the via resistances, written and read back as SPEF
     - -29.07
     - +25.93
     - 238.4 ps
   * - sign-off's ``SS.spef``
     - -29.07
     - +25.93
     - 238.4 ps

The via resistances (the platform's ``setRC.tcl`` values set on the cut
layers, which the technology LEF leaves without resistance) change nothing.
What changes the result is how the extraction reaches the timer: read back
from SPEF it gives sign-off's figures to the 0.01 ps, while the session
that used the extraction in memory, as the ECO session did, read the same
path 107.6 ps faster. The flow's final report writes and reads its SPEF, as
sign-off does; a repair on the routed database must do the same before it
repairs anything.

The project's own checks of the routed engine
---------------------------------------------

- ``make check-floorplan-dbf_engine CHECK_STAGE=routed``: passed; outline
  102.82 x 205.20 um (1.996:1), routed utilization 57.5% (9,805 um2 of cells
  in 17,058 um2), SLVT 8.2% of 70,603 cells, 4 scan chains over 9,752 scan
  flops.
- ``tests/scan/run.sh .../6_final.v dbf_engine``: passed, 4 chains of 2,438,
  polarity 0.
- ``tests/xcheck/run.sh`` with the routed engine netlist: failed, 449 X or Z
  samples on ``scan_out`` in 24 cycles of reset and 400 after it (the
  stand-in run passed); the same cause as ``gatesim``.
- ``scripts/clock_report.sh --design dbf_engine`` (routed netlist and SPEF):

  ::

    slow:    9756 sinks, 236.9 to 305.7 ps, mean 285.9, skew 68.8 ps: PASS
    typical: 9756 sinks, 180.3 to 234.7 ps, mean 215.4, skew 54.4 ps: PASS
    fast:    9756 sinks, 148.4 to 196.5 ps, mean 177.0, skew 48.1 ps: PASS

- ``scripts/ir_drop.sh --db .../6_final.odb --spef .../6_final.spef
  dbf_engine`` (activity of the dense workload's RTL run, scope
  ``u_engine0``, 24.4 mW): VDD 0.896%, VSS 0.888% at 1.25 times against 1.0%,
  PASS.

Next
----

- Gate each chain's end by ``scan_en`` at the stitch, so that ``scan_out``
  is low in functional operation as specified; this reruns the engine from
  its global placement.
- An ECO stage on the routed database that extracts, writes and reads the
  SPEF, and only then repairs slew, setup and hold.
