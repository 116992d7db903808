CI run 1: every landing check from a clean clone
================================================

``.ci/run`` was run on a fresh clone of commit d54795e with an empty ``HOME``
and a read-only copy of the locked limits beside it, as CI runs it. It
installed the Python packages, found every tool, and ran ``make ci``. Later
commits up to the landing change only documents, run records and the text of
one open item.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - model tests, model cases
     - passed
     - 1, 6
   * - unit benches: filter, front, back, engine
     - passed
     - 71, 95, 47, 54
   * - four-state reset check
     - failed, listed in ``signoff/pending``
     - 1
   * - sign-off lock, design, bench, mutants: engine
     - PARTIAL, every group passed
     - 219
   * - sign-off lock, design, bench, mutants: top
     - PARTIAL, every group passed
     - 427
   * - engine synthesis, floorplan, global placement
     - passed
     - 1,095
   * - placement check, floorplan check
     - passed
     - 102, 81
   * - engine views and top synthesis
     - passed
     - 170
   * - early sign-off: engine, top
     - PARTIAL, lock, placement, sdc, constrained and exceptions passed
     - 56 (top)

::

  listed misses: 1 (signoff/pending)
  ci: 14 passed, 0 failed

The whole run took about 45 minutes on this machine, over the 20-minute aim:
the engine's synthesis and global placement take 18 minutes and the two
mutant draws 11. The four-state check fails because Icarus 13 does not
compile the engine RTL; its run of the top with idle engines passes.
