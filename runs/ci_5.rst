CI run 5: every check passes on a loaded machine
=================================================

``.ci/run`` ran on a fresh clone of commit f98b8b9 with an empty ``HOME`` and
a read-only copy of the locked limits beside it, while the engine's whole
sign-off run (ten cores), its clock report and its IR check ran beside it.
It ended with ``ci: 19 passed, 0 failed`` after 2,311 s (38.5 minutes), its
exit status 0. The later commits change run records, the README and
``signoff/pending`` only.

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - engine synthesis, floorplan and placement
     - 1,560
   * - placement check, early sign-off
     - 198, 161
   * - reset check self-test, engine netlist, scan shift check, its self-test
     - 90, 2, 165, 40
   * - top synthesis, top early sign-off
     - 343, 92
   * - model tests, model cases
     - 3, 12
   * - unit benches: filter, front, back, engine
     - 127, 152, 78, 106
   * - sign-off source groups: engine, top (lanes of their own)
     - 939, 1,478

Against run 4 (22 minutes 41 seconds beside two routing runs) every step
took longer, the engine's placement most (1,560 s against 809 s), since the
sign-off run held ten of fifteen cores; the time says nothing of the
checks' own length. CI on commit 2d25e83 took 1,195 s.
