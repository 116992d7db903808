CI run 4: every check passes in 23 minutes
==========================================

``.ci/run`` ran on a fresh clone of commit 65cc263 with an empty ``HOME`` and
a read-only copy of the locked limits beside it, while the engine's detailed
routing held ten cores at a lower priority and the top's global route one.
It ended with ``ci: 19 passed, 0 failed`` after 22 minutes 41 seconds. The
later commits change documents and run records only.

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - engine synthesis, floorplan and placement
     - 809
   * - placement check, early sign-off
     - 130, 121
   * - reset check self-test, engine netlist, scan shift check, its self-test
     - 68, 1, 124, 31
   * - top synthesis, top early sign-off
     - 223, 76
   * - model tests, model cases
     - 2, 6
   * - unit benches: filter, front, back, engine
     - 78, 101, 40, 61
   * - sign-off source groups: engine, top (lanes of their own)
     - 507, 898

Against run 3 the engine's placement took 809 s instead of 1,218 s and the
top's source sign-off 898 s instead of 1,202 s, since the routing ran at a
lower priority. The engine's placement and the top's source sign-off, which
start together, set the length of the run; the aim of 20 minutes was missed
by under three.
