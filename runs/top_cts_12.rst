Top clock tree 12: a credit stage on the engines' window outputs (not kept)
===========================================================================

Why
---

Read again on the database of run top_route_10 (``4_cts.odb``, placement
parasitics, propagated clocks, slow corner), the worst path starts at
``bottom_engine`` in the south band, climbs to an AND4 at (92.6, 283.0) that
decodes engine 0's head, comes back to the output select at (116.3, 33.2)
and climbs again to the ``pop`` gate at (92.3, 286.2), whose load enable
reaches the head register at (94.1, 170.1). The 640 ``block_data`` head
registers stood anywhere from y 1 to y 401 um, between the north engines'
window pins and the consumers, while the pop logic stayed in the south band,
and most of the 1,432 ps of data delay is wire between buffers, some of them
moved into the channel at x 201 um::

  u_dispatch/bottom_engine[0]$_SDFFE_PN0P_/QN                        653.0
  u_dispatch/_17809_/Y    AND4x1_ASAP7_75t_SL   92.6  283.0          961.4
  u_dispatch/_17810_/Y    OR3x1_ASAP7_75t_SL   116.3   33.2         1315.3
  u_dispatch/_17824_/Y    NOR2x2_ASAP7_75t_SL   92.3  286.2         1725.4
  u_dispatch/block_data[146]$_DFFE_PP_/D                            2016.1   slack -769.8

Change
------

Each engine's ``win_out`` now enters a send stage (``dbf_win_send``) and a
queue (``dbf_win_queue``). The dispatch pops the queue's head, a fixed
register, so that ``pop`` and every load enable stay beside the registers
they drive. For engines 0 and 1 the send stage holds a launch register and
four credits, and the queue returns each credit from a register, a round trip
of four cycles. The launch register follows ``win_out_data`` while a credit
is left and keeps its beat once none is, so it counts as one of the four
places and the queue needs three. The south engines write a two-place queue
directly. After global placement the flow moves each send stage to the
nearest free ground beside its engine's window output pins and every queue
beside the output-order registers (``flow/weta_dbf/port_place.tcl``).

Three trials ran by ``make cts-weta_dbf NUM_CORES=4`` in a work tree of its
own, with the engine views of run top_route_10, beside other flow runs:

a. A four-entry queue with a read select and a free-running launch register
   (49,576 cells, over the limit of 48,000, so not kept). The output select was
   no longer the worst path, but the placer put engine 0's launch register
   at (32.1, 144.7), and the queue's read index sat at y 278 with its pop
   logic in the south band (-218.6 ps).
b. A fixed head, with the launch register loaded on ``push``. The engine
   pin's ``win_out_valid`` now reached the 163 launch enables, and the
   placer put engine 1's push gate at (211.7, 37.3) in the south band and
   its launch registers around (90, 383): -599.4 ps. Engine 0's head stood
   at (1.6, 115.0), its valid flag at (82.1, 283.8) and its pop logic at
   (134.6, 44.5): -401.1 ps.
c. The RTL of this change, with the placement step moving the send stages, the
   queues and also the engines' ``win_in`` and ``edge_in`` slices. The send
   and queue paths all but closed, and the north window input slices fell
   to -876.9 ps.

Worst endpoints of trial c (separate session, SDC sourced again after
``set clock_tree_built 1``)::

  g_engine[0].u_win_slice/out_data[153]$_DFFE_PP_/D    1322.37 2199.27 -876.90
  g_engine[0].u_win_slice/out_data[64]$_DFFE_PP_/D     1331.91 2180.89 -848.98
  g_engine[1].u_win_slice/out_data[52]$_DFFE_PP_/D     1334.39 2151.03 -816.64
  g_engine[0].u_win_slice/spare_data[69]$_DFF_P_/D     1320.08 1929.94 -609.85
  (the first 12 are all in these two slices)

  worst by group: u_win_slice of engines 0 and 1 -876.9 and -816.6
  (644 endpoints), u_bridge/held_rdata -279.3 (max_delay),
  u_edge_slice -225.5 and -193.7, u_dispatch/lb_in_data -173.0,
  g_out[0].u_send/credits -78.2, g_out[1].u_send/arrive_data -11.3,
  every queue head 0.0 or better

