Top clock trees 14 and 15: queues at the channel mouth, the gates' trunk, a design repair after the tree, balanced trunks
========================================================================================================================

What ran
--------

The build folder was empty at the start, so both levels start from
synthesis. ``make views-grt-dbf_engine`` (eight threads) wrote the engine
views from the engine's global route; the top then ran ``make
cts-weta_dbf NUM_CORES=6`` from synthesis on those views (synthesis to the
end of the tree 25 min; the tree stage 12 min 49 s) with three changes to
the top's flow:

- Placement step (``flow/weta_dbf/port_place.tcl``): the four window queues
  go to the free ground nearest to the south mouth of the channel between
  the engine columns, at a density of 0.35, rather than beside the
  output-order registers at half density (run top_route_13 had 15,846 of
  its 18,133 detailed-route violations around those squares).
- Tree (``flow/weta_dbf/cts_pre.tcl``, ``CTS_TRUNKS``): the engines' gates
  hang on a trunk of three buffers to the crossing of the channels and then
  one buffer each, in place of one buffer at (50, 262) that drove the four
  gates over up to 264 um (484 to 486 ps of slew at their clock pins in run
  top_cts_13).
- After the tree (``flow/weta_dbf/cts_post.tcl``): the flow's own steps,
  then ``repair_design -slew_margin 10 -cap_margin 10``, a second timing
  repair and a legalization.

Placement step, from the log of global placement::

  [INFO FLW-0936] 2085 cells of u_dispatch/g_out[0].u_queue/ gathered at (206.2, 22.2), 4.4 um from (205.5, 25.9)
  [INFO FLW-0936] 1167 cells of u_dispatch/g_out[3].u_queue/ gathered at (178.8, 26.8), 27.6 um from (205.5, 25.9)
  [INFO FLW-0936] 2049 cells of u_dispatch/g_out[1].u_queue/ gathered at (238.1, 26.1), 32.8 um from (205.5, 25.9)
  [INFO FLW-0936] 1166 cells of u_dispatch/g_out[2].u_queue/ gathered at (154.8, 26.8), 51.6 um from (205.5, 25.9)

The north send stages went where they went in run top_cts_13 (174.8 and
206.4 um from their pins, in the west column).

The tree stage's log::

  worst slack max -277.42        (after the flow's own repair: 1,434 setup endpoints, 3,739 hold buffers)
  worst slack min 10.00
  [INFO FLW-0939] before the design repair: 494 slew, 6 capacitance, 0 fanout violations
  [INFO RSZ-0038] Inserted 818 buffers in 629 nets.
  [INFO FLW-0940] after the design repair: 65 slew, 0 capacitance, 0 fanout violations
  worst slack max -289.76
  worst slack min -23.24

Separate session
----------------

On ``4_cts.odb`` (placement parasitics, clock wires on M5 as in the flow,
the SDC sourced again with ``clock_tree_built``, both corners): setup
-289.76 ps, hold -33.81 ps (fast corner), TNS -4,497.6 ns, 65 slew
violations. Late rising clock arrival at the slow corner by region of the
tree (5th and 95th percentile in brackets):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Arrival (ps)
   * - South band flops
     - 4,240
     - 293.4 to 519.1 (489.1 to 512.9); the low one is the register bridge's reset synchronizer
   * - West column, lower part
     - 1,063
     - 400.3 to 492.0 (408.7 to 482.3)
   * - West column, upper part and the column channel
     - 4,491
     - 415.9 to 524.6 (426.7 to 506.1)
   * - Engine clock gates (``CLK``)
     - 4
     - 216.6 to 226.0
   * - Engine clock pins
     - 4
     - 266.5 to 276.2, so the engines' flops at about 505 to 593 with the
       engine's own 238.8 to 316.4 ps (run engine_eco_6)
   * - Metadata SRAMs
     - 6
     - 396.4 to 561.1
   * - Line-pixel SRAMs
     - 4
     - 276.1 to 393.1

Worst setup endpoints:

- ``u_regs/u_bridge/held_rdata[0]`` -289.8 ps: the register read of the
  dispatch's ``edge_count`` from the west column's upper part (clock 462.1
  ps) through the read select to the bridge in the south band (clock 427.8
  ps); two nets of the select carry 143.8 and 168.5 ps of wire.
- ``g_engine[1].u_win_slice/out_data[12]`` -105.2 ps: queue 0's head at
  the channel mouth (clock 504.5 ps) to engine 1's input slice by the
  north-east engine's pins (clock 403.2 ps), 917 ps of data path; the tree
  takes 101 ps of it.
- ``scan_out[3]`` -100.6 ps, the output slack of the scan port.
- ``g_engine[0].u_clock_gate/u_icg/ENA`` -38.6 ps (-299.4 ps in run
  top_route_13 after its tree): the dispatch's ``window_open`` (clock 495.1
  ps) through the OR of the enable to the gate, whose clock arrives at
  191 ps.

