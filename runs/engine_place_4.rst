Engine placement 4: outline sized for 54%
=========================================

The engine outline was re-derived from the synthesized netlist instead of the
plan's early estimate: about 8,600 um2 of placed cells at 54% and the four
macros with their halos give 100.2 x 200.9 um at 2:1 (``flow/dbf_engine/
config.mk``). Synthesis, floorplan and global placement ran from the RTL of
commit fd91bfa with six threads, and the placement and floorplan checks read
the legalized copy.

.. image:: engine_place_4.png

::

  cells 65308, 8524 um2, SLVT 5.6%
  slow: setup wns -34.1 ps, tns -1372.8 ps, hold wns 5.2 ps
  fast: setup wns 125.8 ps, tns 0.0 ps, hold wns -5.3 ps
  CHECK PASSED
  ok: outline 100.22 x 200.88 um, 2.004:1
  ok: utilization 53.4% (8602 um2 of cells in 16105 um2), target 54.0%

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (111.5 x 222.5 um)
     - Run 4 (100.2 x 200.9 um)
   * - placed cells, area
     - 65,880, 8,609 um2
     - 65,308, 8,524 um2
   * - utilization
     - 42.0%
     - 53.4%
   * - slow setup WNS, TNS
     - -136.3 ps, -72.0 ns
     - -34.1 ps, -1.4 ns
   * - fast hold WNS, ideal clocks
     - -5.3 ps
     - -5.3 ps
   * - global placement time
     - not recorded alone
     - 370 s

The smaller outline shortens the wires between the SRAM columns and the
logic, and the RTL between the runs registered the issue stage's checks a
cycle ahead. The worst slack is now within 5% of the period. Hold is read with
ideal clocks and is repaired after the clock tree.

Not run: detailed placement, clock tree and routing at this outline.
