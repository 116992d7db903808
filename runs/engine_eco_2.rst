Engine ECO 2: every signal net routed again
===========================================

The ECO stage (``flow/lib/eco.tcl``) ran its first round on the routed engine
of run engine_route_3 (``5_3_fillcell.odb``) from commit e4d61b3, by ``make
eco-dbf_engine NUM_CORES=8``, with ``ECO_SETUP=1 ECO_HOLD=0 ECO_REROUTE=all``:
the scan gates, slew repair with a 15% margin, setup repair by threshold
swaps, sizing and pin swaps alone, and then every signal net routed again from
the global route's guides. In run engine_eco_1 the route in place, around the
wires left standing, stopped on a pin without access point (DRT-1231) each
time; a route of every net does not depend on them.

First round
-----------

From the stage's log (timing read through SPEF from an OpenRCX extraction of
the database on disk, every corner):

::

  [INFO FLW-0971] round 1, routed: setup -29.07 ps, hold 5.07 ps, setup TNS -149.4 ps
  [INFO FLW-0975] routed: 84 slew, 0 capacitance violations
  [INFO RSZ-0038] Inserted 19 buffers in 16 nets.
  [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove
  [INFO RSZ-0094] Found 93 endpoints with setup violations.
  [INFO RSZ-0051] Resized 24 instances: 4 up, 0 up match, 0 down, 20 VT
  [INFO RSZ-0043] Swapped pins on 7 instances.
  [INFO FLW-0972] 51 instances new, resized or moved; 0 removed
  [INFO FLW-0973] 68859 nets to route again
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 16:53:29, elapsed time = 02:30:22, memory = 21853.76 (MB), peak = 24531.16 (MB)
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.
  [INFO FLW-0971] round 1, eco: setup -7.33 ps, hold 4.04 ps, setup TNS -32.0 ps
  [INFO FLW-0975] eco: 27 slew, 0 capacitance violations

The detailed route took nine iterations (25,436, 4,437, 3,407, 202, 26, 21,
10, 10, 7 violations, then none), 2 h 30 min at eight threads beside the
top's runs, with a peak of 24.5 GB.

What is left: 27 pins over the 320 ps slew limit by up to 26.1 ps, all on
nets that the round buffered, and setup -7.33 ps on the same path as before,
``u_issue.out_lane[0]`` to ``u_l_low.u_macro/wd_in[33]``, whose 215.6 ps
stage is an ``OA211x2`` fed with a 335 ps slew at the end of the long net of
``place9955`` (``BUFx12f``, 69 loads, 71.9 fF). The round judged its new
nets on placement estimates, which their routed wires exceed.

Second round
------------

The stage can run a second round when the level sets ``$(1)_ECO2``. One ran
by hand on a copy of the first round's output (``5_4_eco_1.odb``) with
``ECO_SETUP=1 ECO_HOLD=0 ECO_SLEW_MARGIN=30 ECO_REROUTE=changed``: 50 slew
buffers in 45 nets, 9 cells resized and 6 pin swaps (setup -33.4 ps by its
placement estimates of the new nets), 59 cells changed and 118 nets to route
in place. The in-place route met no pin without access point, but its first
iteration ended at 2,519 violations (31 min) and its second stood at 2,022
at 40% when it was stopped, since it would not end within the session. The
engine keeps one round (``Makefile``), and nothing of the second round is in
its database.

Scan outputs: a net that kept the port's name
---------------------------------------------

The whole sign-off run on the first round's GDS (stopped after its first
fourteen groups, so not recorded) found the scan gates of ``scan_out[1]`` to
``[3]`` wrong:

::

  FAIL  structure    5 of 7 items passed, 88 s
          fail loop: 3 combinational loops not listed under [[allow]] what = "loop": (eco_gate_scan_out_1, eco_port_scan_out_1), (eco_gate_scan_out_2, eco_port_scan_out_2), (eco_gate_scan_out_3, eco_port_scan_out_3)
          fail drivers: 3 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[1], scan_out[2], scan_out[3]
  FAIL  equiv        5 of 7 items passed, 253 s
          fail registers: 2 of 9752 registers' next states differ from the synthesised netlist: u_unload.g_entry[0].u_entry.q[1], u_unload.g_entry[1].u_entry.q[1]

