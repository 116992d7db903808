IR drop 2: the top's denser grid
================================

``scripts/ir_drop.sh --db .../4_cts.odb weta_dbf`` ran on the top's tree
database of run top_route_2 (commit 82c4b51: M5 and M6 straps at 5.4 um, M8
and M9 straps of 1.6 um at 5 um), with placement parasitics and the same
activity as run ir_1 (dense workload, 1,840 to 8,079 ns). Power was 179.2 mW
(59.2 mW of cells from Liberty, 120.0 mW of SRAMs and engines at the plan's
and the engine run's figures).

::

  | Rail | Drop at 1.0x (mV) | At 1.25x (mV) | At 1.25x (%) | Limit (%) | Result |
  | VDD  |             8.527 |         10.659 |         1.692 |      2.00 | PASS   |
  | VSS  |            11.181 |         13.976 |         2.218 |      2.00 | FAIL   |

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD at 1.25x
     - VSS at 1.25x
   * - ir_1
     - M5, M6 at 10.8 um; M8, M9 at 25 um
     - 4.218%
     - 4.359%
   * - ir_2
     - M5, M6 at 5.4 um; M8, M9 at 5 um
     - 1.692%
     - 2.218%

The VSS figure comes from one spot. The three SRAM clock buffers that
``cts_post.tcl`` placed in the top row at the north-west corner (10.5,
472.5 um) read 11.18 mV at 1.0 times. The next worst VSS node reads 6.08 mV
(1.2% at 1.25 times), in the logic west of the engines at y = 118 um, which is
also where VDD is worst. The top row's rail at that corner ends beside the
north SRAM's halo and is held by few vias, so the grid there needs a look (or
the buffers another place) before sign-off's ``ir`` check, whose limit is
1.6% at 1.0 times.

.. image:: ir_top_2_vss.png

Not run: the routed database with its extraction, and the engine, whose grid
did not change (run ir_1, 0.63% at 1.25 times).
