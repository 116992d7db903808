CI run 3: every check passes
============================

``.ci/run`` ran on a fresh clone of commit c74cac7 with an empty ``HOME`` and
a read-only copy of the locked limits beside it, at a lower priority than the
engine's detailed routing, which held eight cores throughout. It ended with
``ci: 19 passed, 0 failed`` after 30 minutes 25 seconds. Later commits change
documents, run records and the scripts of ``make signoff`` only.

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - engine synthesis, floorplan and placement
     - 1218
   * - placement check, early sign-off
     - 147, 127
   * - reset check self-test, engine netlist, scan shift check, its self-test
     - 72, 1, 139, 38
   * - top synthesis, top early sign-off
     - 231, 74
   * - model tests, model cases
     - 2, 7
   * - unit benches: filter, front, back, engine
     - 111, 128, 61, 74
   * - sign-off source groups: engine, top (lanes of their own)
     - 766, 1202

The engine's early sign-off, which failed in run 2, passed. Against run 2
every step took longer, the engine's placement 57% and the top's source
sign-off 28%, since the routing shared the machine; run 2 took 28 minutes on
an idle one. The top's source sign-off, in a lane of its own from the start,
set the length of the run. The aim of 20 minutes was not met.