Those three ports had an output buffer from the flow, whose net carries the
port's name. The stage moved the port to the new port buffer's net but left
the old net, still named ``scan_out[k]``, on the gate's input; in the written
netlist that name is the port itself, so the chain's end and the port buffer
drove one net, and the chain end's other loads read the gated port. The stage
now renames such a net (``FLW-0986``), when it gates a chain end and when it
finds one already gated. On this session's database that ran as a third
round with every repair off (``ECO_SCAN_GATE=1 ECO_DESIGN=0 ECO_SETUP=0
ECO_HOLD=0``), on the first round's output:

::

  [INFO FLW-0986] scan_out[1]: the inner net of that name renamed eco_chain_scan_out_1
  [INFO FLW-0986] scan_out[2]: the inner net of that name renamed eco_chain_scan_out_2
  [INFO FLW-0986] scan_out[3]: the inner net of that name renamed eco_chain_scan_out_3
  [INFO FLW-0972] 0 instances new, resized or moved; 0 removed
  [INFO FLW-0973] 0 nets to route again
  [INFO FLW-0971] round 3, eco: setup -7.33 ps, hold 4.04 ps, setup TNS -32.0 ps

The final stage then ran by hand (``do-finish do-gds`` with the Makefile's
settings), since the engine's stamps had changed with the clock-tree scripts
(commit 2ff9504) and ``make final-dbf_engine`` would have rebuilt from the
clock tree. A rebuild from the committed files runs one round, which now
renames as it gates.

Sign-off and the project's checks
---------------------------------

The whole sign-off run on this database (``signoff run
signoff/dbf_engine.toml -j 10``, 35 min beside CI run 7) read:

::

  SIGNOFF FAIL dbf_engine (not signed off): 22 passed; failed: gatesim, power, ir, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``gatesim``, ``power`` and ``ir`` failed only because their pending rows no
longer had anything to cover: their runs on the routed netlist now pass, with
``scan_out`` low in functional operation; so did the port-buffer row of
``electrical``. Those four rows were removed and the setup and slew rows
rewritten with this run's figures (``signoff/pending``), and the run was
repeated (``-j 12 --record``, 31 min; its figures are in
``runs/signoff.csv``):

::

  SIGNOFF OPEN dbf_engine (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``structure`` and ``equiv`` pass. Open:

- ``slack``: setup -7.3 ps at SS on 7 of 19,929 endpoints (0.021 ns in all);
  TT +83.7 ps, FF +129.6 ps; hold +26.2 ps at SS, +13.1 ps at TT, +4.0 ps at
  FF.
- ``electrical``: slew over 0.32 ns on 13 pins at TT (worst 0.326 ns) and 27
  at FF (worst 0.346 ns), none at SS.

Other figures of the run: 68,096 placed cells, 9,738 um2 of cells, routed
utilization 57.5% (the floorplan check), 483,051 um of wire, power 34.7 mW at
the workload (21.0 mW of it in the SRAMs), static drop 0.505% at 1.0 times
(limit 0.8%), DRC 0 on the 47 windows the deck ran.

The project's checks of the routed engine (``scripts/layout_checks.sh``, its
engine steps run one by one):

::

  FLOORPLAN CHECK PASSED (routed utilization 57.5% (9812 um2 of cells in 17058 um2), target 54.0%)
  pass    chain lengths add up to 9752, the netlist has 9752 SDFH cells
  5 passed, 0 failed
  pass    gate_engines: 0 X or Z samples on control outputs in 24 clk cycles of reset and 400 after it, read of 0x0000 gave 57444246 after 5 reg_clk cycles
  pass    idle_engines: 0 X or Z samples on control outputs in 24 clk cycles of reset and 400 after it, read of 0x0000 gave 57444246 after 5 reg_clk cycles
  2 passed, 0 failed

The four-state reset check, which read 449 X samples on ``scan_out`` on the
engine of run engine_route_3, passes on this one.
