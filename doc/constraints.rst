Constraints
===========

Each level has one SDC file, ``constraints/weta_dbf.sdc`` for the top and
``constraints/dbf_engine.sdc`` for the filter engine. Within a file the
constraints are grouped by clock and then by interface. Times are in ps and
capacitances in fF, the units of the ASAP7 libraries.

Modes
-----

The mode is taken from ``SIGNOFF_MODE``. Without it the file gives the
functional clocks and leaves ``scan_en`` free, which is how the flow reads it:
the shift paths are then timed at the functional period and receive hold
repair along with the functional paths.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Mode
     - ``clk``
     - ``reg_clk``
     - ``scan_en``
     - Port budgets
   * - ``func``
     - 943 ps
     - 4000 ps
     - held at 0
     - as in the tables below
   * - ``shift``
     - 10000 ps
     - 10000 ps
     - held at 1
     - 30% of the period on every port
   * - none (flow)
     - 943 ps
     - 4000 ps
     - free
     - as ``func``

Both levels read the same mode names. The engine has ``clk`` only.

Clocks and margins
------------------

Every clock has 28 ps of setup and 8 ps of hold uncertainty. On-chip
variation is covered by derates of 5% early and late on all cells and nets.
The SRAM macros (``fakeram_256x128``, ``fakeram7_256x32`` and
``fakeram7_256x256``) have a typical Liberty view only, so their cells are
derated by 10% each way instead.

Clocks are ideal until the tree is built. After clock tree synthesis the
flow must set ``clock_tree_built`` to 1 and read the file again, before
timing repair. The file then propagates the clocks and counts every port
delay from the mean clock arrival at the registers (``at_mean_arrival``). With ``TIMING_MODEL`` set, the
engine's constraints give no port a driving cell, so that the Liberty views
written from the layout do not count a driver's delay into every arc, and the
top times its own drivers into the engine's pins.

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output is loaded with
5 fF, at both levels.

Top ports
---------

The budgets of ``weta_dbf`` are the specification's. They are counted from
the mean clock arrival and apply in ``func``. The minimum delays are 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 42 12 24

   * - Interface
     - Ports
     - Clock
     - Budget outside the block
   * - Sample input
     - ``pix_in_*``
     - ``clk``
     - 424 ps
   * - Metadata input
     - ``meta_in_*``
     - ``clk``
     - 424 ps
   * - Filtered output
     - ``pix_out_*``
     - ``clk``
     - 377 ps
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 2000 ps
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 30% of the period (283 ps)
   * - Resets
     - ``rst_n``, ``reg_rst_n``
     - none
     - asynchronous, bounded to 943 ps

Engine ports
------------

The engine's port budgets are the project's own. Every engine port except
``clk`` and ``rst_n`` is registered just inside the engine, and the top registers the
engine's signals in flops placed beside the channel that the engine's pins
face. A path across the boundary therefore has one flop at each end, a port
buffer and at most about 100 um of wire. The delays below are for LVT cells
at the slow corner (SS, 0.63 V, 100 C), with the wire of 100 um of M4 taken
as 19.5 fF and its RC delay as 20 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Element
     - Into the engine
     - Out of the engine
   * - Launching flop, clock to output
     - 50 ps (top)
     - 50 ps (engine)
   * - Buffer and 100 um of wire
     - 75 ps (top)
     - 75 ps (top)
   * - Engine port buffer
     - 45 ps (engine)
     - 40 ps (engine, 5 fF)
   * - Capturing flop setup
     - 20 ps (engine)
     - 20 ps (top)
   * - Clock uncertainty
     - 28 ps (engine)
     - 28 ps (engine)
   * - Skew between the top's flops and the engine's registers
     - 100 ps (top)
     - 100 ps (top)
   * - Port register away from the mean arrival
     - 30 ps (engine)
     - 30 ps (engine)
   * - Needed outside the engine
     - 225 ps
     - 195 ps
   * - Needed inside the engine
     - 123 ps
     - 148 ps

The two sides need about 345 ps of the 943 ps period. Shared evenly, the
remaining time would put the budget outside the engine at about 520 ps for
inputs and 495 ps for outputs. Both are set to 500 ps, which leaves between
275 ps and 320 ps of margin on each side of the boundary. Inside the engine
that margin also covers the few gates between some ports and their
registers: the load enables of the input skid buffers, which fan out to a
whole data word, and the read select of the output queue.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - ``func``
     - ``shift``
   * - ``edge_in_*``, ``win_in_*``, ``lb_in_*``, ``win_out_*``, ``ctl_*``
     - 500 ps both ways
     - 3000 ps (30%)
   * - ``rst_n``
     - 200 ps
     - 3000 ps (30%)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 283 ps (30%)
     - 3000 ps (30%)

``rst_n`` is the top's synchronized reset. Besides the registers' synchronous
resets it opens the pass clock gate, which stands near the root of the
engine's tree and is clocked about 300 ps ahead of the registers, so the
gate's enable has about 300 ps less than a register's input. Its budget is
200 ps, which the top meets because its reset synchronizer is a flop of the
same tree with a short path to the four engines' pins. The flow, which times
``scan_en`` at the functional period only to repair the hold of the shift
paths, counts no delay outside the engine for it.
The minimum delays are 0 ps: an input may change at the mean clock arrival,
and an output must not change before it. The hold margin across the
boundary, with the skew between the levels, is checked at the top against
the engine's Liberty view.

Exceptions
----------

The top has three kinds of exception, and the engine only the first.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Exception
     - Reason
   * - ``set_case_analysis`` on ``scan_en``, 0 in ``func`` and 1 in
       ``shift``
     - Fixes the mode. The flow leaves ``scan_en`` free, so that the shift
       paths get hold repair.
   * - ``set_max_delay 943 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``rst_n`` and ``reg_rst_n``
     - Both resets assert and release at any time. A release must reach both
       stages of every reset synchronizer within one ``clk`` period, so that
       the synchronizer releases on the second or third edge. Removal is not
       timed, because a release close to an edge can only leave the first
       stage metastable, and the second stage resolves it.
   * - ``set_max_delay 943 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``reg_clk`` to ``clk`` and from ``clk`` to ``reg_clk``
     - The clocks are asynchronous and meet only in the register bridge. The
       request and acknowledge toggles and the reset state of each bridge
       half pass two-flop synchronizers. The held address, write data, write
       enable and read word are used only after their toggle has left its
       synchronizer, which is at least one ``clk`` period after its first
       stage, so a bound of one ``clk`` period keeps every held bit settled
       before it is used. No hold check applies between asynchronous clocks.

The bound of 943 ps is the specification's longest maximum delay. No false
path or multicycle path lies inside one clock in either mode, and no clock
group is used.

The flow reads the top's constraints without a mode, and there alone they add
``set_false_path -setup -from [get_ports scan_en]``. The flow leaves
``scan_en`` free so that the shift paths get their hold repair, but no mode
times its setup at the functional period: ``func`` holds it at 0, and
``shift`` times it at 10 ns, which sign-off checks without the exception. Its
setup into the engines' clock gates, which their views require well ahead of
the edge, would otherwise steer the top's repair. The engine's own flow gives
``scan_en`` no delay outside the engine for the same reason.
