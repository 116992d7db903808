Engine ECO 3: the long net split, second round
==============================================

Run engine_eco_2 left the engine at setup -7.3 ps (SS) and 27 pins over the
0.32 ns slew limit at FF (13 at TT). Every one of those pins is a load of one
net, ``net9954``, driven by ``place9955`` (``BUFx12f``) with 69 loads and
71.9 fF: its far loads read 346 ps at FF in the stage's own extraction too.
The first round's ``repair_design`` judged that net on its placement
estimate, which held it within the limit.

Change
------

The ECO stage (``flow/lib/eco.tcl``) has a new step, ``ECO_SPLIT``: after the
extraction, each net with loads past the slew limit (from
``report_check_types -max_slew -violators``, every corner loaded; an
unparsed line stops the stage) and more than ``ECO_SPLIT_LOADS`` (24) loads
is split by location, halving along the wider spread, and each group gets a
buffer of ``ECO_SPLIT_CELL`` (``BUFx12f``) at its centre by ``insert_buffer``.
The engine now runs a second round (``dbf_engine_ECO2`` in the ``Makefile``):
the split, setup repair by threshold swaps, sizing and pin swaps, no
``repair_design``, and every signal net routed again.

Two trials ran first, without routing, on the same database:

- With the split and the setup repair, ``repair_timing`` took the worst slack
  by its estimate from -6.2 ps to -33.4 ps (11 cells resized, 6 pin swaps).
  It re-estimates from placement the nets of every cell it resizes, and the
  nets into the SRAMs' ``ce_in`` read far worse that way than extracted.
- A threshold swap by ``swapMaster`` of the logic cells on every path within
  15 ps of a miss, which keeps the extracted parasitics, swapped 25 cells and
  left the worst slack at -6.2 ps: the cells of the worst path, from the
  ``win_out_ready`` port to ``u_l_low``'s ``ce_in``, were all SLVT already.
  That step was not kept.

Run
---

The second round ran by hand on the first round's database after its rename
pass (the sign-off database of run engine_eco_2, copied to
``5_4_eco_1.odb``), through the ORFS ``run`` target with the committed
``flow/lib/eco.tcl`` at eight threads and ``ECO_ROUND=2 ECO_DESIGN=0
ECO_SPLIT=1 ECO_SETUP=1 ECO_HOLD=0 ECO_REROUTE=all``, the settings that
``dbf_engine_ECO2`` now gives. A first start stopped on a missing bracket in
code that had been edited after the run began (the tool reads the script as
it goes); the run that counts read a copy of the committed file (same
SHA-256).

::

  [INFO FLW-0971] round 2, routed: setup -7.33 ps, hold 4.04 ps, setup TNS -32.0 ps
  [INFO FLW-0975] routed: 27 slew, 0 capacitance violations
  [INFO FLW-0988] 1 nets with loads past the slew limit
  [INFO FLW-0990] net9954: 69 loads split into 4 groups
  [INFO RSZ-0051] Resized 11 instances: 8 up, 0 up match, 0 down, 3 VT
  [INFO RSZ-0043] Swapped pins on 6 instances.
  [INFO FLW-0972] 15 instances new, resized or moved; 0 removed
  [INFO FLW-0973] 68863 nets to route again
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 19:18:58, elapsed time = 02:52:51, memory = 21685.00 (MB), peak = 24780.73 (MB)
  [INFO ANT-0002] Found 0 net violations.
  [INFO FLW-0971] round 2, eco: setup -6.88 ps, hold 4.47 ps, setup TNS -18.8 ps
  [INFO FLW-0975] eco: 0 slew, 0 capacitance violations

The detailed route took eight iterations (25,225, 4,424, 3,249, 253, 44, 19,
19 violations, then none), 2 h 53 min at eight threads beside the top's runs
and CI, with a peak of 24.8 GB. The final stage (``do-finish do-gds``) and the
views (one session a corner) then ran by hand, as the ``Makefile``'s final and
views recipes do.

Sign-off
--------

``signoff run signoff/dbf_engine.toml -j 6`` on the final database (commit
41c3108's tree, with the pending rows of run engine_eco_2):

::

  FAIL  electrical   13 of 14 items passed, 778 s
          fail pending/slew/*: nothing fails under the pending row dbf_engine:electrical:slew/*: remove the row
  OPEN  slack        35 of 36 items passed, 780 s
          fail setup/func/SS: -0.003659 ns (at least 0), win_out_ready to u_l_low.u_macro/ce_in; 4 of 19929 endpoints miss, by 0.0105 ns in all
  SIGNOFF FAIL dbf_engine (not signed off): 26 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every slew, capacitance and fanout item passes; the failing item is the
pending row of the slew misses, which is now removed (``signoff/pending``).
With the row gone, ``signoff run signoff/dbf_engine.toml --only
electrical,slack --out`` of its own on the same database reads
``PASS electrical 13 of 13 items passed`` and ``OPEN slack 35 of 36 items
passed`` (setup -0.003659 ns, hold 0.004474 ns), so a whole run would read
SIGNOFF OPEN on slack alone.
The other 26 groups pass, ``drc``, ``lvs``, ``routing``, ``equiv``,
``rtl``, ``gatesim``, ``power`` and ``ir`` among them.

.. list-table:: Worst slack (ps) by mode and corner, sign-off
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, ``func``
     - -3.7
     - +83.1
     - +129.2
   * - hold, ``func``
     - +26.1
     - +12.9
     - +4.5
   * - setup, ``shift``
     - +6,308.5
     - +6,437.0
     - +6,507.8
   * - hold, ``shift``
     - +26.1
     - +12.9
     - +4.5

.. list-table:: Before and after the second round (sign-off runs)
   :header-rows: 1

   * - Figure
     - engine_eco_2
     - this run
   * - Setup, ``func`` SS (ps)
     - -7.3 on 7 endpoints
     - -3.7 on 4 endpoints
   * - Slew misses
     - 27 at FF, 13 at TT
     - none
   * - Hold, FF (ps)
     - +4.0
     - +4.5
   * - Power (mW)
     - 34.69
     - 34.61
   * - IR drop (sign-off, 1.0 times)
     - 0.505%
     - 0.506%
   * - Verdict
     - OPEN (slack, electrical)
     - FAIL (the stale slew row), OPEN (slack)

What is left is the port path from ``win_out_ready`` through seven cells,
all SLVT, to the luma SRAMs' ``ce_in``: the port's 500 ps input budget is
counted from the mean register clock arrival (308.3 ps), and the SRAMs'
clock arrives at 226.6 ps. Later delay on those two SRAMs' clock taps, or a
smaller budget on that port, which the top drives from a register, would
close it; neither was tried, since each needs the route again (about 3 h).

The engine's layout checks on the final netlist pass: floorplan check at
57.5% routed utilization with 4 chains over 9,752 scan flops, the scan shift
simulation (5 passed), and the four-state reset check (2 passed). The views
for the top (``build/weta_dbf/views``) were written from this database; the
top's runs of this session used those of run engine_eco_2.
