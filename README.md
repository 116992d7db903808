# Weta-DBF

Weta-DBF is the VVC deblocking filter of a video decode core. It takes
reconstructed 10-bit 4:2:0 samples and coding metadata as valid/ready
streams, derives transform, intra sub-partition and subblock edges with their
boundary strengths, filters 64x64 windows on four identical engines
(`dbf_engine`, hardened once and placed four times), and streams the filtered
blocks to the loop-filter stage. It is implemented in ASAP7 at 1.06 GHz as the
top level `weta_dbf` with the engine partition inside it.

![Engine routed](runs/engine_route_3.png)

The design is not signed off. The engine is routed to GDS with no routing
violation left, after an ECO stage of two rounds that gates its scan chains'
ends, repairs slew and setup, splits its one long net and routes it again;
its whole sign-off run passes 26 groups, drc, lvs, routing, equivalence, the
netlist simulations, power and IR among them, with one miss left: setup
-3.7 ps at SS on 4 endpoints, from the `win_out_ready` port to the luma
SRAMs (`runs/engine_eco_3.rst`, the open item in `signoff/pending`; that run
read FAIL on the slew row of the pending file, which no pin broke any more,
and the row is now removed). The top's engine ports are registered in
the RTL and buffered at the engines' pins: after its clock tree setup reads
-121.2 ps (from -332.9 ps, `runs/top_cts_6.rst`), but its global route has
not converged: with the engine's pins in a new order and spread along its
edge, 99 congestion markers are left after 15 extra rounds, all but two
over the south engines (`runs/top_route_10.rst`, 1,374 before the pin
changes), so it
was not detailed-routed; no top GDS or top sign-off run exists.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Window rate, dense workload | at most 600 cycles | 593 cycles | `+test=workload` |
| Filtering phase, interior window | at most 1344 cycles | 1372 cycles, open | `+test=workload` |
| Engine cells (plan 26,000) | at most 52,000 planned, 78,000 at synthesis | 65,489 synthesized (sign-off `size` passes); 70,603 routed, with scan, repair and taps | `signoff run --only size`, layout check in `runs/engine_route_3.rst` |
| Top cells (own, plan 16,000) | at most 32,000 planned, 48,000 at synthesis | 43,896 synthesized without buffers and ties, 48,011 in all (sign-off `size` passes), with the port registers; 55,192 after the tree, 3,310 of them hold buffers | `signoff run --only size` on commit 247ea8c, `runs/top_cts_6.rst` |
| `clk` setup at SS with 5% OCV, engine | 943 ps, WNS at least 0 | -3.7 ps on 4 of 19,929 endpoints (0.0105 ns in all) after the ECO stage's second round, routed and extracted, open (-7.3 ps after the first, -29.1 ps before the stage); TT +83.1 ps, FF +129.2 ps | sign-off run of `runs/engine_eco_3.rst` |
| `clk` setup at SS with 5% OCV, top | 943 ps, WNS at least 0 | -121.2 ps (TNS -20.7 ns, 966 endpoints) after the clock tree, placement parasitics, open; -228.2 ps with the engines' reset stage on a new placement; -332.9 ps before the port registers and the channel rows | `runs/top_cts_6.rst`, `runs/top_cts_7.rst`, `runs/top_route_6.rst` |
| Hold at FF | slack at least 0 | engine +4.5 ps at FF, +12.9 ps at TT, +26.1 ps at SS, routed and extracted; top +10.0 ps after the clock tree (placement parasitics, 3,310 hold buffers), not routed | sign-off run of `runs/engine_eco_3.rst`, `runs/top_cts_6.rst` |
| Flat timing over both levels, `func` | slack at least 0 | setup -632.5 ps (SS), hold -92.5 ps (FF), placement parasitics | `runs/flat_1.rst` |
| Insertion delay, skew | at most 595 ps, 100 ps | engine alone, routed: 236.9 to 305.7 ps with 68.8 ps of skew at SS (196.5 ps and 48.1 ps at FF); top after its tree (placement parasitics): mean 452 to 490 ps by region, latest 548 ps, engine clock pins 238 to 261 ps; over both levels not measured on routed data, open | `scripts/clock_report.sh --design dbf_engine` in `runs/engine_route_3.rst`, `runs/top_cts_6.rst` |
| SLVT share | at most 28% of cells | engine 8.2% routed; top 8.5% after its first tree | `runs/engine_route_3.rst`, `runs/top_cts_1.rst` |
| Engine outline and utilization | 2:1 at 54% after placement | 102.8 x 205.2 um (1.996:1), 57.5% routed | `runs/engine_route_3.rst` |
| Top outline and channels | 3:2, channels at most 12 um | 315.4 x 474.1 um, channels 11.99 um | `runs/top_cts_1.rst` |
| Global route overflow | none | engine 0; top: 482 markers after 10 extra rounds with the engine's pins reordered and spread (141 after 15 and 99 at the end of the stage, GRT-0116; run top_route_10), 1,082 after 15 with them reordered alone (run top_route_9), 1,358 after 15 before (run top_route_8); 0 after 14 extra rounds without the channel rows (run top_route_6) | `runs/engine_route_5.rst`, `runs/top_route_8.rst`, `runs/top_route_9.rst`, `runs/top_route_10.rst`, `runs/top_route_6.rst` |
| Routing and DRC | clean | engine: no detailed-routing violation after the ECO stage's second route, sign-off `drc`, `lvs` and `routing` pass; top: not routed on the new floorplan (1,726 violations after 7 iterations on the old one, stopped), open | sign-off run of `runs/engine_eco_3.rst`, `runs/top_route_5.rst` |
| Static IR drop at 1.25 times the workload | engine 1.0%, top 2.0% per rail | engine: sign-off `ir` reads 0.506% at 1.0 times after the ECO stage's second round (limit 0.8%), the project's check 0.896% (VDD) and 0.888% (VSS) at 1.25 times before it; top 3.23% and 3.75% at global route on the old floorplan, from three SRAM clock buffers in the north-west corner (elsewhere 1.86% or less), open | sign-off run of `runs/engine_eco_3.rst`, `runs/engine_route_3.rst`, `runs/top_route_4.rst` |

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
beside the engine's sign-off run (`runs/ci_9.rst`) and 29.9 minutes beside the engine's route and the top's global route (`runs/ci_10.rst`). Its placement of the engine is neither timing- nor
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

