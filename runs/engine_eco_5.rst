Engine ECO 5: setup repair with every signal net routed again, and the whole sign-off
=====================================================================================

What ran
--------

Commit 6185db4 in a work tree, whose engine through the route stage is that
of run engine_route_6 (taken over with its stamps: only the ECO stage's hash
changed). ``make eco-dbf_engine NUM_CORES=8``, then ``make final-dbf_engine
NUM_CORES=8``, ``make views-dbf_engine`` and ``signoff run
signoff/dbf_engine.toml -j 6``, beside the top's global and detailed route.

The ECO round (``dbf_engine_ECO``: setup repair by threshold swaps, sizing
and pin swaps to a 40 ps margin, every signal net routed again from the
global route's guides)::

  [INFO FLW-0971] round 1, routed: setup -20.02 ps, hold 2.09 ps, setup TNS -275.4 ps
  [INFO RSZ-0094] Found 649 endpoints with setup violations.
  [INFO RSZ-0051] Resized 2639 instances: 223 up, 0 up match, 0 down, 2416 VT
  [INFO RSZ-0043] Swapped pins on 174 instances.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO FLW-0972] 2513 instances new, resized or moved; 0 removed
  [INFO FLW-0973] 69946 nets to route again
  [INFO FLW-0967] the ECO's detailed route left no violation
  [INFO FLW-0971] round 1, eco: setup -6.35 ps, hold 1.65 ps, setup TNS -6.4 ps

The repair's own reading before the new route was +22.1 ps (its table's
last row, on the old wires); the new route took 17 ps of it back on the one
path that is left. Detailed route: 25,934, 3,890, 3,061, 101, 3 and 0
violations after iterations 0 to 5, 2 h 10 min at eight threads, peak
24.7 GB; no antenna violation. The whole stage took 2 h 25 min, the final
stage 6 minutes, the views 5 minutes.

Sign-off
--------

``signoff run signoff/dbf_engine.toml -j 6`` (48 minutes)::

  OPEN  slack        35 of 36 items passed, 814 s
          fail setup/func/SS: -0.006354 ns (at least 0), u_filter.line_mode[1][0]$_DFF_P_/QN to
          u_filter.g_line[0].u_line.q_out[29]$_DFF_P_/D; 1 of 19929 endpoints miss, by 0.006354 ns in all
  PASS  drc          3 of 3 items passed, 2036 s
  PASS  rtl          7 of 7 items passed, 2890 s
  SIGNOFF OPEN dbf_engine (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every other group passes: ``lvs``, ``routing``, ``electrical`` (13 of 13),
``equiv``, ``structure``, ``crossings``, ``gatesim``, ``bench``,
``coverage``, ``mutants``, ``power``, ``ir``, ``clocks``, ``sdc``,
``corners``, ``parasitics``, ``macros``, ``grid``, ``placement``, ``size``.
The ECO round's reading on the routed database equals sign-off's
(-6.35 ps).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ``report.json``)
     - engine_route_6 (no ECO round)
     - this run
   * - Setup ``func`` SS / TT / FF
     - -20.0 / +101.9 / +149.1 ps
     - -6.4 / +109.3 / +154.1 ps
   * - Setup misses at SS
     - 42 endpoints, 275.9 ps in all
     - 1 endpoint, 6.4 ps
   * - Hold ``func`` SS / TT / FF
     - +26.1 / +13.8 / +2.1 ps
     - +25.5 / +12.5 / +1.7 ps
   * - ``shift`` setup SS / TT / FF, hold
     - over 6.25 ns, as ``func``
     - +6.27 / +6.40 / +6.47 ns, as ``func``
   * - Clock latency, skew (SS, own registers)
     - 290.0 ps, 57.4 ps
     - 289.7 ps, 57.5 ps
   * - Placed cells, cell area
     - 69,183, 9,864 um2
     - 69,183, 9,872 um2
   * - Static IR drop (sign-off, 1.0 times)
     - 0.416%
     - 0.417% (2.9 mV)
   * - Power, dense workload
     - 34.7 mW
     - 34.8 mW
   * - DRC, routing violations
     - 0, 0
     - 0, 0 (16,576 stock-rule markers not judged)
   * - Coverage lines, branches; mutants
     - passed (figures not in that record)
     - 98.6%, 98.8%; 93.3% (70% of control mutants)

The path left is the class of run engine_route_6: ``line_mode[1][0]``
through the buffer that drives the filter lines' 52 loads, then a line's
adder to ``q_out``. The threshold swaps and sizing found no more on it.

Project checks on this routed engine
------------------------------------

- ``make check-floorplan-dbf_engine CHECK_STAGE=routed``: passed (outline
  1.996:1, routed utilization 58.3%, SLVT 11.3% of 71,717 cells against 28%,
  pins on the east edge, SRAMs R180/MY with pins east, four chains over
  9,752 scan flops).
- ``tests/xcheck/run.sh`` on the routed netlist: 2 passed, 0 failed (no X or
  Z on control outputs after reset).
- ``tests/scan/run.sh`` on the routed netlist: 5 passed (4 chains of 2,438
  flops, lengths add up to the 9,752 SDFH cells).
- ``scripts/clock_report.sh --design dbf_engine`` (SPEF of this run, own
  registers and SRAM clock pins, 9,756 sinks): insertion 238.8 to 316.4 ps,
  skew 77.5 ps at slow; 180.2 to 241.7 ps, 61.5 ps at typical; 147.3 to
  201.5 ps, 54.1 ps at fast; PASS at each corner against 595 ps and 100 ps.

Sign-off's ``mutants`` group passes at 93.3%, and lists eight survivors: two
of the whole set in ``dbf_eng_scan`` (``refill_lane``, ``refill_quarter``)
and six control mutants in ``dbf_eng_scan`` (``phase``, ``tail_end``),
``dbf_eng_issue`` (``ch_load``, ``capture_l``, ``lh_hazard``) and
``dbf_eng_unload`` (``needs_probe``). No test was added for them in this
session; they stay open as survivors.

.. image:: engine_eco_5.png

Routed engine (``openroad -python scripts/placement_map.py 6_final.odb
engine_eco_5.png 4``): SRAMs in red on the west side.

Verdict
-------

SIGNOFF OPEN: 27 groups pass; the one miss is setup -6.4 ps at SS on one
endpoint. The views of this routed engine (``make views-dbf_engine``, one
session a corner) and its GDS are those that the top's final stage and
sign-off read in run top_route_12.
