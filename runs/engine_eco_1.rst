Engine ECO 1: the ECO stage on the routed engine
================================================

The ECO stage (``flow/lib/eco.tcl``, ``make eco-dbf_engine``, commit
275b95b) ran on the routed engine of run engine_route_3
(``5_3_fillcell.odb``). Each attempt below is one run of its first round;
the engine's database of engine_route_3 stays as it was, and no ECO result
has reached the engine's GDS.

Timing read at the start
------------------------

The stage extracts with OpenRCX, writes SPEF and reads it back for each
corner (``read_spef -corner``). Its first lines equal the sign-off run of
engine_route_3 (setup -29.07 ps at SS, hold +5.1 ps at FF):

::

  [INFO FLW-0971] round 1, routed: setup -29.07 ps, hold 5.07 ps, setup TNS -149.4 ps
  [INFO FLW-0975] routed: 84 slew, 0 capacitance violations

The scan gates then stand at each chain's end:

::

  [INFO FLW-0981] scan_out[0]: chain end u_path.g_stage\[2\].u_stage.q\[85\]$_DFF_P_ gated by scan_en (net278)
  [INFO FLW-0981] scan_out[1]: chain end u_unload.u_part.q\[1\]$_DFF_P_ gated by scan_en (net278)
  [INFO FLW-0981] scan_out[2]: chain end u_scan.g_quarter\[5\].u_quarter.q\[45\]$_DFF_P_ gated by scan_en (net278)
  [INFO FLW-0981] scan_out[3]: chain end u_luma_queue.g_entry\[1\].u_entry.q\[16\]$_DFF_P_ gated by scan_en (net278)

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Repairs
     - Outcome
   * - 1 (4 threads)
     - no parasitics source for changed nets (EST-0027, wire-load
       models): 17 slew buffers, setup to -6.5 ps by that estimate, 185
       hold buffers; 243 cells, 502 nets to route
     - stopped by hand 10% into the detailed route, since the repairs
       had judged new wires as having none
   * - 2
     - ``estimate_parasitics -placement`` ahead of reading the SPEF
     - EST-0104 (inconsistent parasitics state) at ``repair_design``:
       the scan gates' edits were tracked as pending estimates
   * - 3
     - ``est::set_parasitics_src detailed_routing``
     - RSZ-0074 at ``repair_design`` (no tree from the global routes
       for ``_103020_/Y``, found 2 of 7 pins)
   * - 4
     - ``est::set_parasitics_src placement`` after the scan gates: 19
       slew buffers in 16 nets; setup repair of 93 endpoints (10 ps
       margin) ended at -33.28 ps by its estimate, TNS -149.4 to
       -64.9 ps, worst now ``u_l_high.u_macro/ce_in`` (-6.7 ps before
       the repair); 125 hold buffers; 186 cells, 375 nets
     - GRT-0116 in the incremental global route (congestion)
   * - 5
     - as 4, with ``-allow_congestion`` on the incremental global route
     - stopped by the memory watch 11 minutes into the detailed route:
       the engine's router passed 17 GB beside the top's 28 GB
   * - 6 (12 threads, alone)
     - as 5
     - the detailed route read no violation up to 20% of its first
       iteration, then 1,051,904 at 30% and 2,692,129 at 100% (18.5
       minutes, 30 GB), printed ``Error2: bp.y() >= ep.y()`` for a run
       of zero-length segments, and stopped on a segmentation fault
   * - 7 (10 threads)
     - the scan gates alone (8 cells, 13 nets to route)
     - 1,065,169 violations at 30% of the first iteration, as in attempt
       6; stopped by hand

Diagnosis
---------

The count at 30% hardly changed between 375 nets to route and 13, so the
violations did not come from the edits. Every attempt up to 7 extracted
with OpenRCX in the same session as the detailed route, and the router
then met zero-length wire segments (the ``Error2`` lines) on nets it had
not been asked to touch; OpenRCX orders the wires that it reads, which is
the likely source, not proven here. Since then the stage extracts in a
process of its own (``flow/lib/eco_extract.tcl``), from the database on
disk, and reads the SPEF; its timing lines stayed the same (-29.07 ps,
+5.07 ps), and attempt 8 met no such count (below).

Attempt 8: extraction apart, the scan gates and the slew repair
---------------------------------------------------------------

``make eco-dbf_engine`` on the committed stage (eight threads; the engine's
steps are the scan gates and ``repair_design``, see the Makefile's
``dbf_engine_ECO``). The extraction in its own process read the same
timing; ``repair_design`` put 19 buffers on 16 nets; with the padding of
one site, 27 cells were new or resized and 47 nets were routed again:

::

  [INFO RSZ-0034] Found 16 slew violations.
  [INFO RSZ-0038] Inserted 19 buffers in 16 nets.
  [INFO FLW-0972] 27 instances new, resized or moved; 0 removed
  [INFO FLW-0973] 47 nets to route again

No false violations this time: none up to 20% of the first iteration. The
router stopped there on the scan-enable pin of a flop in ``u_filter``
(whether the slew repair had moved that pin to a new net was not read):

::

  [ERROR DRT-1231] Pin u_filter.g_tail.tail_p\[0\]\[137\]$_DFF_P_/SE does not have access point

The stage then removed the wires of every net at a cell within 3 um of a
changed one (6,314 nets, the scan enable's and clock nets among them, too
many for a patch) and routed again; that second route ended its first
iteration with 15,637 violations (31 minutes, 24.7 GB peak) and read 12,178
at 30% of its second when the session ended it. No ECO result exists yet.

Open
----

- Which of the 6,314 nets the second route needs: the pin's own cell and
  its row neighbours would do, without the clock and scan-enable nets.
- The setup repair on placement estimates made the worst slack worse
  (attempt 4); it stays off in the engine, and the -29.07 ps stays open.
- The engine's detailed router needs about 17 GB or more even for an
  ECO; it cannot run beside the top's (29.5 GB).
