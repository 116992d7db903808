Engine placement 5: make ci-place in the 100.2 x 200.9 um outline
=================================================================

``make ci-place`` ran with eight threads on the RTL of the working tree after
commit a2aaf9e (65,489 synthesized cells), in the outline of run 4. Every stage
ran, since both the RTL and the floorplan settings had changed, and the target
finished in 20 minutes 26 seconds with status 0: both checks passed.

::

  unmatched sdc names: 0
  unconstrained endpoints: 0
  macros checked: 4
  [INFO FLW-0931] 4 cells moved off macros
  cells 64648, 8471 um2, SLVT 8.2%
  slow: setup wns -25.8 ps, tns -180.5 ps, hold wns 5.4 ps
  fast: setup wns 176.5 ps, tns 0.0 ps, hold wns -5.3 ps
  CHECK PASSED
  ok: utilization 53.1% (8549 um2 of cells in 16105 um2), target 54.0%
  FLOORPLAN CHECK PASSED (no scan flops yet: chains not counted)

The placer's estimate had 17.4% of its tiles over capacity at this density. A
global route of the legalized copy (M2 to M5, the platform's adjustments)
ended with 232 overflows, all on M2, while M4 and M5 stayed below a third:

::

  M2              438894        217916           49.65%             1 /  0 / 232
  M3              573095        334726           58.41%             0 /  0 /  0
  M4              437713         91991           21.02%             0 /  0 /  0
  M5              421662        126118           29.91%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - placed cells, area
     - 65,308, 8,524 um2
     - 64,648, 8,471 um2
   * - utilization
     - 53.4%
     - 53.1%
   * - slow setup WNS, TNS
     - -34.1 ps, -1.37 ns
     - -25.8 ps, -0.18 ns
   * - worst hold, ideal clocks
     - -5.3 ps
     - -5.3 ps

The remaining setup miss is left to the repair after the clock tree, which
was not run. The M2 overflow has not been located yet; the layer adjustments were
left at the platform's values.

Not run: detailed placement of this netlist, clock tree, routing.
