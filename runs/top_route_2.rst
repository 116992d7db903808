Top global route 2: the engines' M6 opened, the dispatch in the channel
=======================================================================

``make grt-weta_dbf`` ran with four threads on commit 82c4b51, against engine
views written by ``make views-grt-dbf_engine`` from the engine's global-route
database of run engine_cts_3. Two things changed since run top_route_1. The
engine's abstract no longer blocks M6 over the whole engine, only its straps
(which are its supply pins), so top nets can cross the engines on M6 as well
as on M7. The top grid is denser (M5 and M6 straps at 5.4 um, M8 and M9 at
5 um).

The tree of this run, after its repair:

::

  [INFO CTS-0036]  inserted 17 delay buffers
  [INFO RSZ-0032] Inserted 2346 hold buffers.
  worst slack max -441.83
  worst slack min -6.98

Global routing still overflowed, but far less. Counted in the congestion
reports of the extra iterations (the report's limit is 20,000):

.. list-table::
   :header-rows: 1

   * - Run
     - After 5 iterations
     - After 10 iterations
   * - top_route_1 (M6 blocked over the engines)
     - 20,000 (limit)
     -
   * - top_route_2 (M6 open)
     - 8,924
     - 5,654

Nearly all markers were horizontal, in a patch of about 30 by 90 um at x =
170 to 200 um and y = 200 to 300 um: the east end of the two west engines and
the crossing of the vertical channel with the channel between the engine rows.
The layout shows why. The placer had put 6,403 cells into that 12 um channel,
4,221 of them of ``u_dispatch`` and 1,327 repair buffers, right beside the
window-input pins of all four engines (the engines' mirrored pin order brings
``win_in_*`` and ``edge_in_*`` of every engine within about 60 um of the
crossing). Those cells' pins sit where only the channel's own tracks and M6
over the engines are left.

.. image:: top_cts_2.png

The run was stopped at the fifteenth of 30 extra iterations. The top's
floorplan now blocks placement in the channel between the engine rows, as
the vertical channel already was, so the dispatch logic stands in the west
column and reaches the engines over them on M6.

Not checked in this run: detailed routing, timing after global route (the
repair is skipped at the top, ``SKIP_INCREMENTAL_REPAIR``).
