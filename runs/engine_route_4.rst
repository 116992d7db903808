Engine route 4: the engine again from its sources, without the ECO stage
========================================================================

The machine's build cache was empty at the start of this run. On commit
25833d2, ``make grt-dbf_engine NUM_CORES=8`` ran the engine from synthesis
to global route (clock slack -19.92 ps there, as in run engine_route_3), then
``make route-dbf_engine NUM_CORES=8`` its detailed route, and the final stage
(``do-finish do-gds``) ran by hand on ``5_route.odb``: the ``Makefile``'s
final stage follows the ECO stage, whose two rounds route every signal net
again (about 2.5 h each), and there was no time for them.

Detailed route: 0 violations after its iterations (152, 3, 1, 1, then none
in the last passes), 2 h 35 min at eight threads beside the top's runs, peak
23.0 GB::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 18:38:45, elapsed time = 02:35:39, memory = 20253.59 (MB), peak = 23039.70 (MB)

Sign-off
--------

``signoff run signoff/dbf_engine.toml -j 6`` on that final database
(41 min)::

  FAIL  electrical   6 of 13 items passed, 681 s
  OPEN  slack        35 of 36 items passed, 686 s
          fail setup/func/SS: -0.02907 ns (at least 0), u_issue.out_lane[0]$_DFF_P_/QN to u_l_low.u_macro/wd_in[33]; 18 of 19929 endpoints miss, by 0.1376 ns in all
  FAIL  gatesim      11 of 22 items passed, 2161 s
          fail final/test=workload: ... ERROR scan_out is not low in functional operation (cycle 3, 3.301 ns)
  PASS  drc          3 of 3 items passed, 2205 s
  SIGNOFF FAIL dbf_engine (not signed off): 22 passed; failed: gatesim, power, ir, electrical, record; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every failure is one that the ECO stage's first round removes, as run
engine_eco_2 showed on run engine_route_3's database:

- ``gatesim``, and ``power`` and ``ir``, which run the workload on the final
  netlist: the scan chains' ends are not yet gated by ``scan_en``, so
  ``scan_out`` toggles in functional operation.
- ``electrical``: 80 pins over the 0.32 ns slew limit at SS (57 at TT, 60 at
  FF), the worst on ``scan_en``'s loads (``u_unload.u_part.q[79]/SE``
  0.4007 ns), and ``scan_out[0]`` without a port buffer.
- ``slack``: -29.07 ps at SS on 18 endpoints, the same worst slack as run
  engine_route_3 before its ECO stage; hold +5.07 ps.
- ``record``: the figures differ from the recorded ones of run engine_eco_3
  (the run was not recorded into ``runs/signoff.csv``).

``drc``, ``lvs``, ``routing``, ``equiv``, ``bench``, ``coverage``,
``mutants``, ``clocks``, ``sdc`` and ``crossings`` pass among the 22. The
engine figures of record stay those of run engine_eco_3 until the ECO stage
runs on this database.
