Top clock tree 2: regions, trunks and gates at the engines' pins
================================================================

The top's tree of run top_route_4 clocked its flops 690 to 914 ps after the
``clk`` port (placement parasitics, slow corner, read on its global-route
database), against a budget of 595 ps to every sink of both levels. This run
record follows the tree builder on the top's placement through a series of
stage-only experiments, each from a placed database through
``clock_tree_synthesis`` and legalization, without repair, with the clock
arrival at every flop's and engine's clock pin read by ``get_property
arrival_max_rise`` (the slow corner's, placement parasitics, clock wires at
the M5 values). The experiment script is not part of the flow; each setting
that the flow now uses is in ``flow/weta_dbf/config.mk`` and
``flow/weta_dbf/cts_pre.tcl``.

Two placements were used: the top's placement of run top_route_4 (the old
floorplan: line-pixel SRAMs at the north end of the west column, ``clk`` on
the south edge), and a placement from commit-to-be working files on the new
floorplan (line-pixel SRAMs at the south end of the west column, metadata SRAMs
at its north end, ``clk`` on the west edge at the height of the channel between
the engine rows), synthesis unchanged.

The engine's views give its clock pin 202.6 to 285.7 ps of insertion at the
slow corner (``min_clock_tree_path`` and ``max_clock_tree_path``, rise), so an
engine's sinks see the arrival at its pin plus that.

Experiments
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Setting
     - Engine gates (ps)
     - Engine clock pins (ps)
     - Top flops (ps)
   * - E1
     - old
     - the flow's tree (insertion delay balanced)
     - 95 to 132
     - 263 to 547
     - 605 to 828
   * - E3
     - old
     - E1 with ``-no_insertion_delay``
     - 314 to 365
     - 481 to 764
     - 284 to 465
   * - E4
     - old
     - gates moved to the row nearest to their pins
     - 284 to 287
     - 430 to 599, one engine unclocked
     - 755 to 978
   * - E7
     - new
     - the flow's tree
     - 257 to 368
     - 433 to 538
     - 677 to 894
   * - E8
     - new
     - gates at the west end of the channel, two flop regions
     - 321 to 339
     - 507 to 533
     - 762 to 915
   * - E9
     - new
     - E8 with ``-no_insertion_delay``
     - 307 to 345
     - 495 to 539
     - 417 to 727
   * - E10
     - new
     - E9 with trunks: the tree builder on the region nets only
     - 109
     - 286 to 298
     - 321 to 515
   * - E12
     - new
     - E10 with each gate at the row nearest to its pin
     - 154
     - 288 to 302
     - 321 to 515
   * - E13
     - new
     - E12 with three regions
     - 184
     - 318 to 332
     - 297 to 536
   * - E15
     - new
     - E13 with delay trunks for the column's regions
     - 131
     - 272 to 286
     - 351 to 512

Diagnosis
---------

- The top's flops lie in an L: the west column (95 um wide, 422 um tall,
  SRAMs in its middle) and the south band (315 by 50 um). One H-tree over that
  region put its branch points over the engines and SRAMs; they were
  legalized to the west edge (x = 6 to 13 um), and the band's far end was
  reached through four long repair hops, 217 ps after the column's nearest
  flops (E3, E6). Its average sink wire was 465 to 477 um.
- The tree builder treats the four engine gates as macro sinks and balances
  the flops against the engines' insertion from their views. With the gates
  where the global placer left them, 100 to 300 um from the engines' pins in
  the channel, the gate-to-pin nets were single-sink nets that it skips, with
  repair buffers legalized up to 200 um off their line (one at the west edge):
  the pins were reached 263 to 547 ps after the port, and the flops were then
  delayed by three to eight delay buffers to 605 to 828 ps (E1).
- Two gates placed on the same spot made the builder drop one of them: its
  clock pin was left unconnected (E4, E5, E6).
- Left to the tree builder, the tree over the region buffers and the gates
  ran from the port on the west edge down to the south band and back up,
  360 ps to the west region's buffer 70 um from the port (E9).
- A gate drives its engine's 19.4 fF pin across 107 to 120 um of the engine
  in about 135 ps; the channel has no rows for a buffer on the way.

