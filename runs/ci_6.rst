CI run 6: every check passes beside the top's detailed route
============================================================

``.ci/run`` ran on a fresh clone of commit 275b95b (the ECO stage added to
the Makefile) with an empty ``HOME``, a clean environment and a read-only
copy of the locked limits beside it, at the lowest scheduling priority,
while the top's detailed route held ten of the fifteen cores. It ended with
``ci: 19 passed, 0 failed`` after 1,673 s (27.9 minutes), its exit status 0.
CI runs the engine only to global placement, so the ECO stage itself is not
exercised here; the Makefile that holds it was read and the stages before it
ran.

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - engine synthesis, floorplan and placement
     - 1,091
   * - placement check, early sign-off
     - 119, 151
   * - reset check self-test, engine netlist, scan shift check, its self-test
     - 74, 1, 130, 37
   * - top synthesis, top early sign-off
     - 225, 90
   * - model tests, model cases
     - 2, 8
   * - unit benches: filter, front, back, engine
     - 110, 110, 52, 68
   * - sign-off source groups: engine, top (lanes of their own)
     - 673, 1,126

The floorplan check and the reset check print their pass without a time.
Lanes run side by side, so the steps add up to more than the wall time.
CI run 5 took 2,311 s beside a whole sign-off run (``runs/ci_5.rst``).
