CI run 9: every check passes with the reset stage and the channel rows
======================================================================

``.ci/run`` ran on a fresh clone of commit 613c070 with an empty ``HOME``, a
clean environment and a read-only copy of the locked limits beside it, at
scheduling priority 10, beside the engine's sign-off run. It ended with
``ci: 19 passed, 0 failed`` after about 1,590 s (26.5 minutes, from 06:33:47 to the log's last write at
07:00:14). The RTL held every change of
this pass: the engines' input slices, the dispatch's head registers, the
registered engine counters, the metadata intake's free loads and the
engines' reset stage. CI runs the engine only to global placement and the
top only to synthesis, so the top's new floorplan scripts are read but not
run here.

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - engine synthesis, floorplan and placement
     - 921
   * - placement check, early sign-off
     - 165, 130
   * - reset check self-test, engine netlist, scan shift check, its self-test
     - 74, 2, 188, 35
   * - top synthesis, top early sign-off
     - 240, 76
   * - model tests, model cases
     - 2, 7
   * - unit benches: filter, front, back, engine
     - 73, 88, 35, 59
   * - sign-off source groups: engine, top (lanes of their own)
     - 632, 931

The floorplan check and the reset check print their pass without a time.
Lanes run side by side, so the steps add up to more than the wall time.
