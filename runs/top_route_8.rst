Top route 8: the whole top again on the engine's global-route views
===================================================================

The machine's build cache was empty at the start of this run, so both levels
ran again from their sources on commit 25833d2 (flow of commit 42721e2, with
the core M6 straps cut at the engines). ``make grt-dbf_engine NUM_CORES=8``
and ``make views-grt-dbf_engine`` gave the engine's views from its global
route (clock slack -19.92 ps at global route, equal to run engine_route_3's);
``make cts-weta_dbf NUM_CORES=8`` then ran the top from synthesis to its
clock tree on those views, and global routing ran by hand on the tree's
database (``do-5_1_grt`` with ``-congestion_iterations 15
-congestion_report_iter_step 5 -verbose -allow_congestion``), outside the
stamps so that the stage's settings did not restart the top.

Tree stage (flow's own estimate, placement parasitics)::

  [INFO FLW-0995] 151 core M6 straps cut at the engines (302 pieces kept), 6342 M6-M7 vias over the engines removed
  [INFO FLW-0932] 1812 buffers moved into the engine channel, 745 other cells west or south of the engines
  [INFO RSZ-0032] Inserted 3051 hold buffers.
  worst slack max -257.24
  worst slack min 10.00

Setup reads -257.2 ps here against -104.6 ps on the routed engine's views
(run top_route_7): the top's timing follows the engine views' clock latency
and the placement. It was not read in a separate session.

Global route: congestion markers (``congestion-N.rpt``) 3,649 after 5 extra
rounds, 1,818 after 10, 1,358 after 15; the stage ended with ``GRT-0116``
and 1,374 markers in ``congestion.rpt`` (1 h 7 min at eight threads, beside
the engine's detailed route). By location of the marker boxes: 816 in the
channel between the engine columns, 313 over the south-east engine and 245
over the south-west engine, all between the south band and the channel
between the engine rows; none over the north engines, the west column or the
south band.

Where the engines' nets end
---------------------------

A count on the placed database (``3_place.odb``) of the other ends of each
engine's signal nets, by engine and by 25 um band of the engine pin: the
south engines' window-input pins (y 175 to 225 um) have about 150 nets each
whose other end stands in the south band, 125 to 175 um below them. They are
the outputs of ``g_engine[2].u_win_slice`` and ``g_engine[3].u_win_slice``
(156 and 151 ``INVx2`` cells), which the placer put in the south band, so
some 300 slice outputs rise through the channel from its south mouth, where
the markers are. The north engines' slices stand in the west column at the
height of their pins.

Trial: the slices beside their pins (not kept)
----------------------------------------------

A trial on the same global placement moved each engine's input slices
(``g_engine[N].u_win_slice``, ``u_edge_slice``) into the channel beside that
engine's pins of the port, spread over the pins' span (``FLW-0937``: 8
slices, 5,812 cells). Legalization placed them, but the tree stage stopped
on 22 clock buffers without a free site in reach (``DPL-0036``): the
channel's rows hold the slices or the tree's buffers, not both. The slices
need room at their pins that the 12 um channel does not give; the next step
is a placement region for the south engines' window slices in the west
column at their pins' height, as the north engines' slices stand.

Second trial: the slices west of the engines at their pins (not kept)
---------------------------------------------------------------------

On the same global placement, the eight input slices (5,812 cells) moved
just west of the engine block, each spread over its engine's pins' height.
The count on that placement shows the south engines' window pins fed from
the west column at their own height (about 5 nets each left from the south
band, against about 160). Timing after the tree, read in a separate session
with the project's SDC sourced again after ``set clock_tree_built 1``
(placement parasitics, slow corner): setup -1,036 ps, TNS -1,017 ns; the
worst path runs through each slice's own load-select net, which now spans
the 50 um of its spread (553 ps and 477 ps on two of its stages). Global
route after 5 extra rounds: 17,737 markers against 3,649 in the run above,
7,430 of them over the south-west engine and 7,048 in the west column beside
it. The global route was stopped there.

Neither move serves: a slice's load-select net binds its bits together, so
it cannot be spread along its pins, and the west column has no room for the
slices at the south engines' height, beside the line-pixel SRAMs. What is
left is in the RTL: slices split into groups with their own load-select
register, each placed at its pins.
