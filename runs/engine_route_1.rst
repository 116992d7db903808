Engine detailed routing 1: slow iterations on M2 and M3
=======================================================

Detailed routing of engine run 3 (``runs/engine_cts_3.rst``) ran with eight
threads after a global route without overflow. Its iterations, each over the
whole block, took 31, 46, 38, 28 and 8 minutes and 20 to 24 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - M2
     - M3
     - M4
   * - 0
     - 28,505
     - 17,575
     - 7,314
     - 2,576
   * - 1
     - 6,103
     - 2,987
     - 1,880
     - 931
   * - 2
     - 4,905
     - 2,406
     - 1,442
     - 813
   * - 3
     - 1,052
     - 485
     - 279
     - 217
   * - 4
     - 626
     - 260
     - 136
     - 181

After iteration 2 the largest classes were end-of-line keep-outs on M2
(1,485), metal spacing on M3 (699), shorts on M2, M3 and M4 (309, 177 and
229) and end-of-line spacing on M2 (334). After iteration 3 the same classes
led at a fifth of those counts: keep-outs on M2 (228), shorts on M2 (136) and
spacing on M3 (91). All 497,993 um of wire lie on M2 to M5, 43% of it on M3.
After iteration 4, 626 remained, 103 of them shorts on M2 and 99 end-of-line
keep-outs on M4. The route was converging, and its iterations had shortened
to 8 minutes, but it was still in its sixth iteration when the session ended,
so no routed database, GDS or sign-off run of the engine exists from this
pass.

The violations gather where the router has the least room: four signal
layers, M2 used at 50% and M3 at 57% by the global route, and 58.7% of the
free core under cells. The engine had been sized for 54% after placement;
the tree, the hold cells and the taps added 4.7 points. The report of the
violations' places, which the router writes every fifth iteration, was not
reached, so their spread over the block is not known.

Open for closure: a route that ends within a session needs less demand on M2
and M3 per unit of area, by a lower utilization (a larger outline at the same 2:1 shape), by
padding between cells in the detailed placement, or by a larger M2
adjustment in the global route, each to be judged at global route with the
router's own report of its places.
