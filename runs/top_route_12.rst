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
