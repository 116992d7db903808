Top global route 27: the RTL of the subblock transform and bridge changes
=========================================================================

``make grt-weta_dbf NUM_CORES=4`` at commit ebe7e34 (``runs/rtl_sbt_fixes.rst``),
on the engine views of run engine_rebuild_2's global route, with the flow
of run top_grt_26 otherwise. The synthesis stage had been run on its own
(``make synth-weta_dbf``) for sign-off's size check. The engine's second
and third ECO rounds and its sign-off ran beside it at four to eight
threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top_grt_26 (b21a08c)
     - top_grt_27 (ebe7e34)
   * - Cells at synthesis, sign-off's count
     - 47,194
     - 47,817
   * - Setup after the tree, flow estimate on M6 and M7
     - -33.37 ps (hold +9.19 ps)
     - -50.46 ps after the first repair, -32.32 ps after the second
       (hold +6.49 ps); 4 slew violations
   * - Global route
     - no overflow, 56 min 45 s of which 28 min paused
     - no overflow (``GRT-0096``: 0 on every layer) after 15 to 20 extra
       rounds, 29 min 29 s, after 10 min 35 s of pin access
   * - On the global route's parasitics
     - -828.51 ps, hold -90.64 ps, TNS -220.8 ns, 2,669 slew and 8
       capacitance violations
     - -684.61 ps, hold -42.49 ps, TNS -276.8 ns, 3,194 slew and 8
       capacitance violations
   * - Design repair there
     - 28 min; legalization within 150 um; then -1,326.61 ps
     - 86 min (``repair_design``, 5,187 s): 1,313 buffers in 987 nets,
       192 cells resized, 592 buffers moved into the engine channel;
       legalization within 60 um failed on 13 wire buffers of the
       dispatch's send stages (``DPL-0036``) and passed within 150 um
       (max displacement 94.7 um)
   * - After the design repair and the incremental route (15 min)
     - -1,326.61 ps, hold -159.31 ps, TNS -406.1 ns, 471 slew violations
     - -626.43 ps, hold -191.39 ps, TNS -406.9 ns, 376 slew and 2
       capacitance violations
   * - Setup repair there
     - running at landing
     - 2,304 endpoints; ended after 2,100 iterations at -607.36 ps on
       engine 0's clock gate enable (``g_engine[0].u_clock_gate/u_icg/ENA``),
       2,285 endpoints failing (1,249 cells resized, 826 of them threshold
       swaps, 99 buffers inserted, 41 cells cloned)
   * - Hold repair there
     -
     - 2,126 endpoints with hold violations; running at landing

Placement after the tree (``scripts/placement_map.py`` on ``4_1_cts.odb``,
2 pixels a micrometre) is that of runs top_grt_24 and top_grt_26.

.. image:: top_grt_27.png

Reading
-------

After the tree the repair began at -339.6 ps on engine 0's clock gate
enable and ended at -33.27 ps on the bridge's read word
(``u_regs/u_bridge/held_rdata[15]``). That path now starts at a ``clk``
flop (``access_addr[12]``, clock at 609.9 ps), but the address decode and
the AND-OR read select across the register block still take 899 ps on the
estimate, through buffered wires with input slews up to 160 ps. A
registered read select is the next step for it. The global route's
picture is unchanged: the top reads about 650 ps
worse on the global route's parasitics than on the estimate, with over
three thousand slew violations where the estimate has four. The design
repair then fills the send stages' area with wire buffers, which do not
legalize within 60 um. The long nets between the top's logic in the west
column and south band and the engines' pins are the cause, and no RTL
change so far has moved it; the floorplan and the layers of those nets are
the next things to change.

Not done
--------

The hold repair on the global route, the detailed route, the final stage,
the views and sign-off of the top were not reached at landing.
