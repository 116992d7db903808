Engine placement 2: second RTL, detailed placement
==================================================

The reworked engine (67,483 cells) went through the whole placement stage in
the same 111.5 x 222.5 um outline and floorplan as run 1: global placement,
repair of slew and capacitance, and detailed placement. A global route of the
placed database (M2 to M5, the platform's layer adjustments) was run on the
side to read the congestion.

.. image:: engine_place_2.png

Macros are red, flops blue, logic green and buffers orange; the grey is rows
without cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (global placement)
     - Run 2 (detailed placement)
   * - cells, area
     - 89,712, 11,043 um2
     - 67,992, 8,945 um2
   * - utilization
     - 53.7%
     - 43.6%
   * - slow setup WNS, TNS
     - -241.3 ps, -411.6 ns
     - -255.0 ps, -328.1 ns
   * - failing endpoints
     - 3,826
     - 3,255
   * - worst hold, ideal clocks
     - +5.8 ps
     - -5.2 ps (fast)
   * - routing
     - 14.9% of placer tiles over
     - no overflow in global route

The global route needed its extra iterations and ended without overflow:

::

  M2              567494        228666           40.29%             0 /  0 /  0
  M3              735478        343627           46.72%             0 /  0 /  0
  M4              562224         89298           15.88%             0 /  0 /  0
  M5              541757        118561           21.88%             0 /  0 /  0

The placer's own estimate had 11.4% of its tiles over, so it is pessimistic
here by a wide margin.

Diagnosis
---------

Setup is missed by the logic, not the placement. The worst path has 27 stages
and ends on SRAM write data:

::

  _117914_/QN (DFFHQNx1)            82.6
  ... 25 stages of AND, OR, XNOR and buffers ...
  place8210/Y (BUFx6f)            1103.0
  u_c_high.u_macro/wd_in[23]      1120.0   required 865.0   slack -255.0

Of the 3,255 failing endpoints, 1,932 are the write-back path's carry and
stage registers (``u_path``), 320 the SRAM write data and 200 the chroma
queue. These paths need a register stage or a shallower mux in the RTL. Timing repair
at placement (sizing, Vt swap) was not tried on them.

The utilization dropped to 43.6% because the outline was sized for the first
netlist. The floorplan check fails on it and on the outline, as it should.

Not run: clock tree, routing, scan insertion.
