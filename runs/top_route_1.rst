Top global route 1: congestion over the west engines
====================================================

``make route-weta_dbf`` ran with six threads from the tree of run top_cts_1.
Global routing over M2 to M7 found overflow and began its extra iterations
to remove it. Its congestion report after five of them listed 20,000 markers,
the report's limit of 10,000 horizontal and 10,000 vertical. Counted in
20 um tiles, the densest lie between x = 120 and 200 um and y = 200 and
300 um:

::

  (160, 220) 332    (140, 220) 324    (180, 300) 317    (160, 200) 317
  (180, 200) 306    (140, 200) 298    (140, 280) 297    (160, 300) 296

That is over ``u_engine3`` and ``u_engine0`` (x = 96.6 to 199.5 um) on both
sides of the 12 um channel between them (y = 255.8 to 267.8 um). The engines'
abstracts block M1 to M5, and every engine's pins face the central vertical
channel, while the logic that drives them stands in the west column. Each of
the about 2,600 engine nets therefore crosses a west engine on M6 and M7, or
runs along the channel between the engine rows.

The run was stopped at the ninth of 30 extra iterations to give the engine's
detailed routing the cores, since the top could not have been routed and
signed off in this session.

Open for closure: the top's floorplan must bring the engines' pins and the
logic that drives them together, for instance with the west engines' pins
facing the west column, the dispatch logic in the central channel, or wider
channels with the crossing nets planned. The top's grid also needs denser
straps in its logic areas (``runs/ir_1.rst``).
