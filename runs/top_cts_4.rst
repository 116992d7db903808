Top clock tree 4: rows in the engine channels
==============================================

Run top_route_6 left the dispatch's engine ports 200 to 400 um from the
engines' pins with no row on the way: the pins face the central channel,
which had none, and the channel between the engine rows was cut and blocked.
Repair buffers that the global placer left over the engines were moved west
or south of the engine block, so each wire to a pin ran its last 200 to
400 um unbuffered (a 58 fF segment took 335 ps). This run tried rows in both
channels, blocked for the global placer only and opened after it, so that
the repair's buffers could stand beside the pins.

Setup
-----

RTL of commit 41a3f65 (before the port registers), flow of commit 3983dd9:
both channels blocked for global placement and opened in
``POST_GLOBAL_PLACE_TCL``, rows of 148 sites (7.99 um) in the central channel
(``TAP_ROW_MIN_WIDTH`` 7), cells over an engine moved past the nearest engine
edge that is not on the core boundary, and clock regions reaching east across
the channels. Engine views of run engine_eco_2. ``make cts-weta_dbf`` ran
through placement; its tree stage stopped on 106 flops in the channels outside
every region (``FLW-0968``), and the tree stage then ran by hand on the same
placement with the regions widened. Global routing ran by hand on that
database at three threads and was stopped after ten extra rounds.

Results
-------

Placement put 2,796 buffers, 693 other cells and 107 flops in the channels
(2,837 cells moved off the engines before legalization).

Timing of the tree stage's database (placement parasitics, propagated clocks,
slow corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top_route_6
     - This run
   * - Setup WNS (ps)
     - -332.9
     - -246.5
   * - Setup TNS (ns)
     - -291.2
     - -75.9
   * - Failing endpoints
     - 2,854
     - 1,571
   * - Engine outputs to the dispatch, worst (ps)
     - -250.7
     - met
   * - Dispatch to ``u_engine1`` inputs, worst (ps)
     - -332.9
     - -246.5
   * - Top flops' insertion (ps)
     - 396 to 526
     - 432 to 665
   * - Global route markers after five extra rounds
     - 940
     - 10,921
   * - after ten
     - not reported
     - 10,063

::

  CLASS u_dispatch -> u_engine1   n=161  worst=-246.5  u_dispatch/out_read[0]$_SDFF_PN0_/CLK -> u_engine1/win_in_data[9]
  CLASS port/top -> u_meta_in     n=80   worst=-157.4  meta_in_valid -> u_meta_in/pending_data[57]$_DFFE_PP_/D
  CLASS u_dispatch -> u_line_buf  n=120  worst=-135.6  u_dispatch/out_read[0]$_SDFF_PN0_/CLK -> u_line_buf/beat_data[91]$_DFFE_PP_/D

The engines' outputs met timing once buffers stood at their pins. What was
left were the dispatch's selection logic ahead of the long wires (the port
registers of commits b3e82c2 and 8c76068 take it away) and the skew of the
upper region's tree, 4,025 sinks taking 311 ps from its buffer against 206 to
225 ps for the other regions.

Global routing did not converge: the overflow lay over the two south engines,
horizontal, between the west column and the central channel (21,141 overflow
units at round five, 95% of them there). Of the nets that crossed the
south-west engine, 439 joined a buffer at the column's edge to one in the
channel: buffers that the repair had placed along a route over an engine were
moved to whichever engine edge was nearest, so a route zigzagged between the
column and the channel, crossing the engine on M6 each time.

.. image:: top_cts_4.png

``openroad -python scripts/placement_map.py 4_cts.odb top_cts_4.png 2``:
buffers (orange) line the central channel.

Decision
--------

The flow went back to closed channels with the eviction west and south of
the engine block (commit c2a97f5), and the port registers in the RTL
carry the timing instead. A second try that split the upper clock region at
360 um stopped in the tree stage's legalization: five buffers of the north
region's tree, among the metadata SRAMs, found no row within reach
(``DPL-0036``). Buffers beside the engines' pins need a placement that keeps
each route's buffers on one side; that was not tried.
