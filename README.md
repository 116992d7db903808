# Weta-DBF

Weta-DBF is the VVC deblocking filter of a video decode core. It takes
reconstructed 10-bit 4:2:0 samples and coding metadata as valid/ready
streams, derives transform, intra sub-partition and subblock edges with their
boundary strengths, filters 64x64 windows on four identical engines
(`dbf_engine`, hardened once and placed four times), and streams the filtered
blocks to the loop-filter stage. It is implemented in ASAP7 at 1.06 GHz as the
top level `weta_dbf` with the engine partition inside it.

![Top routed](runs/top_route_12.png)

The design is not signed off. Both levels are routed to GDS and have a whole
sign-off run. The engine (`runs/engine_eco_5.rst`): SIGNOFF OPEN, 27 groups
pass (drc, lvs, routing, equivalence, the netlist simulations, power and IR
among them), one miss left, setup -6.4 ps at SS on one endpoint of the
filter lines' adders (the open item in `signoff/pending`). The top
(`runs/top_route_12.rst`): its global route ends with 49 gcells one track
over capacity, and its detailed route was bounded to two iterations so that
a GDS and a sign-off run exist in the session; 1,990 routing violations are
left, and its sign-off run is SIGNOFF FAIL with 12 groups passing: slack
(setup -913 ps at SS on the dispatch's output select, hold -54 ps at FF),
electrical, routing, lvs, drc, clocks, parasitics and macros fail, and seven
groups (equivalence, netlist simulation, power, IR among them) could not
read the top's netlist, whose clock trunk buffers and nets share names (fixed
for the next tree); each cause is in that record.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Window rate, dense workload | at most 600 cycles | 593 cycles | `+test=workload` |
| Filtering phase, interior window | at most 1344 cycles | 1372 cycles, open | `+test=workload` |
| Engine cells (plan 26,000) | at most 52,000 planned, 78,000 at synthesis | 65,489 synthesized (sign-off `size` passes); 69,183 placed in the routed engine, with scan, repair and taps | sign-off run of `runs/engine_route_6.rst` |
| Top cells (own, plan 16,000) | at most 32,000 planned, 48,000 at synthesis | 43,896 synthesized without buffers and ties, 48,011 in all (sign-off `size` passes), with the port registers; 55,192 after the tree, 3,310 of them hold buffers | `signoff run --only size` on commit 247ea8c, `runs/top_cts_6.rst` |
| `clk` setup at SS with 5% OCV, engine | 943 ps, WNS at least 0 | -6.4 ps on 1 of 19,929 endpoints, routed and extracted after the ECO round, open; TT +109.3 ps, FF +154.1 ps; -20.0 ps on 42 without the ECO round | sign-off runs of `runs/engine_eco_5.rst` and `runs/engine_route_6.rst` |
| `clk` setup at SS with 5% OCV, top | 943 ps, WNS at least 0 | -913.4 ps on 2,235 of 21,757 endpoints (703.9 ns in all), routed with 1,990 violations left and extracted, open; TT -695.6 ps, FF -569.3 ps; the dispatch's output select from `bottom_engine` to `block_data` | sign-off run of `runs/top_route_12.rst` |
| Hold at FF | slack at least 0 | engine +1.7 ps at FF, +12.5 ps at TT, +25.5 ps at SS, routed and extracted; top -54.2 ps at FF on 372 endpoints (`u_edge` registers to its SRAMs' `wd_in`), -34.7 ps at TT, -5.4 ps at SS, routed without an ECO round, open | sign-off runs of `runs/engine_eco_5.rst` and `runs/top_route_12.rst` |
| Flat timing over both levels, `func` | slack at least 0 | not read on the routed top: `scripts/flat_timing.sh` fails to read the top's SPEF, whose 16 clock trunk nets share their names with their buffers (fixed in `flow/weta_dbf/cts_pre.tcl` for the next tree); setup -632.5 ps (SS), hold -92.5 ps (FF) with placement parasitics, open | `runs/top_route_12.rst`, `runs/flat_1.rst` |
| Insertion delay, skew | at most 595 ps, 100 ps | engine alone, routed after the ECO round: 238.8 to 316.4 ps with 77.5 ps of skew at slow, 147.3 to 201.5 ps and 54.1 ps at fast (`scripts/clock_report.sh --design dbf_engine`, PASS); over both levels not read on the routed top (the same SPEF failure), open | `runs/engine_eco_5.rst`, `runs/top_route_12.rst` |
| SLVT share | at most 28% of cells | engine 11.3% routed; top 10.7% of 65,326 cells routed | `runs/engine_eco_5.rst`, `runs/top_route_12.rst` |
| Engine outline and utilization | 2:1 at 54% after placement | 102.8 x 205.2 um (1.996:1), 58.3% routed | `runs/engine_eco_5.rst` |
| Top outline and channels | 3:2, channels at most 12 um | 315.36 x 474.12 um (1.503:1), channels 11.988 um, routed | `runs/top_route_12.rst` |
| Global route overflow | none | engine 0; top 49 gcells one track over capacity after 20 extra rounds (39 over the south-west engine, 10 over the south-east one, beside the column channel), ended with `-allow_congestion`; 14 after 35 rounds and 24 after 40 in run top_route_11, open | `runs/engine_eco_5.rst`, `runs/top_route_12.rst`, `runs/top_route_11.rst` |
| Routing and DRC | clean | engine: no detailed-routing violation, sign-off `drc`, `lvs` and `routing` pass; top: 1,990 violations after a detailed route bounded to two iterations (24,506 after the first), sign-off `routing` and `lvs` (65 shorts) fail, open | sign-off runs of `runs/engine_eco_5.rst` and `runs/top_route_12.rst` |
| Static IR drop at 1.25 times the workload | engine 1.0%, top 2.0% per rail | top routed: 1.489% (VDD, 9.38 mV) and 1.917% (VSS, 12.08 mV) at 1.25 times (`scripts/ir_drop.sh`, PASS, activity of the dense workload run of the top's bench, `build/activity/workload.vcd.gz`), maps `runs/ir_top_3_vdd.png` and `runs/ir_top_3_vss.png`; engine routed after the ECO round: 0.659% (VDD) and 0.692% (VSS) at 1.25 times, the same script and activity (PASS); sign-off `ir` reads 0.417% at 1.0 times (limit 0.8%) | `runs/top_route_12.rst`, sign-off run of `runs/engine_eco_5.rst` |

Run records are in `runs/`, with the table in `runs/runs.csv`.

## Documents

`doc/` holds the specification in reStructuredText: `plan.rst` (structure,
budgets, floorplan and clocking), `interface.rst` (ports, streams, registers,
resets), `function.rst` (the filtering process), `engine.rst` (the engine's
ports and storage), `constraints.rst` (port budgets and exceptions),
`integration.rst` and `design_review.rst`.

## Tools

The project needs the installed `signoff` command (its sign-off), Verilator,
Icarus Verilog, Yosys with `read_slang`, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, and Python 3 with NumPy and pytest. `.ci/run` installs the
Python packages and checks that the rest is there.

## Test

    make ci

This runs the model's tests, the unit benches, the four-state reset check and
the scan shift check (each with a self-test on damaged inputs),
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
engine through global placement with its placement and floorplan checks, and
`signoff run --early` on both levels, in lanes side by side, and closes with a
line `ci: N passed, N failed`. A clean-clone run took 23 minutes beside two
routing runs (`runs/ci_4.rst`), 38.5 minutes beside a whole sign-off run
(`runs/ci_5.rst`), 27.9 minutes at the lowest priority beside the top's
detailed route (`runs/ci_6.rst`) and 31.5 minutes at the lowest priority
beside the engine's whole sign-off run (`runs/ci_7.rst`) and 32 minutes at
the lowest priority beside the engine's route (`runs/ci_8.rst`) and 26.5 minutes
beside the engine's sign-off run (`runs/ci_9.rst`) and 29.9 minutes beside the engine's route and the top's global route (`runs/ci_10.rst`) and 36.1 minutes beside the same two (`runs/ci_12.rst`) and 42.2 minutes beside the top's detailed route at twelve threads (`runs/ci_15.rst`). Its placement of the engine is neither timing- nor
routability-driven; timing is judged on the full runs.

`make signoff` builds both levels from the sources to GDS (with the ECO
stage between detailed route and final, `flow/lib/eco.tcl`), runs
`signoff run` on each level, and then the layout checks
(`scripts/layout_checks.sh`): the floorplan targets of the routed databases,
the reset check on the routed engine and the scan shift check through every
chain of both routed netlists. `make handoff` writes the top's GDS, LEF,
Liberty (one session a corner), netlist, SPEF and constraints to
`build/handoff`.

## Status

Closed: the specification and reference model, the RTL of both levels, the
testbench (all eleven runs pass, mutants, coverage and the source-only
sign-off groups pass at both levels), constraints by mode, scan insertion in
the layout (4 chains of 2,438 flops in the engine, 8 at the top through the
engines' chains, 46,267 scan flops shifted through in simulation), the
four-state reset check of the whole top with the engines as their
synthesized netlist, the early sign-off of both levels, and CI
(`runs/ci_17.rst`: 19 passed, 0 failed).

Open, each with its figure in `signoff/pending`: the filtering-phase goal
(1372 cycles against 1344) and the chroma write-back at issue plus 10 cycles
against 9.

Open from the first full pass, with the run that shows each:

- Engine (`runs/engine_eco_5.rst`): routed, ECO round of threshold swaps and
  sizing with every signal net routed again (0 violations), whole sign-off
  SIGNOFF OPEN with 27 groups passing; left: setup -6.4 ps at SS on one
  endpoint behind the 52-load fan-out of `line_mode` (a copy per filter line
  is the RTL fix); hold +1.7 ps at FF. Eight mutant survivors listed by
  sign-off (its group passes at 93.3%) have no new test yet. The ECO stage
  now stops on a detailed route that leaves violations
  (`flow/lib/eco_drc.tcl`), since a round that routed only the swapped
  cells' nets kept 4,558 and went on to a GDS (`runs/engine_eco_4.rst`).
- Top (`runs/top_route_12.rst`): global route by the level's own script
  (`flow/lib/grt_weta_dbf.tcl`; the flow's script stopped on GRT-0116 in its
  incremental route after power recovery), 49 gcells one track over
  capacity; detailed route bounded to two iterations by hand (1,990
  violations, 65 shorts in LVS), no ECO round, GDS with the routed engines.
  Sign-off fails on slack (setup -913.4 ps at SS on the dispatch's output
  select, 2,235 endpoints; hold -54.2 ps at FF on 372, the edge unit's
  registers into its SRAMs), electrical (1,813 slew pins at SS), clocks
  (clock slew at TT on the register bridge), routing, lvs, parasitics (16
  clock trunk nets named as their buffers, fixed for the next tree) and
  macros (the engine's LEF from its routed run differs from the one the top
  was built with). IR at 1.25 times passes (1.489% VDD, 1.917% VSS).
- Flat timing and the clock report over both levels, and the top's scan
  shift check: they fail on the routed top's netlist and SPEF (the same
  trunk names), so none of them has a figure on routed data.
- Top setup: the dispatch's output select from its window-output heads to
  the `block_data` registers (the credit-stage trial of
  `runs/top_cts_12.rst` took it to -78.2 ps but moved the misses to the
  north input slices and went over the cell limit).
- The engine's `[[mutants.keep]]` entry stays with its 'tool:' reason,
  tried again with signoff 1.6d with the same failure (see
  `signoff/weta_dbf.toml`).

RTL freeze is declared at this commit: a later RTL change needs a reason from
a report, a review finding or a failing test. The reports of this pass give
two such reasons, both listed in the run records: the pass clock gate's
enable is clocked near the root of the engine's tree (`runs/engine_cts_1.rst`),
and the engine's two levels of clock gating set its insertion delay. Since the
freeze, one RTL change: the line buffer takes the dispatch's bottom beats
through a register, for the dispatch-to-SRAM paths that missed setup by up to
786 ps (`runs/top_route_4.rst`); its unit bench gained a case that tells the
write cycle apart, and the top's bench, coverage and mutants pass on it.
Four more followed for the top's timing after its tree (`runs/top_route_6.rst`,
`runs/top_cts_4.rst`): the engines' input slices, the dispatch's head
registers, the registered engine counters and the metadata intake's free
loads. With them the window takes 593 cycles (592 before) and the filtering
phase 1372 (1370), and the top's bench, coverage and mutants pass (CI run 8, before the
metadata change, on which the front unit benches and the top's bench ran);
the dispatch unit bench catches a mutant of the own-window close that the
top's bench no longer reaches, since the slices absorb the engines' short
stalls.
