Engine clock tree 2: tree repaired, global route over the inner SRAM column
===========================================================================

``make final-dbf_engine`` ran with eight threads after commit 34ef2cd's
scripts with the changes of run 1: chains kept together by clock net, delay
cells allowed in the hold repair and ``rst_n`` at 200 ps. The chains held 18
to 48 clock nets each. After the tree, the repair ended with setup nearly met:

::

  [INFO RSZ-0046] Found 2411 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 8 hold buffers.
  worst slack max -8.77
  worst slack min -173.01

Hold endpoints fell from 5,285 to 2,411, and after the repair the only misses
left were on the data inputs of ``u_c_low.u_macro`` (to -173 ps at the fast
corner). Its clock pin hung on a register leaf 88 um away, and alone at the
end of that wire it saw a slew of 372 ps and 164 ps of wire delay at the fast
corner, so the SRAM was clocked 230 ps after the registers that write it.

Global routing then stopped on overflow:

::

  M2              429499        220738           51.39%             2 /  0 / 467
  M3              623666        367237           58.88%             0 /  1 /  4
  M4              523394        162128           30.98%             1 /  0 / 234
  M5              504660        151215           29.96%             0 /  2 /  3
  Error: global_route.tcl, 121 GRT-0116

All 702 markers of the congestion report lie between x = 20 and 50 um and
y = 100 and 205 um, over the inner SRAM column, on nets such as
``u_c_low.rdata[103]``. The SRAMs block M1 to M4 and the engine routes no
signal above M5, so the pins of the outer column's macros could leave only
through the 10 um channel between the columns, which was too narrow for them.

Changes for the next run
------------------------

* The floorplan keeps the two wide SRAMs on the west edge and puts the two
  narrow ones east of them at the north and south ends only
  (doc/plan.rst, Engine).
* Each SRAM clock pin is driven by a buffer placed at the pin, fed from the
  chosen register leaf.

Not measured: detailed routing, the final timing and the drop.
