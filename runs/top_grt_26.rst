Top global route 26: the flat synthesis
=======================================

``make grt-weta_dbf NUM_CORES=5`` at commit b21a08c: the top synthesized
flat with the dispatch's send stages and window queues kept
(``runs/top_synth_flat.rst``), on the engine views of run engine_rebuild_2's
global route, with the flow of run top_grt_24 otherwise. The engine's ECO
rounds ran beside it at eight threads, and CI run 23 for half an hour, when
this run was paused (``SIGSTOP``) for 28 minutes of its global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top_grt_24 (every module kept)
     - top_grt_26 (flat)
   * - Cells at synthesis, sign-off's count
     - 49,029 (size fails)
     - 47,194 (size passes)
   * - Setup after the tree, flow estimate on M6 and M7
     - -363.2 ps at the start of the repair (an engine gate's enable),
       -0.30 ps after it
     - -449.1 ps at the start (``enable_held[0]/D``), -51.45 ps after the
       first repair, -33.37 ps after the second (hold +9.19 ps)
   * - Global route
     - 1 overflow on M6 after 20 extra rounds, 32 min 33 s
     - no overflow (``GRT-0096``: 0 on every layer), 56 min 45 s of which
       28 min paused
   * - On the global route's parasitics
     - -816.20 ps, hold -51.73 ps, TNS -189.1 ns, 2,456 slew and 27
       capacitance violations
     - -828.51 ps, hold -90.64 ps, TNS -220.8 ns, 2,669 slew and 8
       capacitance violations

The design repair on the global route took 28 min (``repair_design``,
1,686 s; 95 min in run top_grt_24). Its legalization within 60 um failed
(``DPL-0036``) and passed within 150 um (``FLW-1000``), as the script
allows. After it: ``after the design repair: 471 slew, 8 capacitance
violations``, setup -1,326.61 ps, hold -159.31 ps, TNS -406.1 ns, worse than
before the repair (-828.51 ps), which points at the cells that the
legalization moved up to 150 um. In run top_grt_24 the same step read
-572.0 ps. The setup and hold repair and the rest of the stage were
running at landing.

Placement after the tree (``scripts/placement_map.py`` on ``4_1_cts.odb``,
2 pixels a micrometre) is that of run top_grt_24: the four engines east,
the SRAMs west, the top's logic in the west column and the south band, the
queues in the south band below the column channel.

.. image:: top_grt_26.png

Reading
-------

The flat synthesis meets the size check and leaves the global route's
picture where it was: the top's timing on the global route's parasitics
is 800 ps short, against a placement estimate within 50 ps, as in runs
top_grt_19 to top_grt_24. The engines' gate enables are still among the
worst endpoints after the tree; the trial of ``runs/top_cts_enable.rst``
shows that moving their flops does not answer them.
