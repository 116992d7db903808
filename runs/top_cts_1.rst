Top clock tree 1: the first tree against the engine's views
===========================================================

The top ran ``make cts-weta_dbf`` with six threads on the scripts of
commit 55f4b1b, against engine views written from the engine's global-route
database of run engine_cts_3 (one OpenROAD session a corner, clock tree
propagated, placement parasitics). The engine's views give its clock pin a
tree of 391 to 583 ps at the slow corner (``max_clock_tree_path``), the
latest sink being an SRAM clock pin.

Two earlier attempts taught two things. With views written from the engine's
global placement, before its tree, the views gave the clock pin 11.4 ns of
tree (one net of 9,752 sinks), and the top's tree builder inserted 543 delay
buffers to balance against it, so early views serve synthesis only. With the
engines' ``scan_en`` arcs timed at the functional period, the top's repair
after the tree chased 8,886 failing endpoints led by ``u_engine0/scan_en``
(-766 ps), a path that no mode times; the flow alone now drops the setup of
``scan_en`` (doc/constraints.rst, Exceptions).

This run placed 7,259 scan flops in eight chains (122 bridge flops kept out),
passed the floorplan check, and ended the tree's repair with hold met:

::

  [INFO RSZ-0046] Found 4249 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5541 hold buffers.
  worst slack max -394.29
  worst slack min 1.21

  ok: SLVT 8.5% of 61933 cells, limit 28.0%
  ok: 8 scan chains over 7259 scan flops

The tree is far over its budget. The builder balanced the top's 7,300
registers against the engines' 583 ps with 17 delay buffers (about 440 ps)
ahead of a register tree ten buffers deep, so the top's registers see about
1,000 ps and its SRAMs up to 1,226 ps at the slow corner, against 595 ps.
The SRAM clock pins hang on register leaves through a buffer each, and the
last wire and buffer add 135 ps. The worst setup paths run from the line
buffer into the engines' ``win_in_data`` (-520 ps), between launches and
captures that the tree places hundreds of ps apart, and through the register
read multiplexer into the bridge's held read word, a ``reg_clk`` to ``clk``
crossing bounded to 943 ps (-269 ps).

Open for closure: a top tree built by hand from a shallow trunk, with the
engines' clock pins near the root and the registers' leaves balanced to the
engines' own insertion, which itself must shrink from about 480 ps; the SRAM
clock pins on leaves of matching latency.

.. image:: top_cts_1.png

The scan shift check ran on this tree's netlist with the engine's netlist of
run engine_cts_3 (global route) in all four places
(``tests/scan/run.sh``, Verilator, twice from different power-up states):

::

  pass    chain 0: length 5783, polarity 1
  pass    chain 2: length 5784, polarity 0
  pass    chain lengths add up to 46267, the netlist has 46267 SDFH cells
  9 passed, 0 failed

Each top chain holds its band's 907 or 908 top flops and two engine chains of
2,438 flops.
