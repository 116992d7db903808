First synthesis of both levels
==============================

The engine was synthesized flat and the top hierarchically, with the engine as
a hardened block read from its placed views. Both used Yosys with the slang
front end, the slow corner (``CORNER = WC``), LVT before SLVT, an empty adder
map, ``SYNTH_ARGS = -noabc`` and ``DFFHQx4*`` in ``DONT_USE_CELLS``. The
working tree held uncommitted engine edits at the time, so the commits in
``runs.csv`` are the nearest ones, not exact sources.

Counts
------

Cells are standard cells without the macros. Taps are added later and are not
counted here.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Cell area (um2)
     - Flops
     - Planned
   * - engine, first
     - 86,713
     - 10,561
     - 10,583 ``DFFHQNx1``
     - 26,000 cells, about 3,800 um2
   * - engine, second
     - 67,483
     - 8,716
     - 2,924 um2 of sequential area
     - 26,000 cells, about 3,800 um2
   * - top
     - 42,233
     - 5,255
     -
     - 16,000 cells

The engine's flops sit mostly in the filter's line stages (1,762), the carry
file of the write-back path (1,280), the record scanner's word store (896),
the path stages (640) and the chroma QP table copied at load (384). Between
the two runs the RTL was reworked and lost a fifth of its cells, but it is
still 2.6 times the planned count and 2.3 times the planned area.

Consequence for the floorplan
-----------------------------

At 54% after placement the engine needs about 8,716 x 1.05 / 0.54 + 3,511 =
20,460 um2 of core, about 101 x 202 um at 2:1, against the planned 75 x 150.
The planned outline holds 7,740 um2 of free core, 4,180 um2 of cells at 54%,
so the present RTL does not fit it at any usable density. Four engines at the
present size need a 2x2 region of about 214 x 416 um with 12 um channels,
which a 252 x 378 um top cannot hold.

The flow's engine outline is set to 111.5 x 222.5 um, derived from the first
run, so that placement and its checks can be exercised. The floorplan check
holds the outline to the plan's 75 x 150 um and fails on it until the RTL or
the plan changes.
