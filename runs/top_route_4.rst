Top route 4: global route without overflow on the engine's new views
====================================================================

``make route-weta_dbf`` ran from synthesis on commit 516e33d (six threads to
global route), with the engine's views written by ``make
views-grt-dbf_engine`` from the engine's global route of run engine_route_3
(its new clock tree). The top's tree now swaps its four engine clock gates to
``ICGx5`` and builds with ``BUFx16f`` buffers and no dummy loads, as the
engine does; global routing keeps no reserve on M6 and M7, which only cross
the engines, and may take up to 50 extra rounds.

Stages
------

::

  [INFO FLW-0942] 7259 flops swapped to SDFHx1_ASAP7_75t_L, 122 kept by SCAN_SKIP
  [INFO FLW-0932] 3882 cells moved off the engine block
  [INFO FLW-0951] 10 macro clock pins held out of the tree
  [INFO FLW-0955] 4 clock gates swapped to ICGx5_ASAP7_75t_L
  [INFO CTS-0036]  inserted 8 delay buffers
  [INFO RSZ-0032] Inserted 4585 hold buffers.
  worst slack max -770.49
  worst slack min -11.07

Global routing converged in its fourteenth extra round (29 minutes): 312
congestion markers after five rounds and 26 after ten, against 1,915 and 502
in run top_route_3 with a 10% reserve on M6 and M7. The final report:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1311378        294819           22.48%             0 /  0 /  0
  M3             1655658        588320           35.53%             0 /  0 /  0
  M4             1390595        319951           23.01%             0 /  0 /  0
  M5             1589609        524532           33.00%             0 /  0 /  0
  M6             2207911        396084           17.94%             0 /  0 /  0
  M7             3590511        527631           14.70%             0 /  0 /  0
  Total         11745662       2651337           22.57%             0 /  0 /  0

.. image:: top_route_4.png

Placement picture of ``5_1_grt.odb`` (``scripts/placement_map.py``, 2 pixels
a um): engines and SRAMs red, flops blue, logic green, buffers orange.

Timing at global route
----------------------

Read from ``5_1_grt.odb`` in a separate session (placement parasitics,
propagated clocks, clock wires at the M5 values):

::

  worst slack max -785.85
  worst slack min -74.58
  tns max -754165.12

The worst setup paths run from the dispatch in the south band to the
line-buffer SRAMs at the north end of the west column, about 400 um, through
chains of repair buffers (one ``BUFx12f`` stage reads 313.9 ps on its wire);
the launching flop is clocked at 720.1 ps and the SRAM at 383.8 ps, so the
SRAM branch chosen by ``cts_post.tcl`` runs 336 ps ahead of the flop. Hold
fails at the fast corner by up to 74.6 ps at the same SRAMs' data inputs, for
the same reason in reverse. A top flop clocked at 720 ps is over the 595 ps
budget on its own.

At the top, the SRAM branches' tap choice (FLW-0953) did not settle: after
three passes six of ten SRAM clock pins hang on the root net ``clk_regs``,
138 to 251 ps ahead of their earliest feeding flop, because no tree net lies
near the west column's north end that is both early enough for the SRAM's
inputs and late enough for its outputs. The choice was written for the
engine, whose SRAMs sit within 100 um of their flops.

Static IR drop on the global-route database
-------------------------------------------

``scripts/ir_drop.sh --db .../5_1_grt.odb`` (placement parasitics, the dense
workload's activity, the engine's power from its own run on its global-route
database) read 176.0 mW for the top:

::

  | Rail | Drop at 1.0x (mV) | At 1.25x (mV) | At 1.25x (%) | Limit (%) | Result |
  | VDD  |            16.292 |         20.365 |         3.233 |      2.00 | FAIL   |
  | VSS  |            18.921 |         23.651 |         3.754 |      2.00 | FAIL   |

As in run ir_2, the worst nodes are the three SRAM pin buffers
(``macro_clkbuf_*``) in the top row at the north-west corner (10.48, 472.5
um), about 80 um from the nearest bump of either rail. The next worst VSS
node reads 9.39 mV at 1.0 times (1.86% at 1.25 times), at the west edge (x
= 10.3 um, y = 137.7 um). The engine on its own global-route database read
0.896% (VDD) and 0.803% (VSS) at 1.25 times against 1.0%.

Open
----

- The floorplan sets the top's timing: the dispatch, the line buffers and
  the engines' window pins lie 300 to 400 um apart, and repair buffers can
  stand only in the west column and the south band.
- The top's tree: up to 720 ps to its flops, and the SRAM branch choice at
  the top.
- The IR corner: the SRAM pin buffers in the north-west corner.
- Detailed routing: the first attempt was stopped after 22 minutes, when it
  and the engine's detailed routing held 44 of 47 GB. A second one at four
  threads, marked to be stopped first if memory ran out, was stopped by the
  run's memory watch at 2.1 GB free, 25 minutes in, at 30% of its first
  iteration with 12,332 violations. It was not started again: with setup at
  -786 ps the top's floorplan and tree come first.
