Top route 6: global route without overflow on the new floorplan and tree
========================================================================

``make grt-weta_dbf NUM_CORES=6`` ran from the floorplan on commit 18e0481:
the tree of run top_cts_2 (three flop regions behind placed trunks, engine
gates at the rows nearest their pins, ``clk`` on the west edge), the line
buffer's input register, and the west SRAM of each line-pixel pair turned to
the west edge. The engine's views are those of run engine_route_3's global
route, as in runs top_route_4 and top_cts_2.

Clock tree
----------

The tree stage (10 min 44 s) ended its repair with hold met and 2,715 hold
buffers; 11 ``FLW-0970`` warnings over its three passes name the north-row
SRAMs for which no tap within 120 um was early enough.

::

  [INFO RSZ-0032] Inserted 2715 hold buffers.
  worst slack max -331.14
  worst slack min 10.00

Timing of the tree stage's database in a separate session (placement
parasitics, propagated clocks, slow corner): setup -332.9 ps, TNS -291.2 ns on
2,854 endpoints (run top_cts_2: -398.0 ps, -247.4 ns, 2,641; run top_route_4
at global route: -785.9 ps, -754.2 ns, 3,721). By class (start, end):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
   * - dispatch to ``u_engine1`` and ``u_engine0`` (north) inputs
     - 785
     - -332.9
   * - dispatch to an engine gate's enable
     - 1
     - -308.6
   * - ``u_engine1``'s counters to the register bridge's held read word
     - 2
     - -294.0
   * - dispatch to ``u_engine3`` and ``u_engine2`` (south) inputs
     - 264
     - -267.1
   * - ``u_engine1`` outputs to the dispatch
     - 767
     - -250.7
   * - dispatch to the line buffer's input register
     - 172
     - -235.8
   * - inside the dispatch
     - 18
     - -197.4
   * - dispatch to the output collector
     - 79
     - -139.2
   * - inputs to the register block and metadata intake (``meta_in_valid``)
     - 640
     - -90.2
   * - reset synchronizer to the engines' ``rst_n``
     - 4
     - -47.7

Global route
------------

No overflow after fourteen extra rounds (41 min 49 s, 2.8 GB): 940 congestion
markers after five rounds, where run top_cts_2 held 2,050 over the south-west
engine with both SRAMs of each pair turned east.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1296766        322621           24.88%             0 /  0 /  0
  M3             1643093        506261           30.81%             0 /  0 /  0
  M4             1380524        308485           22.35%             0 /  0 /  0
  M5             1585114        393161           24.80%             0 /  0 /  0
  M6             2204311        412937           18.73%             0 /  0 /  0
  M7             3590511        495749           13.81%             0 /  0 /  0
  Total         11700319       2439214           20.85%             0 /  0 /  0

.. image:: top_route_6.png

``openroad -python scripts/placement_map.py 5_1_grt.odb top_route_6.png 2``:
engines and SRAMs red, flops blue, logic green, buffers orange. The logic
that talks to the engines stands in the west column between the SRAM rows
and at the mouth of the channel between the engine columns.

Diagnosis
---------

The misses that are left are the engines' interfaces: the dispatch drives the
engines' inputs through its selection logic and over 200 to 400 um, and reads
their outputs into its queue logic over the same distance, against the
engines' 500 ps port budgets. The engines' own inputs are skid buffers, so a
register stage at each of the dispatch's engine ports (outputs straight from
flops, inputs into flops) leaves each of those paths one wire. The gate
enables and the bridge's read word are single paths of their own.

Not done in this run: detailed routing (the top is not near closure, so it
was not started), GDS and sign-off.
