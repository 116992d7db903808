Top route 5: detailed routing stalls at the mouth of the engines' channel
=========================================================================

The top's detailed route ran on the global route of run top_route_4 (commit
516e33d, built on the views of the engine's global route), by the flow's own
step (``do-5_2_route`` of OpenROAD-flow-scripts, ten threads, the stock
limit of 64 iterations), beside the engine's ECO attempts of its first
95 minutes (four threads) and a CI run at the lowest priority. It was
stopped by hand after seven iterations and 3 h 22 min, since its violations
fell by about a tenth an iteration while it used one to two cores. No routed
database was written.

Iterations
----------

From the detailed router's log (``Number of violations`` after each
iteration, ``elapsed time`` of each):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Minutes
   * - 0
     - 29,558
     - 61
   * - 1
     - 6,785
     - 59
   * - 2
     - 5,850
     - about 20
   * - 3
     - 2,460
     - 22
   * - 4
     - 2,104
     - 13
   * - 5
     - 1,907
     - 10 (19 CPU minutes)
   * - 6
     - 1,726
     - 10 (15 CPU minutes)

Peak memory 29.5 GB at ten threads (21 GB at four threads in run
top_route_4), so the engine's ECO, whose own detailed route passed 17 GB,
could not run beside it; its first attempt was stopped by the memory watch.

Where the violations are
------------------------

The router's report after iteration 5 (``5_route_drc.rpt-5.rpt``, 1,907
violations), binned by 20 um squares of their boxes' lower-left corners:

.. list-table::
   :header-rows: 1

   * - Square (x, y in um)
     - Violations
   * - 180-200, 40-60
     - 1,439
   * - 200-220, 40-60
     - 387
   * - 200-220, 20-40
     - 32
   * - 80-100, 380-400 and 60-80, 280-300
     - 18 each
   * - elsewhere
     - 13

By type: 777 end-of-line keep-out, 604 shorts, 195 metal spacing, 175
end-of-line spacing, 128 cut spacing, 28 cut shorts; by layer M3 595, M2
480, M4 395, M5 183, M6 94. The nets named are the dispatch's
(``u_dispatch``, 1,645 mentions), unnamed repair nets (869), and the
engines' window buses ``win_out_data`` (446), ``win_in_data`` (215) and
``block_data`` (151).

.. image:: top_route_5.png

The global-route database with the 1,907 violations of iteration 5 in
magenta, each drawn at least 1 um wide (``openroad -python
scripts/placement_map.py 5_1_grt.odb top_route_5.png 2
5_route_drc.rpt-5.rpt``): engines and SRAMs red, flops blue, logic green,
buffers orange.

Diagnosis
---------

96% of the violations lie in one 40 x 20 um area: the south mouth of the
12 um channel between the engine columns (x 199.4 to 211.5 um, engines from
y = 50.6 um). Every engine has its pins on the channel side, so the window
buses of all four engines run along that channel and leave it at its south
end, where the placer put the dispatch logic that drives and reads them.
Global routing reached no overflow only by taking M6 and M7 over the
engines; at the mouth, the cells and the buses meet on M2 to M5 in a space
that the global router's averages did not show. The tail of the route runs
on one or two cores because the work is in that one place.

What it calls for, with the top's timing (run top_route_4): the dispatch
spread out of the channel's mouth (a placement screen or a partial blockage
over the mouth and a wider band for the dispatch), and the buses brought
out of the channel on the upper layers, in the top's floorplan redesign.
The top stays without detailed routing, GDS and sign-off run.
