Engine placement 1: first RTL, global placement
===============================================

The first synthesized engine (86,713 cells) was placed in a 111.5 x 222.5 um
outline, 2:1 and sized for 54% from the synthesized area. The two SRAM pairs
stand in two columns on the west edge, pins east, with a 10 um routing channel
between the columns and rows only where they are at least 8 um long. Global
placement ran timing and routability driven at a target density of 0.62, and
the checks legalized a copy in memory.

Findings
--------

The first check run on this database failed:

::

  FAIL: place3914/VDD is not on a POWER net
  FAIL: 6496 supply pins unconnected in all

The timing-driven placer inserts buffers (``place*``) after the grid has been
connected, and nothing joins their supply pins. A ``global_connect`` hook now
runs after global placement, resizing and detailed placement
(``flow/lib/supply.tcl``). The next check found no unconnected pin.

Timing at the slow corner with ideal clocks, from the legalized copy:

::

  slow: setup wns -241.3 ps, tns -411647.4 ps, hold wns 18.5 ps
  fast: setup wns 159.6 ps, tns 0.0 ps, hold wns 5.8 ps
  failing endpoints 3826

The worst paths run from a flop through 27 to 30 levels of logic into the
write data of pair C (``u_c_high``, ``u_c_low``), about 1,100 ps against 865 ps
required. Placement adds little to them: the last stage into the SRAM pin is a
6.5 fF net buffered once. Most failing endpoints are the line filter's
registers, the window buffer and the SRAM write data.

The placer's routability estimate left 14.9% of its tiles overflowed (total
overflow 643) with a top 0.5% congestion of 1.29 on M2 to M5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after placement
     - 89,712 (11,043 um2, 5.5% SLVT)
   * - utilization
     - 53.7%
   * - slow setup WNS, TNS
     - -241.3 ps, -411.6 ns
   * - worst hold, ideal clocks
     - +5.8 ps (fast)

Not run: resizing, detailed placement and routing of this netlist, which the
second RTL replaced.
