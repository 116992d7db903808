Top global route 3: the engines' channels kept clear
====================================================

``make grt-weta_dbf NUM_CORES=4`` ran on commit 80fef91 with the same engine
views as run top_route_2. The floorplan now blocks the channel between the
engine rows and ends its rows at the engines' west edge (FLW-0922, FLW-0923),
and a top-only eviction moved 3,938 cells that the global placer had left over
the engine block to its west or south side before legalization (average move
1.6 um, largest 88.7 um). Two attempts before it failed at detailed
placement: the first on 574 cells that the stock eviction had moved into the
blocked channel, the second on taps and end caps standing in the channel's
rows (DPL-0033).

.. image:: top_cts_3.png

The tree's repair ended far worse than in run top_route_2, since the dispatch
logic now stands in the west column and its paths into the engines' window
pins cross the engines without repeaters:

::

  [INFO CTS-0036]  inserted 18 delay buffers
  [INFO RSZ-0032] Inserted 4729 hold buffers.
  worst slack max -809.15
  worst slack min -5.09

Global routing still overflowed, but the crossing of the channels is no
longer congested. After five extra iterations:

.. list-table::
   :header-rows: 1

   * - Run
     - Markers after 5 extra iterations
   * - top_route_1 (M6 blocked over the engines, dispatch in the channel)
     - 20,000 (report limit)
   * - top_route_2 (M6 open, dispatch in the channel)
     - 8,924
   * - top_route_3 (M6 open, channels kept clear)
     - 1,915 (502 after 10, 45 after 15, 30 after 20)

Of the 1,915 markers 1,906 are horizontal. The nets named most often are
``win_out_data`` (2,209 mentions), the ``u_line_buf`` SRAM ports (319) and
``ctl_filter_last`` and ``ctl_filter_max`` (455). They lie in bands over the
north-west engine at y = 320 to 400 um, where the window outputs cross to the
line-buffer SRAMs in the west column, and at the west column's narrow strip
beside the south-west engine (x = 60 to 110 um, y = 200 to 250 um).

The run was still in its extra iterations (the twenty-second of 30) when the
session ended, with 30 markers left after twenty, so its end, timing at
global route and detailed routing are not recorded here.
Open for closure: the engines' pin order puts every engine's window pins
near the channel crossing and its window outputs at the north and south
ends, far from the SRAMs they feed; the top's repair needs room for
repeaters on the routes across the engines; and the top's tree.
