CI run 2: lanes side by side
============================

``.ci/run`` ran on a fresh clone of commit 84edfe9 with an empty ``HOME`` and
a read-only copy of the locked limits beside it. ``make ci`` now runs the
engine's placement (neither timing- nor routability-driven) beside the model
and the unit benches, then the engine's checks beside the top's synthesis.
The whole run took 28 minutes and ended with ``ci: 18 passed, 1 failed``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - engine synthesis, floorplan and placement
     - passed
     - 776
   * - placement check, floorplan check
     - passed
     - 133, 10
   * - engine early sign-off
     - failed
     - 117
   * - four-state reset check, its self-test
     - passed
     - 55, 50
   * - engine netlist, scan shift check, its self-test
     - passed
     - 1, 127, 46
   * - top synthesis, top early sign-off
     - passed
     - 232, 60
   * - model tests, model cases
     - passed
     - 2, 7
   * - unit benches: filter, front, back, engine
     - passed
     - 68, 71, 30, 42
   * - sign-off lock, design, bench, coverage, mutants: engine
     - PARTIAL, every group passed
     - 527
   * - sign-off lock, design, bench, coverage, mutants: top
     - PARTIAL, every group passed
     - 938

The engine's early sign-off failed in ``sdc``:

::

  fail input_delay/func: rst_n: [0, 0.2] ns as written at SS (min at most 0, max at least 0.5)

The constraints had given ``rst_n`` its budget of 200 ps, and the engine's
sign-off configuration still asked 500 ps of every input. Commit 1a280c2
gives ``rst_n`` its own entry; an early run on the engine's global-route
database then passed ``sdc`` with 20 of 20 items.

The bench lane, with both source sign-off runs one after the other, set the
length of the run. The top's source sign-off now has a lane of its own.
