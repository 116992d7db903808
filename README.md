# Weta-DBF

Weta-DBF is the VVC deblocking filter of a video decode core. It takes
reconstructed 10-bit 4:2:0 samples and coding metadata as valid/ready
streams, derives transform, intra sub-partition and subblock edges with their
boundary strengths, filters 64x64 windows on four identical engines
(`dbf_engine`, hardened once and placed four times), and streams the filtered
blocks to the loop-filter stage. It is implemented in ASAP7 at 1.06 GHz as the
top level `weta_dbf` with the engine partition inside it.

![Engine after global placement](runs/engine_place_4.png)

The design is not signed off. The RTL, the testbench and the flow through
placement exist for both levels; clock trees, routing, GDS and the whole
sign-off run are the next work.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Window rate, dense workload | at most 600 cycles | 592 cycles | `+test=workload` |
| Filtering phase, interior window | at most 1344 cycles | 1370 cycles, open | `+test=workload` |
| Engine cells (synthesis, plan 26,000) | at most 52,000 planned, 78,000 at synthesis | 64,648 placed: under the synthesis bar, 2.5 times the plan | `runs/engine_place_5.rst` |
| Top cells (own, plan 16,000) | at most 32,000 planned | 42,233 synthesized: under the synthesis bar of 48,000, 2.6 times the plan | `runs/first_synthesis.rst` |
| `clk` setup at SS with 5% OCV, engine | 943 ps, WNS at least 0 | -25.8 ps after global placement, ideal clock | `runs/engine_place_5.rst` |
| `clk` setup at SS with 5% OCV, top | 943 ps, WNS at least 0 | not measured at the present outline; -787 ps in a first placement against engine views without a clock tree | `runs/top_place_1.rst` |
| Hold at FF | slack at least 0 | not measured on a clock tree | |
| Insertion delay, skew | at most 595 ps, 100 ps | no clock tree yet | |
| SLVT share | at most 28% of cells | 8.2% (engine) | `runs/engine_place_5.rst` |
| Engine outline and utilization | 2:1 at 54% | 100.2 x 200.9 um, 53.1% | `runs/engine_place_5.rst` |
| Top outline and channels | 3:2, channels at most 12 um | 310.2 x 465.5 um, 12 um channels, not yet placed at this outline | `flow/weta_dbf/config.mk` |
| Static IR drop at 1.25 times peak | at most 3% per rail | not run | |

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

This runs the model's tests, the unit benches, the four-state reset check,
`signoff run --only lock,design,bench,mutants` at both levels, the engine
through global placement with its placement and floorplan checks, and
`signoff run --early` on both levels, and closes with a line
`ci: N passed, N failed`. It took 45 minutes on a clean clone (`runs/ci_1.rst`).

`make signoff` (the whole flow to GDS and every sign-off check) is not written
yet.

## Status

Closed: the specification and reference model, the RTL of both levels, the
testbench (all eleven runs pass, mutants and the source-only sign-off groups
pass at both levels), constraints by mode, the engine placed in its outline
with its checks, and the early sign-off of both levels.

Open, each with its figure in `signoff/pending`: the filtering-phase goal
(1370 cycles against 1344), the chroma write-back at issue plus 10 cycles
against 9, and the four-state check of the whole top, which Icarus cannot
compile. Also open: the top placed at its present outline, clock trees,
routing, GDS, the power grid's IR drop, scan insertion, and the whole sign-off
run. The RTL is not frozen.
