Engine clock tree 4: the pass gate at the root and SRAM clock branches
======================================================================

``make cts-dbf_engine`` ran on the engine's placed database, so that only the
clock-tree stage ran: first with the clock-tree scripts of run engine_cts_3
(one thread, 13 min 54 s), then with the changed ``flow/lib/cts_pre.tcl`` and
``flow/lib/cts_post.tcl`` (two threads, 9 min 33 s). The figures below were
taken from ``4_cts.odb`` in a separate OpenROAD session that loads the
database with the flow's ``load.tcl``, propagates the clocks and estimates
placement parasitics with the clock wires at the M5 values of ``cts_pre.tcl``.
Insertion is the midpoint of the early and late arrival of the rising edge
from the ``clk`` port, as in ``scripts/clock_report.sh``. Settings were
compared in sessions of the same stage without its repair, which give the
tree's figures in about six minutes.

Diagnosis
---------

The tree builder treats the 65 clock gates as macros and builds their trees
apart from the registers'. The root net held the pass gate, eleven other
gates and 326 flops, so the pass gate was reached through an H-tree of three
buffers, and as ``ICGx1`` it took 67 ps to drive the roots of its two trees
(slow corner, late):

::

  18.63  961.63 ^ clk (in)
  32.08  993.70 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
  26.98 1020.69 ^ clkbuf_1_0__f_clk/Y (BUFx12_ASAP7_75t_L)
  28.77 1049.46 ^ clkbuf_leaf_2_clk/Y (BUFx12_ASAP7_75t_L)
  67.06 1116.51 ^ u_pass_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
  43.97 1160.49 ^ clkbuf_regs_1_clk/Y (BUFx12_ASAP7_75t_L)

Behind the pass gate, the register tree of ``pass_clk`` (4,139 flops, 370 leaf
buffers and 334 dummy loads) was seven buffers deep with its top buffer, and
the second-level gates
were reached at 317 to 376 ps. The builder then padded every other branch to
the slowest with 55 delay buffers, 13 of them (323 ps) in front of the
ungated flops. The SRAM clock pins hung on ``clknet_leaf_25_clk_regs`` and
``clknet_leaf_26_clk_regs``, 47 to 91 um from the nearest ungated flop. That
leaf took 80 ps with the two long wires on it, and each SRAM was clocked 131
to 144 ps after the earliest flop that launches its worst hold paths.

Changes
-------

* Every ``ICGx1`` is swapped to ``ICGx5`` before the tree (0.22 um wider). The
  pass gate then takes 44 to 50 ps.
* The pass gate stands alone on the root net: before the tree the root's
  other sinks move behind one buffer (``clk_rest_buffer``, net ``clk_rest``),
  and after the tree the three buffers that the builder put in front of these
  two sinks are removed, so the port drives both. The delay buffers fall from
  55 to 19.
* The tree is built of ``BUFx16f`` instead of ``BUFx12``, which took 24 ps
  off the largest insertion (``BUFx24`` gave 4 ps more than ``BUFx12``).
* Dummy loads are off (``-dont_use_dummy_load``).
* Each SRAM clock pin has a branch of its own on the ungated tree: a buffer at
  the pin fed by a buffer beside the driver of a tree net. The net is chosen
  by timing. The pin must not be clocked after the earliest flop feeding the
  SRAM at either corner, and at one corner at least it must come within 30 ps
  of that flop:

::

  [INFO FLW-0959] 3 buffers removed between clk and its two sinks
  [INFO FLW-0953] u_c_high.u_macro/clk on delaynet_9_clk, 104.7 um away, pass 2: slow 41.3, fast 19.7 ps ahead of its earliest feeding flop
  [INFO FLW-0953] u_c_low.u_macro/clk on delaynet_10_clk, 88.3 um away, pass 2: slow 26.9, fast 10.9 ps ahead of its earliest feeding flop

The gate swap, the root branch and the tree settings apply to ``dbf_engine``
only. Until the engine's next floorplan run they are set in ``cts_pre.tcl``,
and they then move into ``flow/dbf_engine/config.mk``:

::

  export CTS_GATE_CELL = ICGx5_ASAP7_75t_L
  export CTS_ROOT_BRANCH = u_pass_gate.u_icg/CLK
  export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx16f_ASAP7_75t_L -dont_use_dummy_load

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Flop insertion, slow (ps)
     - 419.0 to 493.4
     - 282.7 to 317.6
   * - Flop insertion, fast (ps)
     - 236.3 to 303.7
     - 171.1 to 198.0
   * - SRAM clock pins, slow (ps)
     - 555.9 to 579.3
     - 249.7 to 262.8
   * - SRAM clock pins, fast (ps)
     - 344.1 to 359.8
     - 153.1 to 162.1
   * - Flop skew, slow and fast (ps)
     - 74.4, 67.4
     - 35.0, 26.9
   * - SRAM pin after its earliest launching flop, slow and fast (ps)
     - 130.9 to 144.3, 102.7 to 114.6
     - -42.4 to -29.2, -23.0 to -14.0
   * - Largest sink slew (ps)
     - 52.3
     - 32.5
   * - Worst setup, slow and fast (ps)
     - -4.5, 167.2
     - -39.1, 100.6
   * - Worst hold, slow and fast (ps)
     - -36.9, -78.8
     - 24.5, 9.5
   * - Hold at SRAM inputs, slow and fast (ps)
     - -36.9, -78.8
     - 85.0, 15.0
   * - Cells, tap cells left out
     - 70,674
     - 67,585
   * - Buffers, of which clock tree and hold
     - 9,246, 1,209 and 3,566
     - 6,898, 967 and 1,447

