Engine route 3: the new clock tree from synthesis to detailed routing
====================================================================

``make route-dbf_engine NUM_CORES=8`` ran from synthesis on commit 98143c5,
which moved the clock-tree settings of run engine_cts_4 (``ICGx5`` gates, the
pass gate alone at the root, a ``BUFx16f`` tree without dummy loads) into
``flow/dbf_engine/config.mk``. Nothing else changed against the scripts of
engine_cts_4 and engine_route_2.

Stage times (wall clock): synthesis 7 min 35 s, floorplan about 1 min,
placement 8 min (global placement 6 min 45 s), clock tree 6 min 21 s, global
route with its repair 25 min 46 s.

Clock tree
----------

::

  [INFO FLW-0951] 4 macro clock pins held out of the tree
  [INFO FLW-0955] 65 clock gates swapped to ICGx5_ASAP7_75t_L
  [INFO FLW-0956] u_pass_gate.u_icg/CLK alone on clk, its other sinks on clk_rest
  [INFO CTS-0036]  inserted 19 delay buffers
  [INFO FLW-0959] 3 buffers removed between clk and its two sinks
  [INFO FLW-0953] u_c_high.u_macro/clk on delaynet_9_clk, 104.7 um away, pass 2: slow 41.3, fast 19.7 ps ahead of its earliest feeding flop
  [INFO FLW-0953] u_c_low.u_macro/clk on delaynet_10_clk, 88.3 um away, pass 2: slow 26.9, fast 10.9 ps ahead of its earliest feeding flop
  [INFO FLW-0953] u_l_high.u_macro/clk on delaynet_6_clk, 98.7 um away, pass 2: slow 35.6, fast 15.2 ps ahead of its earliest feeding flop
  [INFO FLW-0953] u_l_low.u_macro/clk on clknet_leaf_2_clk_rest, 71.7 um away, pass 2: slow 38.9, fast 20.4 ps ahead of its earliest feeding flop
  [INFO RSZ-0032] Inserted 1 hold buffers.
  worst slack max -39.08
  worst slack min 9.37

The tree's repair added one hold buffer, where the old tree's took 3,566
(run engine_cts_3); the figures equal those of the stage-only run
engine_cts_4.

Global route
------------

No overflow on the first pass. After the flow's repair at global route (222
buffers, 545 resized cells, 248 hold buffers):

::

  M2              429133        213009           49.64%             0 /  0 /  0
  M3              623505        352736           56.57%             0 /  0 /  0
  M4              523796        143446           27.39%             0 /  0 /  0
  M5              504575        117591           23.30%             0 /  0 /  0
  Total          2081009        826782           39.73%             0 /  0 /  0
  [INFO FLW-0009] Clock clk slack -19.920
  Design area 12763 um^2 62% utilization.

The views written from this database (``make views-grt-dbf_engine``, one
session a corner) give the clock pin a tree latency of 250.0 to 271.7 ps
(``min_clock_tree_path``) and 347.9 to 377.9 ps (``max_clock_tree_path``) at
the slow corner, and 174.8 to 187.0 and 255.0 to 277.0 ps at the fast corner.
The spread between them includes the SRAM clock pins, which the tree clocks
ahead of their feeding flops on purpose.

Static IR drop on the global-route database (``scripts/ir_drop.sh --db
.../5_1_grt.odb dbf_engine``, placement parasitics, dense workload): VDD
0.896% and VSS 0.803% at 1.25 times against 1.0% (run ir_1 read 0.63% on the
old tree's database).

Detailed route
--------------

Detailed routing ran from 10:13 to 12:53 (2 h 40 min, eight threads; the
top's detailed routing shared the machine for about an hour of it). Its
report after the fifth iteration (``5_route_drc.rpt-5.rpt``) held one
violation, a short of a gated clock net to VDD on M3:

::

  violation type: Short
  	srcs: net:VDD net:clknet_0_u_path.g_carry\[2\].u_carry.gated_clk
  	bbox = (28.2030, 117.9730) - (28.2060, 118.0070) on Layer M3

The final report ``5_route_drc.rpt`` and the antenna report
``drt_antennas.log`` are empty: no routing violation and no antenna
violation left. In run engine_route_2 (old tree) the count was still 114
after 25 iterations, all of them beside the ``lb_in`` pins.

The process was stopped by a SIGTERM after it had written ``5_2_route.odb``
(the last line of the flow's ``detail_route.tcl``), while the machine was
short of memory; its log, held in the pipe's buffer, was lost. The database
reads back whole (68,832 of 68,834 signal nets wired, 70,607 instances), and
the stage was finished from it with the flow's own steps (``do-5_3_fillcell
do-5_route do-5_route.sdc``, then ``make final-dbf_engine``).

.. image:: engine_route_3.png

Placement picture of ``6_final.odb`` (``scripts/placement_map.py``): SRAMs
red, flops blue, logic green, buffers orange.
