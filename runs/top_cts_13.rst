Top clock tree 13: the window output credit stage with the placement step as committed
=======================================================================================

Why
---

The top's whole sign-off run of run top_route_12 missed setup by 913.4 ps
at SS on 2,235 endpoints, all on the dispatch's output select from
``bottom_engine`` to ``block_data``: the class that run top_cts_12 took to
-78.2 ps with a credit stage on each engine's window output. That run did
not keep the change, because no trial had run with the placement step as
written (send stages and queues gathered beside their ends, the window input
and edge slices left to the placer). This run is that trial.

What ran
--------

Commits 450d47e and 47127db of run top_cts_12 taken onto the main line
(a0cb503, with the clock trunk names of commit 004a4c3), in a work tree of
its own, on the engine views of run engine_eco_5:
``make cts-weta_dbf NUM_CORES=4`` from synthesis (the tree stage alone took
31 min 48 s at four threads beside other runs), then the project's path
script on ``4_cts.odb`` in a separate session (placement parasitics,
propagated clocks, the SDC sourced again with ``clock_tree_built``, slow
corner). Beside it, ``signoff run signoff/weta_dbf.toml -j 3 --only
lock,design,bench,coverage,mutants``: 5 groups pass, the top bench reads
``window_cycles`` 593 and ``filter_cycles`` 1370.

The placement step (``flow/weta_dbf/port_place.tcl``, log of global
placement)::

  [INFO FLW-0936] 1249 cells of u_dispatch/g_out[0].u_send/ gathered at (85.7, 377.7), 174.8 um from (199.4, 438.8)
  [INFO FLW-0936] 1353 cells of u_dispatch/g_out[1].u_send/ gathered at (68.0, 376.0), 206.3 um from (211.5, 438.8)
  [INFO FLW-0936] 2093 cells of u_dispatch/g_out[0].u_queue/ gathered at (119.7, 27.7), 1.6 um from (118.9, 28.5)
  (and the two south send stages and the other three queues)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_10 (the RTL of top_route_12)
     - this run
   * - Setup after the tree, flow estimate
     - -670.32 ps
     - -155.08 ps
   * - Setup after the tree, separate session
     - -769.8 ps
     - -170.2 ps
   * - TNS, separate session
     - -588.4 ns
     - -55.1 ns
   * - Setup endpoints that the tree stage's repair found
     - 2,314
     - 1,257
   * - Hold buffers after the tree (RSZ-0032)
     - 3,111
     - 3,820
   * - Hold after the tree, flow estimate
     - 10.0 ps
     - 10.0 ps

Worst endpoints of the separate session, by class: the engines' clock gate
enables (``g_engine[0].u_clock_gate/u_icg/ENA`` -170.2 ps: the engine's
``ctl_idle`` output, 442.8 ps inside the engine's view, then an OR5 whose
net reaches the gate with 592 ps of slew, the gate standing by the engine's
clock pin), the line buffer's read of a queue's head (-138.9 ps,
``beat_data``), the scan outputs (-133.9 ps), the north window input slices
(-123.7 ps) and the register bridge's ``held_rdata`` (max_delay, -23.0 ps).
No output-select path is among the failing endpoints listed.

Trial on this database: a design repair after the tree
------------------------------------------------------

The tree stage repairs timing (``flow/lib/cts_post.tcl``) but not slew
and capacitance. In a separate session on this run's ``4_cts.odb``
(placement parasitics, slow corner), 457 pins were over the slew limit and
4 over the capacitance limit: the queues' and window slices' registers, the
send stages' scan enables, and the engines' clock gates, whose ``ENA`` read
592 ps and whose ``CLK`` pins read 484 to 486 ps of slew from the trunk to
the gates. ``repair_design -slew_margin 10 -cap_margin 10`` and a detailed
placement left 22 pins over the slew limit and none over capacitance, and
took the worst setup slack from -170.2 to -138.9 ps (TNS -55.1 to -55.9 ns).
The same session read hold -117.2 ps on ``u_dispatch/sample_beat`` before
and after the repair, where the tree stage's own reading was +10.0 ps; that
difference was not traced. Nothing of this trial is in the flow: the top
run that follows (top_route_13) has no design repair after its tree.

Verdict
-------

Kept: the RTL and the placement step are on the main line (commits
f3e3214 and aeea5ef). The next top run (top_route_13) starts from
synthesis with them.
