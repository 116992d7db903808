Engine clock tree 1: hold repair out of buffers
===============================================

``make grt-dbf_engine`` ran with eight threads on commit 5ff97d3 with the
scan and clock-tree scripts of the working tree: the outline of 102.8 x 205.2
um, 9,752 flops swapped to ``SDFHx1`` and stitched into four chains of 2,438
flops by location alone, and the tree built with ``BUFx12`` on M5 estimates.
The clock-tree step stopped in its repair:

::

  [INFO RSZ-0046] Found 5285 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 14017 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

A copy of the tree without the repair (same commands, then the constraints
with propagated clocks) showed why. The tree builder treats the 65 clock
gates as macros, builds their trees apart from the registers' trees and
balances them with 63 delay buffers. At the slow corner the registers behind
the pass gate alone reached the clock 480 ps after the port, those behind a
second gate 366 to 434 ps after it, and the pass gate itself 171 ps after it.

::

  clkbuf_leaf_2_clk/Y            115.8
  u_pass_gate.u_icg/GCLK         171.3
  delaybuf_14_clk .. 16          254.9
  clkbuf_leaf_276_pass_clk_regs  482.7   (ungated behind the pass gate)
  u_scan.g_quarter[4] .. /CLK    433.5   (behind a second gate)
  u_path.g_carry[1] .. /CLK      365.6

Of the endpoints within 10 ps of a hold miss at the fast corner, 1,922 were
scan inputs and 931 data inputs: chains ordered by location alone passed
between branches of different latency at almost every step. The worst setup
paths were the enables of the clock gates near the root: ``rst_n`` into the
pass gate (-321 ps with its 500 ps port budget, through the reset's buffer
tree), ``scan_en`` into the gates' test enable (-172 ps) and the enables of
the datapath's stage gates (-138 ps).

Removing the 63 delay buffers was tried on the same copy. It moved the
ungated registers 100 ps ahead of the rest and gave -308 ps of setup, so the
balancing stays.

Changes for the next run
------------------------

* Chains keep the flops of one clock net together, in the order of each
  net's lowest flop, and walk each net's flops in rows.
* The hold repair after the tree may use the kit's delay cells
  (``HB1xp67`` to ``HB4xp67``), which the platform bars, and up to 30% of
  new buffers.
* ``rst_n`` gets a budget of 200 ps into the engine (doc/constraints.rst,
  Engine ports), since it opens the pass gate near the root.
* In the flow alone, ``scan_en`` counts no delay outside the engine. Sign-off
  holds it by case analysis in ``func`` and times it at 10 ns in ``shift``.

Not measured: global route, since the run stopped in the tree step. The
tree's insertion of about 480 ps at the slow corner is over the plan's 300 ps
for an engine, which is left open.
