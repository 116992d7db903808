IR drop 1: the own check before routing
=======================================

``scripts/ir_drop.sh`` ran on the engine after its tree (run engine_cts_3's
``4_cts.odb``) and on the top placed at its present outline, with placement
parasitics, since neither level was routed yet. The activity is the dense
workload of ``tb/weta_dbf_tb.sv`` (``+test=workload``, case ``dense``),
dumped by ``scripts/activity.sh`` over its steady window from 1,840 to
8,079 ns. Power is the WC Liberty at 0.63 V, with each SRAM raised to the
plan's figure and each engine in the top at the engine run's total. The drop
at 1.25 times the power is the solved drop times 1.25.

::

  engine  power 24.464 mW   VDD 3.424 mV (0.543%)   VSS 3.964 mV (0.629%)   limit 1.00%   PASS
  top     power 167.243 mW  VDD 26.572 mV (4.218%)  VSS 27.460 mV (4.359%)  limit 2.00%   FAIL

Only ports are annotated from the simulation (649 of 253,028 pins in the
engine, 3,474 of 171,508 at the top), because the power reader matches names
only at the ports of the flat netlists; the tool propagates the rest.

The top fails by a factor of two. Its worst spots are the logic column
between the SRAMs and the engines and the strip west of the line-buffer
SRAMs, where the cells hang on M5 straps of 0.12 um at a 10.8 um pitch. A
run of the earlier top placement with every M9 strap held at the supply
dropped 12.4 mV at 1.0 times the power against 26.9 mV fed at the bumps, so
about half of the drop lies between the bumps and M8 and half below. The
top's grid needs denser and wider straps in its logic areas, and more feed
points, before sign-off's ``ir`` check (1.6% at 1.0 times) can pass.

.. image:: ir_top_1_vdd.png

.. image:: ir_engine_1_vdd.png

The check was seen to fail on a missing activity file, on a limit of 0, and
on a copy of the engine with its M5 VDD straps removed (the solver stops on
the unconnected grid). Not run: the routed databases with their extraction.
