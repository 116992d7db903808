Engine ECO 4: threshold swaps with only their nets routed again (not kept)
==========================================================================

What ran
--------

The ECO stage of commit bb37fd3 (``dbf_engine_ECO``: threshold swaps to a
40 ps setup margin, ``ECO_REROUTE=changed``) on the routed engine of run
engine_route_6, ``make final-dbf_engine NUM_CORES=8`` in a work tree. It
started at the end of that run and was still routing when the session's
records landed (runs/engine_route_6.rst); it ran on after that, ended its
detailed route at iteration 64 and went on through the final stage to a GDS.
Its log was read at the start of the next session.

Round::

  [INFO FLW-0971] round 1, routed: setup -20.02 ps, hold 2.09 ps, setup TNS -275.4 ps
  [INFO RSZ-0094] Found 649 endpoints with setup violations.
  [INFO RSZ-0051] Resized 2476 instances: 0 up, 0 up match, 0 down, 2476 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO FLW-0972] 2476 instances new, resized or moved; 0 removed
  [INFO FLW-0973] 5954 nets to route again
  [ERROR DRT-1231] Pin u_filter.g_line\[0\].u_line.g_side_2\[0\].own\[73\]$_DFF_P_/SE does not have access point
  [WARNING FLW-0993] DRT-1231: the wires of 5 more nets removed, routing again (retry 1)

Detailed route of the retry, violations after each iteration (elapsed time):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 63
   * - Violations
     - 18,112
     - 5,995
     - 5,678
     - 4,588
     - 4,558
     - 4,558
   * - Elapsed
     - 28 min 36 s
     - 33 min 20 s
     - 15 min 5 s
     - 12 min 4 s
     - 1 min 46 s
     - under 1 s each

1 h 31 min for the detailed route at eight threads, peak 24.1 GB. From the
fifth iteration on the router found nothing to work on: the 4,558
violations (2,169 shorts, 32 cut shorts, 1,695 end-of-line keep-outs, 208
end-of-line spacings, 410 metal spacings, 44 cut spacings)
stand between the rerouted nets and the wires left in place, spread over the
whole engine (x 3.8 to 99.9 um, y 2.3 to 203.3 um; session count of the
report's boxes), and the router did not rip up the wires left in place.

The stage then wrote ``5_route.odb``, and its timing reading on that database
(setup -4.48 ps, hold +2.23 ps, TNS -4.7 ps) is not a figure of a legal
route. The stage did not stop on the violations: ``detailed_route`` ends
after its last iteration whether or not they are gone.

Changes that follow (commit 6185db4)
------------------------------------

- ``flow/lib/eco_drc.tcl``: the round stops with an error when the detailed
  route's violation report lists any violation (FLW-0968), when it was not
  written (FLW-0969) or when it holds lines that are not violations
  (FLW-0966); the report of an earlier attempt is deleted before each route.
  Seen to fail on this run's report and on a missing file, and to pass on an
  empty report (``openroad -no_init -exit`` on a script that sources the
  file and calls ``eco_drc_check`` on each)::

    [INFO FLW-0967] the ECO's detailed route left no violation
    PASSED: /tmp/empty_drc.rpt
    [ERROR FLW-0968] 4558 violations left after the ECO's detailed route (.../5_4_eco_1_drc.rpt)
    FAILED: .../5_4_eco_1_drc.rpt: FLW-0968
    [ERROR FLW-0969] the ECO's detailed route wrote no violation report /tmp/none.rpt
    FAILED: /tmp/none.rpt: FLW-0969

- ``Makefile``: the engine's round routes every signal net again from the
  global route's guides (``ECO_REROUTE=all``), which ended with no violation
  in runs engine_eco_2 and engine_eco_3, and its setup repair may size and
  swap pins as well as swap thresholds (``ECO_SETUP_MOVES=vt_swap,sizeup,swap``),
  since routing every net again no longer needs one footprint.

Verdict
-------

Not kept: the database has 4,558 routing violations. The engine's figures of
record stay those of run engine_route_6.
