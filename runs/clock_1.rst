Clock report 1: both levels after their trees
=============================================

``scripts/clock_report.sh`` timed the top after its tree (run top_cts_1)
flat with the engine after its global route (run engine_cts_3) in all four
places, each netlist with its placement parasitics written by
``estimate_parasitics -placement -spef_file``, since neither level was
routed. Insertion is the midpoint of the early and late arrival of the
rising edge at every flop and SRAM clock pin, from the ``clk`` port.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Least (ps)
     - Mean (ps)
     - Largest (ps)
     - Skew (ps)
     - Result
   * - slow
     - 46,334
     - 806.3
     - 889.3
     - 1,155.6
     - 349.3
     - FAIL
   * - typical
     - 46,334
     - 614.4
     - 678.9
     - 916.5
     - 302.2
     - FAIL
   * - fast
     - 46,334
     - 502.8
     - 563.0
     - 780.1
     - 277.3
     - FAIL

At the slow corner the top's own sinks lie between 901 and 1,156 ps, the
engines' between 806 and 1,071 ps, each engine spreading 161 ps within
itself, and ``u_engine3`` reaches its pin 104 ps after ``u_engine0``. The
``reg_clk`` tree of the register bridge's 87 flops sees 70 to 72 ps.

The budget of 595 ps and 100 ps is missed by about 560 ps and 250 ps. The
causes are in runs top_cts_1 and engine_cts_3: the engine's own insertion of
up to 596 ps with its SRAM clock pins latest, the 17 delay buffers and ten
buffer levels of the top's register tree, and the SRAM clock pins on distant
leaves at both levels.
