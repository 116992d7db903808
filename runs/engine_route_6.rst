Engine route 6: the spread pins routed, and its whole sign-off run without an ECO round
=======================================================================================

What ran
--------

Commit bb37fd3, whose engine flow is that of commit bbbfd22 (pins reordered
and at least five M4 tracks apart, scan gate at the stitching, 30% slew
margin). The engine through global route was taken over from the run that
gave the top its views in run top_route_10 (engine_grt_6), since its stamp
hashes matched the commit's sources and settings.

``make final-dbf_engine NUM_CORES=8``: detailed route 0 violations after
eight iterations (25,648, 4,043, 3,183, 141, 10, 1, 1, 0), 2 h 29 min of
detailed routing and 2 h 40 min for the step at eight threads, beside the
top's global route and a top trial, peak 22.9 GB.

The ECO stage then read the routed database through its SPEF extraction and
repaired setup by threshold swaps to a 40 ps margin, the nets at the swapped
cells to be routed again (``dbf_engine_ECO`` in the ``Makefile``)::

  [INFO FLW-0971] round 1, routed: setup -20.02 ps, hold 2.09 ps, setup TNS -275.4 ps
  [INFO FLW-0975] routed: 0 slew, 0 capacitance violations
  [INFO RSZ-0051] Resized 2476 instances: 0 up, 0 up match, 0 down, 2476 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO FLW-0972] 2476 instances new, resized or moved; 0 removed
  [INFO FLW-0973] 5954 nets to route again
  [ERROR DRT-1231] Pin u_filter.g_line\[0\].u_line.g_side_2\[0\].own\[73\]$_DFF_P_/SE does not have access point
  [WARNING FLW-0993] DRT-1231: the wires of 5 more nets removed, routing again (retry 1)

The repair reached +0.9 ps by its own reading, short of its margin, with
2,476 swaps against 213 at a 10 ps margin in run engine_route_5. The route
of the 5,954 nets stopped once on a scan-enable pin that the wires left in
place hemmed in, and its retry read 18,112 and then 5,995 violations after
its first two iterations and 5,678 and 4,558 after the next two; it had not
ended when the session closed, so no ECO result exists.

Sign-off without the ECO round
------------------------------

So that a whole sign-off run of this flow exists, the final stage ran by hand
on the route stage's own database (``do-finish do-gds`` of the flow on a
copy of the build folder whose ``5_route.odb`` is ``5_3_fillcell.odb``, four
threads, 17 minutes), and ``signoff run signoff/dbf_engine.toml -j 6`` on
it (36 minutes)::

  OPEN  slack        35 of 36 items passed, 391 s
          fail setup/func/SS: -0.020024 ns (at least 0), u_filter.line_mode[1][0]$_DFF_P_/QN to
          u_filter.g_line[0].u_line.q_out[6]$_SDFF_PP0_/D; 42 of 19929 endpoints miss, by 0.2759 ns in all
  PASS  routing      6 of 6 items passed, 1000 s
  PASS  drc          3 of 3 items passed, 2007 s
  SIGNOFF OPEN dbf_engine (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every other group passes: ``lvs``, ``routing``, ``electrical``, ``equiv``,
``structure``, ``crossings``, ``gatesim``, ``bench``, ``coverage``,
``mutants``, ``power``, ``ir``, ``clocks``, ``sdc``, ``corners`` and the
rest. Sign-off's setup reading equals the ECO round's (-20.02 ps), so the
27 ps gap of run engine_route_5 was particular to its port path, which does
not miss here.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - engine_eco_3 (old pins, two ECO rounds)
     - this run (spread pins, no ECO round)
   * - Setup ``func`` SS / TT / FF
     - -3.7 / +83.1 / +129.2 ps
     - -20.0 / +101.9 / +149.1 ps
   * - Setup misses at SS
     - 4 endpoints, 10.5 ps in all
     - 42 endpoints, 275.9 ps in all
   * - Hold ``func`` SS / TT / FF
     - +26.1 / +12.9 / +4.5 ps
     - +26.1 / +13.8 / +2.1 ps
   * - ``shift`` setup, hold
     - over 6 ns, as ``func``
     - over 6.25 ns, as ``func``
   * - Clock latency, skew (SS)
     - 305.7 ps, 68.8 ps
     - 290.0 ps, 57.4 ps
   * - Placed cells, cell area
     - 70,603, 9,739 um2
     - 69,183, 9,864 um2
   * - Static IR drop (sign-off, 1.0 times)
     - 0.506%
     - 0.416%
   * - Power, dense workload
     - 34.6 mW
     - 34.7 mW
   * - DRC, routing violations
     - 0, 0
     - 0, 0

The worst path runs from ``line_mode`` of the filter through a buffer that
drives 52 loads to an OA211 whose 172 ps is mostly the wire of that net,
then through the line's carry chain (MAJ cells) to ``q_out``. The 42 misses
are all of this kind, outputs of the filter lines' adders.

The project's own checks on this routed engine: the floorplan check
(``make check-floorplan-dbf_engine CHECK_STAGE=routed``) passed (outline
1.996:1, SLVT 8.1% of 71,717 cells, routed utilization 58.3%, four chains
over 9,752 scan flops, pins and macro orientation), and the scan shift check
of the routed netlist (``tests/scan/run.sh``) passed, 4 chains of 2,438
flops, and the four-state reset check of the routed netlist
(``tests/xcheck/run.sh``) passed, 2 of 2. ``runs/signoff.csv`` was not recorded again: its figures, from run
engine_eco_3, lie within the 2% that sign-off allows.

.. image:: engine_route_6.png

Routed engine (``openroad -python scripts/placement_map.py 6_final.odb
engine_route_6.png 4``): SRAMs in red on the west side, the channel-side
pins on the east edge.

Open
----

- Setup -20.0 ps at SS on the filter lines' adders: the fan-out of
  ``line_mode`` wants a copy per line, or the ECO round's swaps once they
  route. The ECO stage as set in the ``Makefile`` has not completed a run.
- Hold at FF is +2.1 ps, within the limit but with little room for the
  4 to 6 ps by which flat timing reads hold inside a block worse.
- The top's views in this session's top runs were written from this
  engine's global route, not from the routed engine; no views of the routed
  engine were written.
