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
left, and its sign-off run fails on slack (setup -913 ps at SS on the
dispatch's output select, hold -54 ps at FF), electrical, routing, lvs,
clocks, parasitics and macros, each with its cause in that record.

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
beside the engine's sign-off run (`runs/ci_9.rst`) and 29.9 minutes beside the engine's route and the top's global route (`runs/ci_10.rst`) and 36.1 minutes beside the same two (`runs/ci_12.rst`). Its placement of the engine is neither timing- nor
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
(`runs/ci_9.rst`: 19 passed, 0 failed).

Open, each with its figure in `signoff/pending`: the filtering-phase goal
(1372 cycles against 1344) and the chroma write-back at issue plus 10 cycles
against 9.

Open from the first full pass, with the run that shows each:

- Engine sign-off of the current flow (spread pins, scan gate at the
  stitching, 30% slew margin), whole `signoff run` on the routed engine
  without an ECO round (`runs/engine_route_6.rst`): SIGNOFF OPEN, 27 groups
  pass, `drc`, `lvs`, `routing`, `electrical`, `equiv`, `gatesim`, `power`,
  `ir` (0.416%) and `mutants` among them. Left: setup -20.0 ps at SS on 42
  endpoints, the filter lines' adders behind the 52-load fan-out of
  `line_mode` (TT +101.9 ps, FF +149.1 ps); hold +2.1 ps at FF. The engine
  of the old pin order read -3.7 ps after two ECO rounds that each routed
  every signal net again (run engine_eco_3, whose figures stay in
  `runs/signoff.csv`, within 2% of these).
- Engine ECO stage (`flow/lib/eco.tcl`, between route and final): one round
  of setup repair by threshold swaps to a 40 ps margin, with the nets of the
  swapped cells routed again (`ECO_REROUTE=changed` in the `Makefile`),
  since swaps that kept every wire left 607 nets open at sign-off
  (`runs/engine_route_5.rst`). Its first run made 2,476 swaps (setup -20.0
  to +0.9 ps by its own reading) and had 5,954 nets to route again; the route
  stopped once on a pin without access point (DRT-1231), and its retry had
  not ended when the session closed (`runs/engine_route_6.rst`). No ECO
  result of this setting exists.
- Engine clock tree, routed: 236.9 to 305.7 ps of insertion with 68.8 ps of
  skew at SS, 196.5 ps and 48.1 ps at FF before the ECO stage
  (`scripts/clock_report.sh --design dbf_engine`, run engine_route_3); the
  stage leaves the tree as it is.
- Top: the dispatch's engine ports were the misses after run top_route_6's
  tree (-332.9 ps). The RTL now registers them (a two-entry slice on each
  engine's `edge_in` and `win_in`, the dispatch's window-output heads in
  fixed registers, the engines' counters registered before the read mux,
  the metadata word loaded without an enable), and the channel between the
  engine columns holds rows for the repair buffers at the engines' pins,
  blocked for the global placer and opened after it. After the tree, setup
  reads -121.2 ps with TNS -20.7 ns on 966 endpoints (`runs/top_cts_6.rst`;
  -280.5 ps with the registers alone, `runs/top_cts_5.rst`; -246.5 ps with
  the rows alone, `runs/top_cts_4.rst`). Left: the dispatch's head registers
  serve consumers 300 um apart, and their timing follows the placement (with
  the engines' reset stage added, the next run read -228.2 ps in the same
  classes, `runs/top_cts_7.rst`). Global routing of run top_cts_6 fell from
  5,944 congestion markers after five extra rounds to 2,694 after fifteen,
  almost all of them over the two south engines, and was stopped in the
  nineteenth (run top_route_6, without the rows, converged after 14).
- Top global route. With the engine's pins in a new order and spread over
  its edge (`runs/top_route_10.rst`), the markers fall from 1,074 after 5
  extra rounds to 141 after 15, 26 after 30 and 14 after 35, and rise to 24
  after 40 (`runs/top_route_11.rst`, the stage's 50 rounds, stopped in round
  41): all of them at the sides of the column channel over the south
  engines, one or two tracks over capacity each, on the south engines'
  window buses. The next run ends the global route with
  `-allow_congestion` and judges the detailed router. Not detailed-routed;
  no top GDS or top sign-off run exists.
- Top setup after the tree reads worse on each of these placements (-257.2,
  -464.7, -670.3 ps by the flow's estimate in runs top_route_8, 9 and 10),
  always on the dispatch's output select from its window-output heads to the
  `block_data` registers (about 1.3 to 1.4 ns of data delay over placement
  wires). A credit stage on the engines' window outputs took that select to
  -78.2 ps in a trial, but the top's worst slack did not improve within the
  cell limit (`runs/top_cts_12.rst`, not kept): the next RTL item, with the
  north engines' input slices.
- Clock trees over both levels: not measured on routed data, since the top
  is not routed.
- Top grid: 3.23% (VDD) and 3.75% (VSS) at 1.25 times at global route, from
  the three SRAM clock buffers in the north-west corner, about 80 um from
  the nearest bump; elsewhere 1.86% or less (`runs/top_route_4.rst`, the
  floorplan before the rework; not run on the new one).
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
