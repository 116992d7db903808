Engine ECO 6: a second round of threshold swaps on the routed wires, and SIGNOFF PASS
=====================================================================================

Why
---

Run engine_eco_5 left one setup miss at sign-off: -6.4 ps at SS from
``u_filter.line_mode[1][0]`` to ``u_filter.g_line[0].u_line.q_out[29]``.
Read again on that database (its ECO SPEF, slow corner), the path holds
seven low-threshold cells (``OAI22x1``, two ``OR3x1``, ``AND2x2``,
``AO21x1``, ``BUFx2`` and the launching ``SDFHx1``). The first round had
repaired on the wires of the route before it and then routed every signal
net again, which took 17 ps back on this path; a swap to the super-low
threshold needs no new wire.

Change
------

- Makefile ``dbf_engine_ECO2``: a second ECO round, threshold swaps alone
  (``ECO_SETUP_MOVES=vt_swap``, 20 ps margin) with ``ECO_REROUTE=none``,
  on the first round's routed and extracted database.
- flow/lib/eco_swap.py, called by flow/lib/eco.tcl in that mode: the swaps
  go onto the round's input database on disk by ``dbInst.swapMaster``
  alone, which keeps every wire, and the script stops if any signal net
  that had a wire lost it (FLW-0908).

What ran
--------

In a work tree on the engine of run engine_eco_5 (its database through the
first ECO round was taken over: the first round's output is that run's
``5_route.odb``, copied to ``5_4_eco_1.odb``, so the first round was not run
again), the second round by the command that ``make eco-dbf_engine`` gives
for it, at eight threads; then ``make final-dbf_engine``, ``make
views-dbf_engine`` (one session a corner) and ``signoff run
signoff/dbf_engine.toml -j 6 --record``.

First form, without eco_swap.py (not kept). The round read::

  [INFO FLW-0971] round 2, routed: setup -6.35 ps, hold 1.65 ps, setup TNS -6.4 ps
  [INFO RSZ-0094] Found 61 endpoints with setup violations.
  [INFO RSZ-0051] Resized 141 instances: 0 up, 0 up match, 0 down, 141 VT
  [INFO FLW-0997] 141 cells swapped to a master of the same footprint; no net routed again
  [INFO FLW-0971] round 2, eco: setup 12.97 ps, hold 1.65 ps, setup TNS 0.0 ps

and sign-off failed ``routing`` (389 of 69,948 signal nets open, each at a
swapped cell), ``lvs`` and ``parasitics``: the resizer's swaps in that
session had dropped the wires of every net at a swapped cell, so the
round's own +12.97 ps was read on 389 nets without wires. This is the class
of run engine_route_5, whose 607 open nets were then put down to the swaps
themselves. The L and SL libraries draw every one of their 212 common cells'
pins alike (session comparison of the two LEFs), and the same 141 swaps
made by ``swapMaster`` on the round's input left every wire in place. That
run was stopped after 26 groups; its views differed from the final ones by
up to 15.6 ps in the boundary arcs, and the top of run top_route_13 was
synthesized, placed and routed with them (recorded there).

``flow/lib/eco_swap.py --check`` on the round's input and that first
form's output fails as it should::

  [ERROR FLW-0908] 389 signal nets lost their wires: _000082_, _001053_, _001273_, _002230_, _002235_ and 384 more

and passes on the input against itself and against this run's
``6_final.odb`` (``all 69946 wired signal nets keep their wires``).

Kept form::

  [INFO FLW-0997] 141 cells swapped to a master of the same footprint; no net routed again
  [INFO FLW-0909] all 69946 wired signal nets keep their wires
  [INFO FLW-0909] 141 swaps written to .../5_route.odb
  [INFO FLW-0971] round 2, eco: setup 1.74 ps, hold 1.65 ps, setup TNS 0.0 ps

All 141 swaps are to SL cells. The round took 6 minutes, the final stage 4,
the views 3. The Liberty views and the LEF abstract written from this
database are byte for byte those of run engine_eco_5: no swapped cell is on
a path to or from a port.

Sign-off
--------

``signoff run signoff/dbf_engine.toml -j 6 --record`` (41 minutes)::

  SIGNOFF PASS dbf_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ``report.json``)
     - engine_eco_5
     - this run
   * - Setup ``func`` SS / TT / FF
     - -6.4 / +109.3 / +154.1 ps
     - +1.7 / +109.3 / +154.1 ps
   * - Worst setup path at SS
     - ``line_mode[1][0]`` to ``g_line[0].q_out[29]``
     - ``line_mode[1][0]`` to ``g_line[0].p_out[11]``
   * - Hold ``func`` SS / TT / FF
     - +25.5 / +12.5 / +1.7 ps
     - +25.5 / +12.5 / +1.7 ps (FF: ``u_path.u_hold.q[0]`` to an SRAM's ``wd_in``)
   * - ``shift`` setup SS / TT / FF, hold
     - +6.27 / +6.40 / +6.47 ns, as ``func``
     - +6.27 / +6.40 / +6.47 ns, as ``func``
   * - Clock latency, skew (SS, own registers); clock slew at TT
     - 289.7 ps, 57.5 ps
     - 289.7 ps, 57.5 ps; 36.9 ps (limit 60)
   * - Static IR drop (sign-off, 1.0 times) VDD / VSS
     - 0.417%
     - 0.370% / 0.416% (limit 0.8%)
   * - Power, dense workload (TT)
     - 34.8 mW
     - 34.81 mW
   * - DRC, routing, LVS
     - pass
     - pass (0 opens, 0 shorts; 16,576 stock-rule markers not judged)
   * - Coverage lines, branches
     - 98.6%, 98.8%
     - 98.6%, 98.8%
   * - Mutants all, control
     - 93.3%, 70%
     - 93.3%, 70% (the same eight survivors)

``runs/signoff.csv`` holds this run's figures (``--record``).

Project checks on this routed engine
------------------------------------

- ``make check-floorplan-dbf_engine CHECK_STAGE=routed``: passed (1.996:1,
  routed utilization 58.3%, SLVT 11.5% of 71,717 cells against 28%, four
  chains over 9,752 scan flops).
- ``tests/xcheck/run.sh`` on the routed netlist: 2 passed.
- ``tests/scan/run.sh`` on the routed netlist: 5 passed.
- ``scripts/clock_report.sh --design dbf_engine``: 238.8 to 316.4 ps, skew
  77.5 ps at slow; 180.2 to 241.7 ps, 61.5 ps at typical; 147.3 to 201.5 ps,
  54.1 ps at fast; PASS at each corner.

Open
----

The margins are thin: setup +1.7 ps at SS and hold +1.7 ps at FF. The
eight mutant survivors that sign-off lists have no new test.
