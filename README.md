# Weta-DBF

Weta-DBF is the VVC deblocking filter of a video decode core. It takes
reconstructed 10-bit 4:2:0 samples and coding metadata as valid/ready
streams, derives transform, intra sub-partition and subblock edges with their
boundary strengths, filters 64x64 windows on four identical engines
(`dbf_engine`, hardened once and placed four times), and streams the filtered
blocks to the loop-filter stage. It is implemented in ASAP7 at 1.06 GHz as the
top level `weta_dbf` with the engine partition inside it.

![Engine after the clock tree](runs/engine_cts_3.png)

The design is not signed off, and neither level is routed yet. The engine's
detailed routing of the first full pass stalls in one hot spot of input hold
cells at its pin edge (`runs/engine_route_2.rst`), whose cause the engine's
new clock tree removes (`runs/engine_cts_4.rst`, run at the tree stage). The
top's floorplan now keeps the engines' channels clear and lets the top route
across the engines on M6, which took its global-route congestion from over
20,000 markers to 1,915 after five extra iterations (`runs/top_route_3.rst`).
The closure work is listed under Status.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Window rate, dense workload | at most 600 cycles | 592 cycles | `+test=workload` |
| Filtering phase, interior window | at most 1344 cycles | 1370 cycles, open | `+test=workload` |
| Engine cells (plan 26,000) | at most 52,000 planned, 78,000 at synthesis | 65,489 synthesized (sign-off `size` passes); 73,204 after the tree with scan, repair and taps | `signoff run --only size`, `runs/engine_cts_3.rst` |
| Top cells (own, plan 16,000) | at most 32,000 planned, 48,000 at synthesis | 42,233 synthesized (sign-off `size` passes); 61,933 after the tree, 5,541 of them hold buffers | `signoff run --only size`, `runs/top_cts_1.rst` |
| `clk` setup at SS with 5% OCV, engine | 943 ps, WNS at least 0 | +0.1 ps after the tree, placement parasitics | `runs/engine_cts_3.rst` |
| `clk` setup at SS with 5% OCV, top | 943 ps, WNS at least 0 | -809 ps after the tree, placement parasitics (-394 ps with the dispatch in the channel) | `runs/top_route_3.rst`, `runs/top_cts_1.rst` |
| Hold at FF | slack at least 0 | engine -79 ps (SRAM inputs), top -5.1 ps, after the tree; engine +9.5 ps with the new tree | `runs/engine_cts_3.rst`, `runs/top_route_3.rst`, `runs/engine_cts_4.rst` |
| Flat timing over both levels, `func` | slack at least 0 | setup -632.5 ps (SS), hold -92.5 ps (FF), placement parasitics | `runs/flat_1.rst` |
| Insertion delay, skew | at most 595 ps, 100 ps | 806 to 1,156 ps, skew 349 ps at SS over both levels after their trees (placement parasitics), open; the engine's own tree is now 282.7 to 317.6 ps with 35 ps of skew at the tree stage | `runs/clock_1.rst`, `runs/engine_cts_4.rst` |
| SLVT share | at most 28% of cells | engine 7.9%, top 8.5% | `runs/engine_cts_3.rst`, `runs/top_cts_1.rst` |
| Engine outline and utilization | 2:1 at 54% after placement | 102.8 x 205.2 um, 58.7% after the tree | `runs/engine_cts_3.rst` |
| Top outline and channels | 3:2, channels at most 12 um | 315.4 x 474.1 um, channels 11.99 um | `runs/top_cts_1.rst` |
| Global route overflow | none | engine 0; top 1,915 markers after five extra iterations with the channels kept clear (was over 20,000) | `runs/engine_cts_3.rst`, `runs/top_route_3.rst` |
| Static IR drop at 1.25 times the workload | engine 1.0%, top 2.0% per rail | engine 0.63% after the tree; top VDD 1.69%, VSS 2.22% (one corner of the top row) after the tree, open | `runs/ir_1.rst`, `runs/ir_2.rst` |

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
line `ci: N passed, N failed`. A clean-clone run took 23 minutes
(`runs/ci_4.rst`). Its placement of the engine is neither timing- nor
routability-driven; timing is judged on the full runs.

`make signoff` builds both levels from the sources to GDS, runs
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
(`runs/ci_4.rst`: 19 passed, 0 failed in 23 minutes).

Open, each with its figure in `signoff/pending`: the filtering-phase goal
(1370 cycles against 1344) and the chroma write-back at issue plus 10 cycles
against 9.

Open from the first full pass, with the run that shows each:

- Engine routing: detailed routing fell to 231 violations by its seventeenth
  iteration, jumped to 1,615 and fell again to 114 after the twenty-fifth,
  when the session ended, all of them in a 12 x 30 um strip beside the
  `lb_in` pins that holds 792 hold buffers, because the old tree clocked the
  line-buffer input registers about 100 ps after the mean arrival that the
  port budgets count from (`runs/engine_route_2.rst`). No routed database,
  GDS or whole sign-off run exists for either level yet.
- Engine clock tree: the new tree (pass gate at the root, `ICGx5` gates,
  `BUFx16f` buffers, SRAM clock pins on branches of their own) gives 282.7 to
  317.6 ps at SS against the plan's 300 ps, hold met at both corners, and
  setup -39.1 ps on the `win_out_ready` budget into the SRAMs' `ce_in`
  (`runs/engine_cts_4.rst`). It has not been routed yet, and the top has not
  run with its SRAM clock branches.
- Top routing: global route still overflowed when the session ended (30
  markers after 20 extra iterations), on the `win_out_data` nets crossing
  the north-west engine to the west column (`runs/top_route_3.rst`).
  Setup after the top's tree is -809 ps, led by the dispatch's paths into `u_engine1/win_in_data`, which now run from the
  west column over the engines.
- Clock trees over both levels: 806 to 1,156 ps of insertion and 349 ps of
  skew at SS against 595 ps and 100 ps (`runs/clock_1.rst`); the top's tree
  is still the tree builder's, balanced against the engine view's 583 ps.
- Top grid: VSS 2.22% at 1.25 times against 2.0%, from three SRAM clock
  buffers in the top row at the north-west corner; elsewhere 1.2% or less
  (`runs/ir_2.rst`).
- CI takes 23 minutes against an aim of 20 (`runs/ci_4.rst`).
- The engine's `[[mutants.keep]]` entry stays with its 'tool:' reason; it was
  not tried again in this pass, since signoff is still at 1.6d, the version
  it failed with.

RTL freeze is declared at this commit: a later RTL change needs a reason from
a report, a review finding or a failing test. The reports of this pass give
two such reasons, both listed in the run records: the pass clock gate's
enable is clocked near the root of the engine's tree (`runs/engine_cts_1.rst`),
and the engine's two levels of clock gating set its insertion delay.