What the flow does now (E15): the top's flops are split into three regions
(south band, west column below and above 240 um), each behind a buffer at its
centre on which the tree builder grows its own tree (``-clk_nets``); the port
reaches those buffers and the four gates through trunks of buffers at given
points, whose lengths set each region's delay; each gate stands at the row
nearest to its engine's pin, four rows from any other. In E15 the top's
flops see 351 to 512 ps and the engines' pins 272 to 286 ps, so the engines'
sinks about 475 to 572 ps: under 595 ps everywhere, against 605 to 914 ps,
but with about 220 ps between the earliest and the latest sink of both
levels, against 100 ps. The column's lower region (351 ps) and the band's
far end (512 ps) set that spread.

The tree in the flow
--------------------

``make grt-weta_dbf NUM_CORES=6`` then ran from synthesis on commit 2ff9504
(these settings, and the line buffer's input register), with the engine's
views of run engine_route_3's global route. The clock-tree stage (10 min 24 s)
ended its repair with hold met and 3,038 hold buffers (4,585 in run
top_route_4):

::

  [INFO FLW-0965] block gates on clk_trunk_gates_0 behind 1 trunk buffers
  [INFO FLW-0969] the tree builder grows clk_region_south clk_region_low clk_region_high reg_clk
  [INFO RSZ-0032] Inserted 3038 hold buffers.
  worst slack max -388.06
  worst slack min 10.01

Three of the ten SRAM clock pins found no tap within 120 um early enough
(``FLW-0970``) and are clocked 106 to 142 ps after their earliest feeding flop
(``u_edge/g_above[0]``, ``[1]`` and ``u_meta_in/g_bank[1]``, the north row).

Timing of the tree stage's database (``4_cts.odb``, separate session,
placement parasitics, propagated clocks, slow corner): setup -398.0 ps, TNS
-247.4 ns on 2,641 endpoints, against -785.9 ps and -754.2 ns on 3,721
endpoints at run top_route_4's global route. Clock arrival: the engine gates
at 120 ps, the top's flops 396 to 526 ps (``u_regs``' ``reg_clk`` flops at 79
ps). The failing endpoints by class (start, end; worst):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
   * - dispatch to engine gate enable (``window_open[2]``)
     - 1
     - -398.0
   * - reset synchronizer to the engines' ``rst_n``
     - 4
     - -378.8
   * - dispatch to ``u_engine1`` and ``u_engine0`` (north) inputs
     - 773
     - -342.1
   * - dispatch to the line buffer's input register
     - 129
     - -241.8
   * - ``u_engine1`` outputs to the dispatch
     - 790
     - -238.7
   * - dispatch to ``u_engine2`` and ``u_engine3`` (south) inputs
     - 62
     - -227.0
   * - dispatch to the output collector
     - 74
     - -126.2
   * - inputs to the register block (``meta_in_valid``)
     - 716
     - -72.6

Global routing of that run did not converge: 2,050 congestion markers after
five extra rounds (312 in run top_route_4). Its ``make`` was stopped in the
seventh extra round, but the router's own process outlived the stop and ran on
beside the next run (top_route_6) until it was found and ended at 01:08, with
332, 486 and 245 markers after 15, 20 and 25 extra rounds: it would not have
converged in 25. It wrote no database; its reports after 15 to 25 rounds lay
beside run top_route_6's, which ended after 14 rounds. The markers lie over the south-west engine
(x 96 to 140 um, y 154 to 229 um) and name the engines' buses
(``win_out_data``, ``ctl_filter_last``, ``ctl_filter_max``): on this placement
the logic that talks to the engines sits in the west column's middle, and its
buses cross the engine horizontally, where the top has only M6 between the
engine's straps.

.. image:: top_cts_2.png

The tree stage's database with the 2,050 markers of the fifth extra round in
magenta (``openroad -python scripts/placement_map.py 4_cts.odb top_cts_2.png 2
congestion-5.rpt``): engines and SRAMs red, flops blue, logic green, buffers
orange.

Open
----

- The spread of 396 to 526 ps over the top's flops and about 475 to 572 ps
  over the engines' sinks is still wider than 100 ps; the trunks' lengths are
  the knob.
- The engines' buses need routing room between the west column and the
  channel: the dispatch at the west end of the channel between the engine
  rows, or wider channels, are the candidates for the next floorplan; the
  reset to the engines and the gate enables need their own short paths.