- Engine sign-off after the ECO stage's second round (run engine_eco_3,
  whole `signoff run` recorded in `runs/signoff.csv`): 26 groups pass, among
  them `drc`, `lvs`, `routing`, `structure`, `equiv`, `rtl`, `crossings`,
  `bench`, `gatesim`, `power`, `ir`, `coverage`, `mutants`, `clocks`, `sdc`,
  `corners` and `electrical`'s every limit. Left: setup -3.7 ps at SS on 4
  endpoints (-7.3 ps on 7 after the first round), the port path from
  `win_out_ready` to the luma SRAMs' `ce_in`, whose cells are all SLVT; the
  SRAMs' clock arrives 82 ps before the mean register arrival from which the
  port's budget counts. The run's verdict read FAIL on the pending row of the
  slew misses, since none is left; with the row removed, `electrical` passes
  13 of 13 and `slack` stays open in a run of those groups alone.
- Engine ECO stage (`flow/lib/eco.tcl`, between route and final): one
  round of setup repair by threshold swaps alone, which leaves every cell's
  footprint, pins and wires, so that no net is routed again
  (`ECO_REROUTE=none`; the script stops on any other change). The scan
  chains' end gate now goes in at the stitching (`flow/lib/scan_stitch.tcl`,
  `flow/lib/scan_gate.tcl`) and the flow's slew repair keeps a 30% margin
  (`flow/dbf_engine/config.mk`), which the earlier ECO rounds gave at the
  cost of routing every signal net again (2 h 30 min and 2 h 53 min,
  `runs/engine_eco_2.rst`, `runs/engine_eco_3.rst`). First run of the new
  stage, on the engine with its pins in the new order: 213 swaps took its
  setup from -30.9 to -0.03 ps by the round's own reading in 8 minutes, but
  sign-off's `routing` finds 607 signal nets open, each of the five it names
  at a swapped cell, and reads setup -27.1 ps at SS (`electrical` passes,
  hold +7.1 ps at FF; partial run of `slack`, `electrical` and `routing`,
  `runs/engine_route_5.rst`). The swapped cells' nets must be routed again
  (`ECO_REROUTE=changed`, not yet run); the `Makefile` still sets `none`. The engine figures
  of record in the table above stay those of run engine_eco_3 until a whole
  sign-off run of the new flow exists.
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
- Top global route. With the core M6 straps cut at the engines
  (`flow/weta_dbf/pdn_post.tcl`): 1,374 markers after 15 extra rounds, all
  between the south band and the channel between the engine rows
  (`runs/top_route_8.rst`). The engine's pins now stand in a new order, the
  window buses at the north end of its edge and the broadcast line-buffer
  and edge buses at the south end, which faces the crossing of the channels
  in every orientation (`runs/top_route_9.rst`: 1,082 markers after 15
  rounds), and at least five M4 tracks apart, so that each bus spreads over
  its share of the edge (`runs/top_route_10.rst`: 1,074 and 482 markers
  after 5 and 10 rounds, against 3,649 and 1,818 in top_route_8; 141
  after 15 and 99 at the end of the stage, still falling). Not detailed-routed; no top GDS or top sign-off run exists.
- Top setup after the tree reads worse on each of these placements (-257.2,
  -464.7, -670.3 ps by the flow's estimate in runs top_route_8, 9 and 10),
  always on the dispatch's output select from its window-output heads to the
  `block_data` registers (about 1.3 to 1.4 ns of data delay over placement
  wires, and in top_route_10 a capture clock 227 ps earlier than the
  launch): the next RTL and tree items.
- Clock trees over both levels: not measured on routed data, since the top
  is not routed.
- Top grid: 3.23% (VDD) and 3.75% (VSS) at 1.25 times at global route, from
  the three SRAM clock buffers in the north-west corner, about 80 um from
  the nearest bump; elsewhere 1.86% or less (`runs/top_route_4.rst`, the
  floorplan before the rework; not run on the new one).
- The engine's `[[mutants.keep]]` entry stays with its 'tool:' reason; it
  was not tried again, since signoff is still at 1.6d, the version it failed
  with.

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
