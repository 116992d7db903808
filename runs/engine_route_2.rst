Engine detailed routing 2: a pin-edge hot spot of input hold cells
===================================================================

``make route-dbf_engine NUM_CORES=10`` ran again from the global route of run
engine_cts_3, whose inputs had not changed. The first iterations repeated run
engine_route_1 exactly (28,505, 6,103, 4,905, 1,052 and 626 violations), at
25 to 35 minutes each with ten threads and 20 to 22 GB. After that the count
fell slowly, at 7 to 11 minutes an iteration:

.. list-table::
   :header-rows: 1

   * - Iterations
     - Violations after each
   * - 0 to 4
     - 28,505, 6,103, 4,905, 1,052, 626
   * - 5 to 9
     - 590, 563, 558, 526, 469
   * - 10 to 14
     - 433, 374, 369, 327, 318
   * - 15 to 19
     - 284, 231, 1,615, 571, 324
   * - 20 to 24
     - 300, 273, 139, 138, 114

Every fifth iteration's report places the violations in one patch. After
iteration 5, 586 of 589 lay at x = 90 to 100 um, y = 140 to 170 um, and after
iteration 15, 284 of 284: end-of-line keep-outs (109), shorts (76) and
spacing, on M2 to M4.

::

  violation type: Lef58EolKeepOut     109
  violation type: Short                76
  violation type: Recheck              27
  violation type: Metal Spacing        25

The patch is the strip beside the ``lb_in_*`` pins on the engine's east edge.
In its 12 x 30 um stand 2,436 cells with 296 um2 of area (82% of the strip),
792 of them hold buffers (704 ``HB4xp67`` delay cells) and 207 input buffers,
beside 242 pins. The input ports are constrained from the registers' mean
clock arrival (``constraints/dbf_engine.sdc``), and the line-buffer input
registers sit on a second-level gated branch that the tree of run
engine_cts_3 clocked about 100 ps after the mean, so the hold repair put a
chain of delay cells on nearly every ``lb_in`` bit, all at the pin edge.

The tree of run engine_cts_4 (flop skew 35 ps, 1,447 hold buffers in all
against 3,566) removes most of that need, and is the fix taken for the
engine's next route. The strip may still need a placement density limit
along the pin edge.

The route was still running, in its twenty-sixth iteration, when the session
ended, so the end of routing, fill, GDS and the engine's sign-off run were
not reached.