The repair left hold positive at both corners (9.4 ps at the fast corner,
against its margin of 10 ps) and left setup open:

::

  [WARNING RSZ-0062] Unable to repair all setup violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  worst slack max -39.08
  worst slack min 9.37

``scripts/clock_report.sh`` on the same trees, with netlists and placement
parasitics written from ``4_cts.odb``, against the plan's 300 ps and a skew
limit of 60 ps (every flop and SRAM clock pin, ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Before, least to largest
     - Before, skew
     - After, least to largest
     - After, skew
     - After, result
   * - slow
     - 419.0 to 579.3
     - 160.4
     - 249.7 to 317.6
     - 68.0
     - FAIL
   * - typical
     - 302.3 to 439.2
     - 136.9
     - 188.8 to 239.9
     - 51.1
     - PASS
   * - fast
     - 236.3 to 359.8
     - 123.5
     - 153.1 to 198.0
     - 45.0
     - PASS

Its skew counts the SRAM clock pins, which now run ahead of the flops on
purpose.

Settings that were tried and dropped, from the stage without its repair
(flop insertion at the slow corner, ps):

.. list-table::
   :header-rows: 1

   * - Setting
     - Least
     - Largest
     - Skew
   * - ``-no_insertion_delay``, which also skips the balancing
     - 155.0
     - 521.1
     - 366.1
   * - Sink clusters of 24 within 60 um, macro clusters of 8 within 200 um
     - 426.3
     - 571.8
     - 145.5
   * - The same with ``ICGx5``
     - 378.6
     - 505.2
     - 126.6
   * - ``ICGx5``, no dummy loads, SRAM branches
     - 360.4
     - 445.4
     - 85.0
   * - The same with the root branch, before the root buffers were removed
     - 337.3
     - 384.1
     - 46.8
   * - The same with ``BUFx16f`` leaves, a ``BUFx24`` root and clusters of 30 within 50 um
     - 345.5
     - 405.6
     - 60.0
   * - The root branch with its buffers removed, ``BUFx12`` tree
     - 299.4
     - 341.1
     - 41.7
   * - The same with clusters of 30 within 60 um
     - 299.6
     - 372.1
     - 72.5
   * - The same with a ``BUFx24`` tree
     - 302.5
     - 344.9
     - 42.4
   * - A ``BUFx16f`` tree with a ``BUFx24`` root
     - 302.5
     - 343.4
     - 40.8

With clusters of 24 one register leaf spanned 144 um and, with the SRAM wires
of the old hookup on it, reached a sink slew of 264 ps. Macro clusters of 16
stopped the tree builder on an assertion in its sink clustering.
``-delay_buffer_derate 0.8``, given to ``clock_tree_synthesis`` or to
``set_cts_config``, left the tree unchanged. The full stage also ran with the
``BUFx12`` tree and gave the same tree with -36.8 ps of setup and 10.0 ps of
hold.

Open
----

The largest insertion, 317.6 ps at the slow corner, is 18 ps over the plan's
300 ps. The latest flops are those of the ``pass_clk`` register tree: the port
(40 ps), the pass gate (45 ps), a delay buffer that matches them to the
second-level gates, the tree's top buffer and five levels below it. Without
delay buffers the second-level branches, behind both gates and six buffers,
already reach 306.5 ps, so trimming the balancing would not reach 300 ps
either. Those branches need a level fewer, from a tree built by hand above the
second-level gates or from fewer gate levels in the RTL.

The remaining setup miss is the port path from ``win_out_ready`` into the
``ce_in`` pins of the luma SRAMs (-39.1 ps at ``u_l_high.u_macro``). Its
500 ps budget is counted from the mean register arrival (301 ps at the slow
corner), and the SRAM clock pins now come 38 to 51 ps ahead of it.

Not checked: global and detailed routing, timing at the typical corner, the
engine's views and sign-off. The top was not run with these scripts. It shares
``cts_post.tcl``, so its SRAM clock pins will take the new branches, while
the gate swap and the root branch stay off there. The gate swap changes the
netlist after synthesis, and neither equivalence nor the scan shift check ran
on it.
