Engine route 5: scan gate at the stitching, slew margin, new pin order, one ECO round of threshold swaps
=======================================================================================================

What changed
------------

On commits 9c91039 and e14ecbd (worktree of this session, engine
synthesis reused from the session's first run of the same sources, whose
stamp hashes matched):

- ``flow/lib/scan_stitch.tcl`` gates each chain's end at ``scan_out`` with
  ``scan_en`` and a port buffer at the stitching (``SCAN_GATE_OUTPUTS = 1``,
  the procedure moved from the ECO script to ``flow/lib/scan_gate.tcl``), so
  that placement, tree and repairs see the gate; before, the ECO stage's
  first round put it in after routing and had to route again::

    [INFO FLW-0981] scan_out[0]: chain end u_load.u_left_word.q\[3\]$_DFF_P_ gated by scan_en (net278)
    ... (4 chains)

  The project's scan shift check on the placed netlist
  (``tests/scan/run.sh``) passed: 4 chains of 2,438 flops, 5 passed.
- ``SLEW_MARGIN = 30`` for the flow's slew repair (80 scan-enable loads
  broke the 320 ps limit once routed in run engine_route_4).
- The engine's pin order (run top_route_9): window buses at the north end,
  the broadcast edge and line-buffer buses at the south end.
- The ECO stage is one round of setup repair by threshold swaps alone, with
  no net routed again (``ECO_REROUTE=none``; the script stops with an error
  on any other change).

Runs
----

``make grt-dbf_engine NUM_CORES=8`` from the floorplan (stopped once by
hand during its global-route repair and started again from that stage):
clock slack -29.94 ps at global route (-19.92 ps with the old pin order, the
same session), no overflow, design area 12,763 um2 at 62%.

``make route-dbf_engine NUM_CORES=8``: detailed route 0 violations after
seven iterations (24,733, 3,681, 3,110, 76, 8, 8, 0), 2 h 44 min at eight
threads beside the top's runs, peak 22.5 GB; no antenna violation.

ECO stage, ``make eco-dbf_engine NUM_CORES=8``: timing of the routed
database, read through SPEF at every corner::

  [INFO FLW-0971] round 1, routed: setup -30.94 ps, hold -6.85 ps, setup TNS -241.8 ps
  [INFO FLW-0975] routed: 0 slew, 0 capacitance violations
  [INFO FLW-0980] scan_out[0]: already gated by scan_gate_scan_out_0

No slew or capacitance violation is left after routing (80 slew pins in run
engine_route_4 without the margin). Hold reads -6.85 ps, against +5.07 ps in
engine_route_4; a round without new cells cannot repair it.

The first attempt of the round stopped on its first threshold swap with a
segmentation fault in the global router's database callback
(``GRouteDbCbk::instItermsDirty``), since the script started the router's
incremental state only when wires were to change; it now starts it in
every round.

The round (``make eco-dbf_engine NUM_CORES=8``, 8 minutes)::

  [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
  [INFO RSZ-0094] Found 116 endpoints with setup violations.
  [INFO RSZ-0051] Resized 213 instances: 0 up, 0 up match, 0 down, 213 VT
  [INFO FLW-0997] 213 cells swapped to a master of the same footprint; no net routed again
  [INFO FLW-0971] round 1, eco: setup -0.03 ps, hold -6.91 ps, setup TNS -0.0 ps
  [INFO FLW-0975] eco: 0 slew, 0 capacitance violations

The round's own worst hold path is the ``edge_in_valid`` port at FF
(-6.91 ps); sign-off reads hold as met (below). ``make final-dbf_engine``
then wrote the GDS (about 10 minutes).

Sign-off (partial)
------------------

There was no time in the session for a whole run (drc and gatesim alone took
37 and 36 minutes in run engine_route_4). ``signoff run
signoff/dbf_engine.toml --only slack,electrical,routing -j 14`` on the final
database (11 minutes)::

  PASS  electrical   13 of 13 items passed, 259 s
  OPEN  slack        35 of 36 items passed, 260 s
          fail setup/func/SS: -0.02713 ns (at least 0), win_out_ready to u_l_high.u_macro/ce_in; 13 of 19929 endpoints miss, by 0.1235 ns in all
  FAIL  routing      5 of 6 items passed, 653 s
          fail opens: 607 of 69599 signal nets open: _009562_ (place13457/A on M1 at 30.429 64.935 um does not reach _061265_/A), ... and 602 more
  SIGNOFF FAIL dbf_engine (not signed off): 1 passed; failed: routing; open: slack; not run: ...

Worst slack by mode and corner from the run's reports: ``func`` setup SS
-27.1 ps, TT +67.3 ps, FF +117.5 ps; hold SS +26.6 ps, TT +15.1 ps, FF
+7.1 ps; ``shift`` hold the same, setup over 6 ns at every corner.

- ``electrical`` passes with no slew miss: the flow's 30% margin replaced the
  ECO round's slew repair.
- ``slack``: the setup miss is the port path of the pending row (from
  ``win_out_ready`` to the luma SRAMs' ``ce_in``), -27.1 ps on 13 endpoints
  here against -3.7 ps on 4 after run engine_eco_3's two rounds. The ECO
  round read the same database as -0.03 ps: its timing and sign-off's
  disagree by 27 ps on this path, which was not traced in the session.
- ``routing``: 607 signal nets are open. The five that the report names
  each join a cell that the round swapped (a session count on the databases
  before and after the round); their pins' shapes in the database are the
  same in both masters (``place13457``, ``BUFx3_ASAP7_75t_L`` to ``_SL``),
  so the swaps break the wires in a way that the script's footprint check
  (size and pin names) does not see. Threshold swaps on this routed engine
  therefore need the nets of the swapped cells routed again
  (``ECO_REROUTE=changed``), which was not run. The ``Makefile`` still sets
  ``ECO_REROUTE=none`` for the engine; this record is why that must change.

The engine's figures of record stay those of run engine_eco_3 (a whole
sign-off run); this run is the first of the new flow and is not signed off.
