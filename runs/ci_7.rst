CI run 7: every check passes on the reworked top and the line buffer's register
===============================================================================

``.ci/run`` ran on a fresh clone of commit 5d501e5 with an empty ``HOME``, a
clean environment and a read-only copy of the locked limits beside it, at the
lowest scheduling priority, beside the engine's whole sign-off run (ten
cores). It ended with ``ci: 19 passed, 0 failed`` after about 1,890 s (31.5
minutes, from its start at 00:41:00 to its log's last line at 01:12:29). CI
runs the engine only to global placement and the top only to synthesis, so
the new floorplan, tree and ECO scripts are read but not run here; the line
buffer's register is exercised by the unit bench, the top's bench, coverage
and mutants.

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - engine synthesis, floorplan and placement
     - 1,379
   * - placement check, early sign-off
     - 114, 100
   * - reset check self-test, engine netlist, scan shift check, its self-test
     - 69, 2, 125, 30
   * - top synthesis, top early sign-off
     - 189, 60
   * - model tests, model cases
     - 2, 8
   * - unit benches: filter, front, back, engine
     - 149, 150, 96, 109
   * - sign-off source groups: engine, top (lanes of their own)
     - 835, 1,521

The floorplan check and the reset check print their pass without a time.
Lanes run side by side, so the steps add up to more than the wall time.
