Engine run 3: tree and global route in the new floorplan
========================================================

``make final-dbf_engine`` ran with eight threads on the scripts of commit
b68927e: the wide SRAMs stacked on the west edge, the narrow ones at the ends
of the second column, a buffer at each SRAM clock pin. Synthesis was reused;
every later stage ran.

After the tree the repair met setup and left hold misses only on SRAM data
and address inputs:

::

  [INFO RSZ-0046] Found 1801 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 55 hold buffers.
  worst slack max 0.07
  worst slack min -79.05

  ok: SLVT 7.9% of 73204 cells, limit 28.0%
  note: routed utilization 58.7% (10015 um2 of cells in 17058 um2)
  ok: 4 scan chains over 9752 scan flops

Every remaining hold miss is on ``wd_in`` or ``addr_in`` of the two
``fakeram_256x128`` (to -79 ps at the fast corner, -37 ps at the slow one):
the SRAM clock pins stand 47 to 91 um from the nearest register leaf of the
ungated clock, and even through a buffer at the pin they are clocked about
130 ps after that leaf, the latest sinks of the engine (636 ps at the slow
corner against 231 ps for the earliest register). The repair declined to
delay those inputs further.

Global routing ended without overflow, against 708 in run 2:

::

  M2              429134        215037           50.11%             0 /  0 /  0
  M3              623505        358236           57.46%             0 /  0 /  0
  M4              523796        147612           28.18%             0 /  0 /  0
  M5              504575        121274           24.03%             0 /  0 /  0

Its repair took 1,578 s and inserted 9 hold buffers. Detailed routing began
with 28,505 violations after its first iteration, which took 35 minutes.

Open for closure: the SRAM clock pins need a leaf of matching latency near
them (the ungated registers are few and far from the SRAMs), and the engine's
insertion of up to 636 ps exceeds the plan's 300 ps.

The clock report and flat timing ran on the same tree, timed alone with
placement parasitics (``scripts/clock_report.sh --design dbf_engine`` and
``scripts/flat_timing.sh --design dbf_engine``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest insertion
     - Skew
     - Result against 595 ps and 100 ps
   * - slow
     - 596.2 ps
     - 175.4 ps
     - FAIL
   * - typical
     - 462.6 ps
     - 152.1 ps
     - FAIL
   * - fast
     - 388.2 ps
     - 139.9 ps
     - FAIL

The latest sinks are the four SRAM clock pins (582 to 596 ps at the slow
corner), the latest register 523 ps. Flat timing of ``func`` read setup
-23.5 ps and hold -62.7 ps at the slow corner, and setup +155.6 ps and hold
-104.5 ps at the fast one.
