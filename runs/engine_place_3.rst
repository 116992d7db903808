Engine placement 3: make ci-place from a clean stamp
====================================================

``make ci-place`` was run as CI runs it, with four threads. The RTL had
changed since run 2, so every stage ran: synthesis, floorplan, global
placement, then both checks. It took 18 minutes 23 seconds in all.

::

  unmatched sdc names: 0
  unconstrained endpoints: 0
  macros checked: 4
  cells 65880, 8609 um2, SLVT 7.6%
  slow: setup wns -136.3 ps, tns -72020.9 ps, hold wns 5.4 ps
  fast: setup wns 140.3 ps, tns 0.0 ps, hold wns -5.3 ps
  CHECK PASSED

  FAIL: width 111.51 um, planned 75.0 um
  FAIL: height 222.48 um, planned 150.0 um
  FAIL: utilization 42.0% (8700 um2 of cells in 20724 um2), target 54.0%
  FLOORPLAN CHECK FAILED: 3 problems

The placement check passes: every endpoint is constrained, the SDC names
only what exists, the macros are legal and every supply pin is connected.
The floorplan check fails, correctly, on the outline and the utilization. The
target ends with status 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - synthesized cells, area
     - 67,483, 8,716 um2
     - 66,112, 8,474 um2
   * - slow setup WNS, TNS
     - -255.0 ps, -328.1 ns
     - -136.3 ps, -72.0 ns
   * - placer overflow estimate
     - 11.4% of tiles
     - 10.1% of tiles

The RTL work between the runs halved the worst slack and cut the total by
three quarters. Sizing the outline to this netlist at 54% would give about
100 x 200 um, still far above the plan's 75 x 150 um.

Not run: detailed placement of this netlist, routing.
