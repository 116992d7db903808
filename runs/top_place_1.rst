Top placement 1: engines as placed blocks
=========================================

The top was synthesized hierarchically against the views of engine placement
run 2 (LEF abstract and one Liberty view a corner, written from the placed
engine) and placed in a 340.2 x 510.3 um outline. That is 3:2 like the plan's
252 x 378 um, but large enough for four engines of 111.5 x 222.5 um; the plan's
outline cannot hold them. The engines stand 2x2 in the north-east corner in
R0, MY, MX and R180 with 11.99 um channels, the ten SRAMs in four rows in the
west column with their pins east, and the grid runs on M5 to M9.

.. image:: top_place_1.png

Findings and fixes
------------------

The first floorplan stopped in the grid:

::

  [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (339.1200, 509.2290) on M5 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

pdngen joins straps only through adjacent strap layers; the grid had M5 and
M7 straps with no M6 between them. An M6 strap layer at 10.8 um pitch fixed it.

The placement check then failed in three ways:

::

  FAIL: u_engine0 lies outside the core
  FAIL: detailed_placement: DPL-0036
  FAIL: check_power_grid VDD: PSM-0025

The track snap of ``place_macro`` moved the north engines 12 nm past the core
edge; the floorplan library now pulls a macro back by whole tracks
(``keep_inside_core``). The global placer left repair buffers over the middle
of an engine, more than 27 um from any row, where legalization does not
search; a hook before detailed placement now moves any cell whose centre lies
on a macro just past its nearest edge (3,185 cells here), and row-less gaps
between macros get placement blockages. The top grid had no terminals; its M9
straps are now the block's supply pins.

With those, detailed placement is legal and the check fails only on

::

  Warning: There are 8 unconstrained endpoints.
    scan_out[0] ... scan_out[7]

The engines tie their ``scan_out`` low until scan is inserted, so the views
have no arc to it and the top's ``scan_out`` ports see no path.

Timing
------

::

  slow: setup wns -787.2 ps, tns -478863.9 ps, hold wns -104.8 ps
  fast: setup wns -381.1 ps, tns -44300.9 ps, hold wns -192.4 ps
  failing endpoints 2463: 913 u_regs, 549 u_line_buf, 206 u_out, 640 engine win_in_data

These figures are not a measure of the top. The engine views were written
before any clock tree, and the engine's gated clock (one ICG driving 4,400
flops) enters them as a clock tree path of 12.4 ns at the slow corner
(``max_clock_tree_path``); the worst hold, -192.9 ps at the fast corner, runs
from ``u_engine1/ctl_idle`` into an engine clock gate through that model. The
worst setup paths cross 200 to 300 um of the enlarged die from the dispatch to
the line-buffer SRAMs. The views must come from an engine with its clock tree
(``ABSTRACT_SOURCE = 4_cts`` or later) before the top's timing means anything.

The placer's routability estimate put 56.7% of its tiles over capacity, most
of them over the engines, where only M7 is free to the top. No global route
was run on the top.

Not run: global route, clock tree, the top in its planned outline.