Hold: ``u_dispatch/sample_beat`` (the pixel input registers, south band)
-33.8 ps at fast: the input's reference pin, the mean arrival, is a
register of the upper column at 220.4 ps, the capturing flops at 331.4 ps.
The same session without the flow's clock wire setting (``set_wire_rc
-clock -layer M5``, so clock wires at the platform's estimate) read -129.6 ps
there and -251.3 ps for setup: the -117.2 ps that a separate session read on
the same registers after run top_cts_13's tree, against the flow's +10.0 ps,
was most likely that setting left out (that session's script was not kept).

The SRAM clock buffers of the north-most metadata row stood stacked at the
north-west corner, at (10.04, 471.96 to 472.77), 44 to 62 um west of the
clock pins of ``u_edge/g_above[0..1]`` and ``u_meta_in/g_bank[1]``: those
pins lie at the north end of the SRAMs' pin edge, against the die's north
edge, and the 4 um gaps between the SRAMs hold no rows; the tree stage
found no tap early enough within 120 um for them and clocked
``u_edge/g_above[1]`` at 561 ps.

Verdict of run top_cts_14
-------------------------

Kept: the queue placement, the gates' trunk and the design repair (slew
494 to 65 pins). Not met: the tree spreads the top's flops over 100 ps
within the upper column and puts the column's trunks about 50 ps early
against the south band.

Run top_cts_15: two more trunk buffers, the north SRAM row turned over
-----------------------------------------------------------------------

``make grt-weta_dbf NUM_CORES=6`` from the floorplan with two more buffers
on each of the column's trunks and the north-most metadata row turned over
(R180, pins still east), so that its clock pins would face the row gap
below it. Stopped in global route, for the reason below.

The SRAM clock buffers stood by their pins, and the column's trunks moved
as planned (separate session, slow corner): upper part 446.5 to 510.9 ps
(mean 475.8, +22.9), lower part 443.1 to 548.2 (mean 491.7, +38.3), south
band as before (mean 501.2). But the gates' trunk stayed at the standard
threshold, since this time the repair after the tree did not swap it, and
the engines' clock pins came at 298.4 to 301.9 ps (flops at about 537 to
618 ps).

Timing was far worse, from the placement, not the tree: before the
repair after the tree -748.0 ps on 2,478 endpoints (TNS -508.1 ns), where
run top_cts_14 read -501.5 ps on 1,434 (-129.0 ns); the flow's repair
stalled on the worst paths (400 resizes and 8 buffers, against 1,001 and
57) and left -538.2 ps; after the design repair -530.1 ps, TNS -335.6 ns on
2,327 endpoints (116 in run top_cts_14). The worst paths run from the
dispatch's edge queue, which the global placer now put in the column's
upper part (y 273 to 296 um from the 10th to the 90th percentile of its cells, 55 to 278 um before), to its window slots in
the south band (``u_dispatch/slot_base[8]`` -530.1 ps through three
wire-bound hops of 125 to 173 ps), and into the queues from the north send
stages (669 endpoints, worst -279.0 ps). The turned row is the only change
ahead of placement; the global placer's result moved with it.

Trial on run top_cts_15's placement (tree stage only, by hand in a
separate build folder): the gates' trunk and the engines' own buffers in
low-threshold cells, one more buffer on the upper trunk, and every trunk
and region buffer kept out of the repairs (``setDoNotTouch``, after the
tree builder, which must connect them). Clock arrivals: upper part 467.2 to
532.5 ps (mean 496.9), lower part 444.4 to 549.5 (mean 493.0), south band
486.6 to 511.7 (5th to 95th percentile; mean 501.3), engine clock pins 266.6
to 269.9 ps, so the engines' flops at about 505 to 586 ps: the three
regions within 9 ps on their means. Setup stayed at -550.7 ps.

Verdict
-------

Kept: the trunk settings of the trial and the trunks' cells held out of the
repairs. Dropped: the turned SRAM row, which moved the global placement to
a far worse one; the SRAM clock buffers at the north-west corner stay open.
The run that follows (top_grt_16) starts from the floorplan of run
top_cts_14 with the trial's tree settings.
