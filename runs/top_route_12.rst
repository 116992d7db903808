Top route 12: global route with congestion allowed, a bounded detailed route, GDS and the whole top sign-off
=============================================================================================================

What ran
--------

The top of run top_route_10 (same sources, placement and tree, taken over
in a work tree from the build of runs top_route_11 and engine_route_6), on
commit edbf432, by hand with the flow's own steps:

1. Global route with the stage's new setting (``GLOBAL_ROUTE_ARGS =
   -congestion_iterations 20 -congestion_report_iter_step 5
   -allow_congestion -verbose``, ``flow/weta_dbf/config.mk``), first with
   the flow's own script (``do-5_1_grt``, six threads), then with the
   level's script ``flow/lib/grt_weta_dbf.tcl`` (six threads).
2. Detailed route (``do-5_2_route do-5_3_fillcell do-5_route``) at twelve
   threads, bounded to two iterations (``DETAILED_ROUTE_END_ITERATION=1``,
   ``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on the command line), so that a GDS and
   a whole sign-off run of the top exist within the session; a first start
   at six threads without the bound was stopped during its first iteration.
3. No ECO round at the top (``5_route.odb`` is the route stage's database).
4. Final stage (``do-finish do-gds``, twelve threads) with the GDS and views
   of the routed engine of run engine_eco_5 (``make views-dbf_engine``, one
   session a corner).
5. ``signoff run signoff/weta_dbf.toml -j 8``, with the engine's sign-off run
   of engine_eco_5 under ``build/signoff/dbf_engine`` for ``levels``, and
   ``scripts/layout_checks.sh`` beside it.

Global route
------------

The flow's script (``global_route.tcl``) ended its 20 extra rounds with 49
gcells over capacity (``GRT-0115``, a warning under ``-allow_congestion``),
then routed again after its power recovery with the incremental router
(``global_route -end_incremental``), which takes no ``-allow_congestion`` and
stopped on ``GRT-0116`` after 53 minutes, writing no database; the same step
had ended runs top_route_10 and top_route_11. The level's script
``flow/lib/grt_weta_dbf.tcl`` (commit edbf432, the ``Makefile``'s
``weta_dbf_GRT_STEPS``) runs the same steps for a level with
``SKIP_INCREMENTAL_REPAIR=1`` and no power recovery, without that second
route: pin access, the global route, the parasitics estimate, guides and
database. It stops (FLW-0965) if either setting differs. Its run::

  [INFO GRT-0096] Final congestion report:
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M4             1388765        304398           21.92%             1 /  0 /  5
  M6             2408143        369363           15.34%             1 /  0 / 44
  Total         11901753       2295688           19.29%             2 /  0 / 49
  [INFO GRT-0018] Total wirelength: 1442019 um
  [WARNING GRT-0115] Global routing finished with congestion.
  [INFO GRT-0303] Global routing runtime = 00:48:15

The 49 markers (``congestion.rpt``, session count by region): 39 over the
south-west engine and 10 over the south-east engine, all horizontal, one
track over capacity each, beside the column channel as in run top_route_11.

Detailed route
--------------

The first start (six threads, no bound, beside the engine's ECO route) had
reached 50% of its first iteration after 56 minutes and was stopped, since
at that pace its iterations would not have ended within the session.
The bounded run at twelve threads:

- iteration 0: 24,506 violations, 44 min 34 s, peak 27.9 GB

- iteration 1: 1,990 violations, 51 min 8 s, peak 29.2 GB

1 h 35 min for the step. The 1,990 left (``5_route_drc.rpt``): 389 metal
spacings and 121 shorts on M3, 363 end-of-line keep-outs on M2, 238
recheck markers on M2, 120 cut spacings on V3 to V6, the rest spread over
the layers. The picture below marks them: most lie in the west column's
logic beside the SRAMs, in the south band under the engines and in the
column channel.

Final stage: 7 minutes 45 seconds (``do-finish do-gds``), the engines' GDS
merged. Cells (final report): 65,326 placed standard cells (10,598 repair
buffers, 544 clock buffers, 9,242 flops), 14 macros (4 engines, 10 SRAMs).

.. image:: top_route_12.png

Routed top (``openroad -python scripts/placement_map.py 6_final.odb
top_route_12.png 2 5_route_drc.rpt``): engines and SRAMs in red, the 1,990
detailed-route violations in magenta.

Sign-off
--------

``signoff run signoff/weta_dbf.toml -j 8`` on the final database, with the
routed engine's views and GDS and its sign-off run (engine_eco_5) under
``build/signoff/dbf_engine``. Groups as they ended (seconds from the start)::

  PASS  lock, size, placement, design, grid, corners, bench (15 of 15),
        coverage, exceptions, constrained, sdc (23 of 23), mutants
  FAIL  parasitics   0 of 3 items passed, 268 s
          fail SS: 16 of 57958 loaded nets have no or partial parasitics (unrouted or open?):
          clk_trunk_gates_0, clk_trunk_high_3, clk_trunk_high_2, clk_trunk_south_3, clk_trunk_low_2 and 11 more
  FAIL  electrical   1 of 13 items passed, 269 s
          fail slew/func/SS: 1813 pins over; worst wire24305/A 1.936 ns (at most 0.32),
          g_engine[1].u_win_slice/place23903/A 1.614 ns
          fail capacitance/func/SS: 38 pins over; worst u_dispatch/block_data[27]$_DFFE_PP_/QN 70.8 fF (at most 46.08)
  FAIL  slack        30 of 42 items passed, 275 s
          fail setup/func/SS: -0.91344 ns, u_dispatch/bottom_engine[0]$_SDFFE_PN0P_/QN to
          u_dispatch/block_data[20]$_DFFE_PP_/D; 2235 of 21757 endpoints miss, by 703.9 ns in all
          fail output_setup/func/SS: -0.2201 ns, u_engine1/scan_out[2] to scan_out[2]; 5 of 364 endpoints
          fail hold/func/SS: -0.005351 ns, g_engine[1].u_win_slice/spare_data[127] to out_data[127]; 3 endpoints
          fail setup/func/TT: -0.69556 ns (1481 endpoints); setup/func/FF: -0.56933 ns (910 endpoints)
          fail hold/func/TT: -0.034668 ns, u_edge/unit_q[64] to u_edge/g_above[1].u_sram/u_macro/wd_in[64]; 82 endpoints
          fail hold/func/FF: -0.054162 ns, the same path; 372 of 21757 endpoints miss, by 6.597 ns in all
          fail setup/shift/SS: -0.013263 ns, u_regs/u_bridge/access_addr[7] to held_rdata[4]; 2 endpoints
  FAIL  macros       14 of 15 items passed, 887 s
          fail lef/dbf_engine: 9 differences from the LEF that the layout was made with: the obstructions
          on LVTN, LVTP, SLVTN, SLVTP, M1 and 4 more
  FAIL  clocks       14 of 16 items passed, 975 s
          fail slew/func/TT: 143.07 ps (at most 60), u_regs/u_bridge/access_addr[14]$_DFFE_PP_/CLK; 1728 of 9242 pins over
  FAIL  lvs          6 of 7 items passed, 1475 s
          fail shorts: 65 shorts: VDD to ctl_filter_max[45] to engine_win_valid[0] to lb_in_data[105], VSS to
          block_data[12] ..., and 60 more
  FAIL  routing      4 of 34 items passed, 2089 s
          fail rules/...: the detailed route's violations by rule and layer (363 end-of-line keep-outs on M2,
          102 on M3, 58 cut spacings on V3, ...); the examples that the report
          names lie against the VDD straps at x 202 um in the column channel

The rest of the run (4,511 s in all, ``SIGNOFF FAIL``)::

  ERROR rtl, structure, crossings, equiv, power, ir, gatesim (final/build):
          yosys exited with 1: layout/final.v:58160: ERROR: Cannot add cell `\clk_trunk_gates_0'
          because a signal with the same name was already created at layout/final.v:52653
  FAIL  drc          3 of 15 items passed, 4511 s
          fail rule/M4.AUX.3: 42 of 'M4 may not bend'; M4.S.1: 36; M4.S.2: 12; M5.S.1: 8; M5.S.2: 4;
          M6.AUX.3: 8; M6.S.1: 6; M6.S.2: 4; V3.W.1: 2; V4.S.1-2-3: 13; V5.S.1-2-3: 2; V6.S.1-2-3: 4
          note: the deck ran on 308 of the die's 1536 windows
  OPEN  levels       fail dbf_engine: build/signoff/dbf_engine/report.json says OPEN
  OPEN  goals        fail bench_filter_cycles: 1372 (at most 1344) [pending]
  ERROR record       runs/signoff.csv has no row for weta_dbf: run once with --record
  SIGNOFF FAIL weta_dbf (not signed off): 12 passed; failed: gatesim, equiv, rtl, structure,
  crossings, macros, routing, power, ir, drc, lvs, parasitics, slack, clocks, electrical, record;
  open: levels, goals; not applicable: frozen, antenna, rebuilt, faults

Seven groups could not run on the netlist at all: Yosys rejects the routed
top's netlist because the 16 clock trunk buffers and their nets share names
(the same cause as the parasitics miss below), so equivalence, the netlist
simulation, power and IR of sign-off have no figure for the top in this run.
The ``record`` group wants a row of the top in ``runs/signoff.csv``, written
by a run with ``--record``, which was not made.

Classes of the misses:

- Setup: the dispatch's output select, as after the tree (-670.3 ps by the
  flow's estimate in run top_route_10), now -913.4 ps on routed wires;
  2,235 endpoints. The RTL item of runs top_route_10 and top_cts_12.
- Hold: 372 endpoints at FF, mostly the edge unit's registers into its SRAMs'
  write data (``wd_in``), with no ECO round at the top after the route.
- Slew and capacitance: 1,813 pins at SS, the worst on repair buffers at the
  engines' window slices and the dispatch's ``block_data`` registers, whose
  nets the bounded detailed route left long; no ECO round repaired them.
- Clock slew at TT on the register bridge's flops (143 ps against 60 ps).
- Routing and LVS: the 1,990 violations of the two-iteration route, 65 of
  them shorts that LVS names.
- Parasitics: the 16 clock trunk nets that the top's tree script named as
  their buffers (``clk_trunk_<region>_<n>`` for both); the SPEF's nodes of
  those nets read as pins of the instances. Fixed in
  ``flow/weta_dbf/cts_pre.tcl`` (nets now ``..._net``), not yet run.
- Macros: the engine's LEF written from the routed engine differs from the
  one the top was placed and routed with (views of the engine's global
  route, run top_route_10) in its obstructions on the implant layers, M1 and
  four more; the next top run reads the routed engine's views from its
  synthesis on.

Project checks (``scripts/layout_checks.sh``, beside sign-off)
-------------------------------------------------------------

``layout checks: 6 passed, 3 failed``:

- passed: engine_floorplan, top_floorplan (outline 315.36 x 474.12 um,
  1.503:1; SLVT 10.7% of 65,326 cells; engines R0, MY, R180, MX; channels
  11.988 um; 8 chains over 9,114 scan flops; ports on their edges),
  engine_xcheck, engine_scan, activity, ir_drop.
- ir_drop at 1.25 times the workload's power (activity: the top bench's
  dense workload run, ``build/activity/workload.vcd.gz``, window 1,840 to
  8,087 ns): top VDD 9.38 mV (1.489%), VSS 12.08 mV (1.917%) against 2.0%;
  engine VDD 4.15 mV (0.659%), VSS 4.36 mV (0.692%) against 1.0%; top power
  186.4 mW at the workload (62.4 mW by Liberty, SRAM power raised by
  124.0 mW), engine 25.5 mW. Maps: ``ir_top_3_vdd.png``, ``ir_top_3_vss.png``.
- failed: top_scan (Verilator: "Instance has the same name as variable:
  'clk_trunk_high_1'"), flat_timing and clock_report (``read_spef``: "pin
  clk_trunk_gates_0:14 not found"), each at every corner and mode: the same
  trunk names as the parasitics miss. No flat timing or clock report over
  both levels exists on routed data.

.. image:: ir_top_3_vdd.png

Verdict
-------

The top is routed to GDS for the first time, with a detailed route bounded
to two iterations (1,990 violations) and no ECO round. Its whole sign-off
run: SIGNOFF FAIL, 12 groups passed, 9 failed, 7 could not read the netlist
(trunk names), ``levels`` open on the engine's OPEN verdict. Next: the trunk names (done, to run),
views of the routed engine from the top's synthesis on, the dispatch's
output select in the RTL, an unbounded detailed route (its first iteration
took 45 minutes at twelve threads) and the ECO round's hold and slew repair.
