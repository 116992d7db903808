Top clock tree, enable trial: the engines' gate enables moved to their gates
===========================================================================

A trial of the clock tree stage, not kept (commit 0b1fbc1 and its revert,
5b3ad5e).

Why
---

The engines' clock gates take their clock at the engines' root, about
230 ps before the top's flops, so their enables have that much less than a
cycle. In run top_grt_24 ``g_engine[0].u_clock_gate/u_icg/ENA`` was the
worst endpoint after the tree (-363.2 ps at the start of the repair) and
again among the worst in the setup repair on the global route's parasitics.
Each enable is a NAND of the engine's ``ctl_idle`` and a flop,
``enable_held[e]`` (``rtl/weta_dbf.sv``). On the placement of the flat
netlist (run top_grt_26's first placement, commit 3c77dae) the flops of
engines 0 and 1 stood 378.1 and 381.8 um from their gates once the gates
had moved beside the engines' clock pins, behind two placement buffers each.

What was tried
--------------

``flow/weta_dbf/cts_pre.tcl`` moved each gate's enable driver, and the flop
behind it through buffers and inverters, a row above the gate.

1. With the flops left on the clock net, they joined the register region
   whose box held them (``high`` for engines 0 and 1). That region's tree
   then ran over the engines, and 22 of its buffers found no site:
   ``DPL-0036`` in the tree stage (``build/top_grt26.log``, first try).
2. With each flop taken off the register trees and clocked from its gate's
   trunk buffer, the tree stage ended (``make -f $FLOW_HOME/Makefile
   do-cts`` on a copy of that placement, two threads, 25 min). The repair
   after the tree went from -772.3 ps to -266.0 ps and -225.7 ps. From
   iteration 720 the worst endpoint was ``enable_held[1]/D`` at -271.7 ps,
   the flop's own input, which the gate's early clock now shortens instead.

That placement was also the one of the flat netlist whose send stages and
queues were not gathered (``runs/top_synth_flat.rst``), so its -772.3 ps
and -225.7 ps are not this trial's alone. The endpoint at the flop's input
is.

Result
------

Moving the flop moves the 230 ps from the flop's output to its input: the
path from the terms' sources to the gate is as long as before, and one of
its two halves always has the gate's early clock. The trial is not kept. An
answer needs the terms nearer the gate or earlier (for instance a term
known a cycle ahead and registered beside the gate), which is an RTL
change that was not made.
