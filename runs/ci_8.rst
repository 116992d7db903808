CI run 8: every check passes with the engines' port registers
=============================================================

``.ci/run`` ran on a fresh clone of commit a31fca3 with an empty ``HOME``, a
clean environment and a read-only copy of the locked limits beside it, at the
lowest scheduling priority, beside the engine's ECO route (eight threads) and
the top's placement and tree (six). It ended with ``ci: 19 passed, 0 failed``
after about 1,920 s (32 minutes, 03:39:30 to 04:11:30). The RTL then held the
engines' input slices, the dispatch's head registers and the registered
engine counters; the metadata intake's change (commit 247ea8c) came later and
was checked by the front unit benches and the top bench alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - engine synthesis, floorplan and placement
     - 1,328
   * - placement check, early sign-off
     - 154, 146
   * - reset check self-test, engine netlist, scan shift check, its self-test
     - 66, 1, 112, 35
   * - top synthesis, top early sign-off
     - 277, 75
   * - model tests, model cases
     - 2, 8
   * - unit benches: filter, front, back, engine
     - 133, 134, 47, 74
   * - sign-off source groups: engine, top (lanes of their own)
     - 817, 1,288

The floorplan check and the reset check print their pass without a time.
Lanes run side by side, so the steps add up to more than the wall time.