The worst path runs from ``upper_valid`` through the ``win_in`` select to the
slice's AO21 at (78.9, 363.1) and then to its OA21 at (72.0, 358.0), 7 um
away. The net between the two went through a buffer at (125.5, 40.8) that the
timing-driven placer had put on it before the move. That buffer carries no
instance path of the slice, so it stayed in the south band, and the repair
built a chain down and back up the die (2,199 ps of arrival). On the same
global placement, moving the seven buffers whose chains begin and end in a
slice along with it took the slices from -1,184.8 to -422.6 ps before any
timing repair, and removing every buffer before the move took them to -280.7
ps but left the queues at -1,147.2 ps without the tree's repair. A
later placement step that moves only the send stages and the queues, whose
chains held no such buffer, was checked offline on that placement (it
legalizes and gives the same targets), but never run in the flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_10
     - trial a
     - trial b
     - trial c
   * - Synthesized cells, buffers and ties aside
     - 43,723
     - 49,576
     - 46,612
     - 46,960
   * - Setup after the tree, flow estimate
     - -670.32 ps
     - -405.36 ps
     - -500.53 ps
     - -805.25 ps
   * - Setup after the tree, separate session
     - -769.8 ps
     - -450.9 ps
     - -599.4 ps
     - -876.9 ps
   * - TNS, separate session
     - -588.4 ns
     - -163.0 ns
     - -255.0 ns
     - -214.6 ns
   * - Failing endpoints, separate session
     - 2,317
     - 2,504
     - 1,896
     - 1,539
   * - Worst on the output select (heads, queues, send stages)
     - -769.8 ps
     - -218.6 ps
     - -599.4 ps
     - -78.2 ps
   * - North ``win_in`` slices
     - -350.1 ps
     - -372.0 ps
     - -112.1 ps
     - -876.9 ps
   * - North ``edge_in`` slices
     - -259.4 ps
     - -450.9 ps
     - -421.2 ps
     - -225.5 ps
   * - Hold buffers after the tree (RSZ-0032)
     - 3,111
     - 3,914
     - 3,795
     - 3,493
   * - Buffers moved into the column channel, other cells evicted
     - 1,893 / 507
     - 1,921 / 431
     - 1,913 / 401
     - 3,388 / 56

The top bench reads ``window_cycles`` 593 and ``filter_cycles`` 1370
(1372 before) with the RTL of trial c. The queue of trial a read 625 window
cycles with three credits instead of four. ``signoff run --only lock,design,bench,coverage`` passes (lines
99.01%, branches 99.16%), and so do ``mutants`` and ``size`` (46,960 of
48,000 cells). After the tree trial c has 63,160 cells of 9,283 um2 without
taps, against 55,160 and 7,684 um2 in run top_route_10. Trial c took 31
minutes from the floorplan, with global placement 7.5 and the tree stage
12.3 minutes, and trials a and b took 38 and 37 minutes from synthesis.

Open
----

The later placement step leaves the ``win_in`` and ``edge_in`` slices to
the placer, so it is not the step that ran in trial c, and no trial has run
with it. The slices have their own misses in every
trial, from the engines' ready pins to enables placed far from them. Moving
them beside their pins needs the placer's buffers on their internal nets to
move too. The line buffer's read path (``lb_in_data``, -135.8 to -173.0 ps)
and the register bridge's ``held_rdata`` are left as they were. Hold was read
only by the flow (10.0 ps after the tree), and no trial was routed. The first
start of trial c stopped at the end of global placement, because the new step
kept its tables in variables local to the hook's procedure. They are global
now.

Verdict
-------

Not kept. The credit stage takes the output select from -769.8 to -78.2 ps,
but no trial improved the top's worst slack with a form that stays within the
cell limit and a placement step that ran as written: trial a went over 48,000
cells, and trial c moved the input slices and lost 107 ps on them. The RTL,
the placement step and this record's figures come from a work tree on commit
bb37fd3 (its commits 450d47e and 47127db are not on the main line). The next
trial needs the input slices' own buffers moved with them, or the slices left
where the placer puts them, with the send stages and queues placed as in
trial c.

Later
-----

The committed form (the slices left to the placer) ran in run top_cts_13:
-170.2 ps after the tree in a separate session, TNS -55.1 ns. It was kept
there.
