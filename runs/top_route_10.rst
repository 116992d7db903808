Top route 10: the engine's pins spread over their share of the edge
===================================================================

Why
---

In run top_route_9 the horizontal markers over the south engines lay beside
their window pins, which the pin placer had put in a third of their share of
the engine's edge (``win_in`` in 16 um of its 50 um): the two south engines'
650 window nets entered the channel in 32 um of its height and detoured over
the engines on M6.

Change
------

``PLACE_PINS_ARGS = -min_distance 5 -min_distance_in_tracks`` for the engine
(``flow/dbf_engine/config.mk``, commit bbbfd22): pins at least five M4
tracks (0.24 um) apart, against 0.30 um a pin on average, so that each bus
spreads over at least four fifths of its share. The engine's pin placement
(``3_2_place_iop.tcl``, engine coordinates in R0)::

  win_out_data  160 pins  y 151.2-190.6   (top_route_9: about 16 um)
  win_in_data   160 pins  y 112.1-151.0
  clock, reset, control and scan          y  88.1-101.5
  edge_in_data   32 pins  y  77.8- 87.9
  lb_in_data    240 pins  y  19.7- 77.5

The engine ran again from its floorplan in a second worktree (synthesis
reused, stamp hashes matched): clock slack -13.42 ps at global route, no
overflow (-29.94 ps with the pins packed, run engine_route_5). Its views from
global route, then ``make cts-weta_dbf NUM_CORES=8`` for the top from
synthesis, and global route by hand as in top_route_8 and top_route_9
(``-congestion_iterations 15 -congestion_report_iter_step 5 -verbose
-allow_congestion``), at eight threads beside the engine's ECO and final
stages.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_8 (old order)
     - top_route_9 (new order, packed)
     - top_route_10 (new order, spread)
   * - Buffers moved into the column channel, other cells evicted
     - 1,812 / 745
     - 1,986 / 532
     - 1,893 / 507
   * - Hold buffers after the tree
     - 3,051
     - 3,101
     - 3,111
   * - Setup after the tree, flow estimate
     - -257.24 ps
     - -464.69 ps
     - -670.32 ps
   * - Markers after 5 / 10 / 15 extra rounds
     - 3,649 / 1,818 / 1,358
     - 1,882 / 1,419 / 1,082
     - 1,074 / 482 / 141
   * - Markers at the end (``congestion.rpt``, GRT-0116)
     - 1,374
     - 1,101
     - 99

Markers after 10 rounds by place (session count of the marker boxes): 362
over the south-west engine (353 horizontal), 109 over the south-east engine,
6 over the north-west engine, 5 in the column channel.

Timing after the tree, in a separate session with the project's SDC sourced
again after ``set clock_tree_built 1`` (placement parasitics, slow corner):
setup -769.8 ps, TNS -588.4 ns. The worst paths are the same class as in
top_route_9, the dispatch's output select from ``bottom_engine`` and
``head_valid`` to the ``block_data`` registers, 1,432 ps of data delay, now
with the capture clock 227 ps earlier than the launch (584.0 ps against
356.7 ps of network delay): the tree's regions put those registers on
branches of different delay. The register bridge's ``held_rdata`` path
reads -3.3 ps.

After 15 rounds 141 markers (80 and 60 horizontal over the south-west and
south-east engines, 1 in the channel); the stage ended with ``GRT-0116`` and
99 markers in ``congestion.rpt`` (67 over the south-west engine, 30 over the
south-east engine, 2 in the channel), 41 minutes at eight threads.

.. image:: top_route_10.png

Placement after the tree (``openroad -python scripts/placement_map.py
4_cts.odb top_route_10.png 2 congestion.rpt``): the 99 markers at the end
(magenta) stand beside the channel at the south engines' window pins, on both
sides of it.

Verdict: spreading the pins took the global route from 1,101 to 99 markers
at the end of the stage, still falling when its 15 rounds ran out (the
stage's own setting is 50 rounds, ``flow/weta_dbf/config.mk``). Setup after the tree gets worse with each of these
placements, always on the dispatch's output path; it is the next item for
the RTL (a register stage between the engines' window outputs and the output
select) and the top's tree (one region for the dispatch).
