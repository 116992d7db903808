Top route 11: global route with the stage's own 50 rounds (stopped after 40)
============================================================================

The top's global route ran by ``make grt-weta_dbf NUM_CORES=4`` on commit
bb37fd3, whose top is that of run top_route_10 (same sources, same engine
views from the engine's global route, and the same placement and tree, taken
over with their stamps), this time with the stage's own setting of 50 extra
rounds (``GLOBAL_ROUTE_ARGS`` in ``flow/weta_dbf/config.mk``). It ran beside
the engine's detailed route and ECO (eight threads), a top trial at four
threads (run top_cts_12), a CI run and the engine's sign-off run. It was
stopped by hand during round 41, after 4 hours, since the markers had stopped
falling and each round took longer than the one before.

Rounds
------

Markers in the congestion reports that the router writes every five rounds
(``congestion-N.rpt``; the first 15 rounds repeat run top_route_10 exactly),
with the report files' times:

.. list-table::
   :header-rows: 1

   * - After round
     - Markers
     - Overflow in all
     - Report written
   * - 5
     - 1,074
     - 1,179
     - 01:03
   * - 10
     - 482
     - 496
     - 01:15
   * - 15
     - 141
     - 144
     - 01:31
   * - 20
     - 61
     - 63
     - 01:53
   * - 25
     - 42
     - 42
     - 02:22
   * - 30
     - 26
     - 26
     - 03:00
   * - 35
     - 14
     - 14
     - 03:46
   * - 40
     - 24
     - 25
     - 04:39

Every marker from round 20 on is horizontal and stands over the edge of a
south engine beside the column channel (x 197.8 to 198.4 um and 214.3 to
214.9 um, y 115 to 133 um), in gcells whose capacity the engines' blockage
cuts to 4 tracks, with an overflow of one or two. Their nets are the south
engines' window buses (``engine_win_data``) and the dispatch's nets beside
them::

  violation type: Horizontal congestion
    srcs: net:engine_win_data\[559\] net:engine_win_data\[587\] net:u_dispatch/net21142 ...
    comment: capacity:4 usage:6 overflow:2
    bbox = (197.7900, 115.1400) - (198.3600, 115.7100)

A round took 2.4 minutes up to round 5, 4.5 minutes from round 15 to 20 and
over 10 minutes from round 35 to 40, as the machine grew busier and the
router searched farther for the same few nets.

Verdict
-------

The global route of this placement does not reach zero overflow by extra
rounds: the count fell to 14 after 35 rounds and rose to 24 after 40. What is
left is a few tracks at the two sides of the channel over the south engines,
one or two over capacity each, which the detailed router can usually settle.
No database was written, so the top was not detailed-routed in this session.
The next run should end the global route at about 30 rounds with
``-allow_congestion`` and judge the detailed router's first iterations, or
take the window buses of the south engines off those gcells (run top_cts_12
moves the dispatch's window stages, which changes the nets there).
