Integration notes
=================

``weta_dbf`` is delivered as a hardened block with the four engines inside it.
The decode core places one copy next to its reconstruction stage and its loop
filter.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Made by
   * - GDS, LEF abstract
     - ``make views`` from the routed top
   * - Liberty (SS, TT, FF)
     - one OpenROAD session for each corner (``scripts/write_views.tcl``),
       from the constraints without driving cells and the flow's extraction
   * - Netlist, SPEF, SDC
     - the routed top, its extraction and ``constraints/``
   * - Engine abstract
     - the same views of ``dbf_engine``, needed to read the top's netlist
   * - IR map and clock report
     - ``make signoff``, with the activity of the dense workload run

Clocks and resets
-----------------

``clk`` runs at 943 ps and ``reg_clk`` at 4.0 ns, asynchronous to each other.
The insertion delay from the ``clk`` pin to every flop and SRAM clock pin is
at most 595 ps with at most 100 ps of skew, so the core can balance the block
against its neighbours with the latency given in the clock report.

Both resets are active low and may assert at any time. Each is synchronized
inside the block. After ``rst_n`` the stream starts again at the first window
of a new picture, and the registers must be programmed again before that
picture's first metadata beat.

Port timing
-----------

The input streams (``pix_in_*``, ``meta_in_*``) are timed with 424 ps outside
the block, the output stream (``pix_out_*``) with 377 ps, and the register
port with 2.0 ns of its 4.0 ns period, all counted from the mean clock arrival
at the block's registers. Every port is driven by a ``BUFx4_ASAP7_75t_L`` and
loaded with 5 fF in the constraints.

Pins and power
--------------

The input streams are on the west edge, the output stream on the east edge at
its south end, and the register port and scan on the south edge. Signals use
M2 to M7. M8 and M9 carry the power grid, which expects bumps on a 50 um pitch
in a VDD and VSS checkerboard over the whole block.

Scan
----

Eight chains run between ``scan_in[7:0]`` and ``scan_out[7:0]`` with
``scan_en`` at 100 MHz. The reset synchronizers are not scanned. The clock
gates are open while ``scan_en`` is high.
