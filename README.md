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
violation left, and its whole sign-off run passes drc, lvs, routing,
equivalence, crossings, the bench, coverage and mutants; it misses setup by
29.1 ps on 18 endpoints, 80 pins over the slew limit, a port buffer on one
scan output, and the netlist simulations, because the layout's scan chains
leave `scan_out` high in functional operation where the specification says
it is low (`runs/engine_route_3.rst`, its misses in `signoff/pending`). The
ECO stage has since gated the chains' ends and routed the engine again with
no violation, reading setup -7.33 ps and 27 slew pins
(`runs/engine_eco_2.rst`). The top's floorplan and clock tree were reworked:
at its clock-tree stage setup reads -398 ps (from -786 ps) and its flops see
396 to 526 ps of insertion (from 690 to 914 ps), but its global route no
longer converges, since the engines' buses now cross the south-west engine on
M6 alone (`runs/top_cts_2.rst`). No top GDS or top sign-off run exists.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Window rate, dense workload | at most 600 cycles | 592 cycles | `+test=workload` |
| Filtering phase, interior window | at most 1344 cycles | 1370 cycles, open | `+test=workload` |
| Engine cells (plan 26,000) | at most 52,000 planned, 78,000 at synthesis | 65,489 synthesized (sign-off `size` passes); 70,603 routed, with scan, repair and taps | `signoff run --only size`, layout check in `runs/engine_route_3.rst` |
| Top cells (own, plan 16,000) | at most 32,000 planned, 48,000 at synthesis | 42,233 synthesized (sign-off `size` passes); 61,933 after the tree, 5,541 of them hold buffers | `signoff run --only size`, `runs/top_cts_1.rst` |
| `clk` setup at SS with 5% OCV, engine | 943 ps, WNS at least 0 | -29.1 ps on 18 of 19,929 endpoints (0.138 ns in all), routed and extracted, open; TT +85.0 ps, FF +131.3 ps | sign-off run of `runs/engine_route_3.rst` |
| `clk` setup at SS with 5% OCV, top | 943 ps, WNS at least 0 | -398.0 ps (TNS -247.4 ns, 2,641 endpoints) after the clock tree, placement parasitics, open; -785.9 ps at global route before the rework | `runs/top_cts_2.rst`, `runs/top_route_4.rst` |
| Hold at FF | slack at least 0 | engine +5.1 ps at FF, +13.8 ps at TT, +25.9 ps at SS, routed and extracted; top +10.0 ps after the clock tree (placement parasitics, 3,038 hold buffers), not routed | sign-off run of `runs/engine_route_3.rst`, `runs/top_cts_2.rst` |
| Flat timing over both levels, `func` | slack at least 0 | setup -632.5 ps (SS), hold -92.5 ps (FF), placement parasitics | `runs/flat_1.rst` |
| Insertion delay, skew | at most 595 ps, 100 ps | engine alone, routed: 236.9 to 305.7 ps with 68.8 ps of skew at SS (196.5 ps and 48.1 ps at FF); top's flops 396 to 526 ps and the engine gates 120 ps after the reworked tree (placement parasitics); over both levels not measured on routed data, open | `scripts/clock_report.sh --design dbf_engine` in `runs/engine_route_3.rst`, `runs/top_cts_2.rst` |
| SLVT share | at most 28% of cells | engine 8.2% routed; top 8.5% after its first tree | `runs/engine_route_3.rst`, `runs/top_cts_1.rst` |
| Engine outline and utilization | 2:1 at 54% after placement | 102.8 x 205.2 um (1.996:1), 57.5% routed | `runs/engine_route_3.rst` |
| Top outline and channels | 3:2, channels at most 12 um | 315.4 x 474.1 um, channels 11.99 um | `runs/top_cts_1.rst` |
| Global route overflow | none | engine 0; top 0 after 14 extra rounds on the old floorplan, 2,050 congestion markers after 5 extra rounds on the new one (stopped), open | `runs/engine_route_3.rst`, `runs/top_route_4.rst`, `runs/top_cts_2.rst` |
| Routing and DRC | clean | engine: no detailed-routing violation, sign-off `drc`, `lvs` and `routing` pass; top: 1,726 violations after 7 detailed-routing iterations, stopped, open | sign-off run of `runs/engine_route_3.rst`, `runs/top_route_5.rst` |
| Static IR drop at 1.25 times the workload | engine 1.0%, top 2.0% per rail | engine routed and extracted 0.896% (VDD), 0.888% (VSS); top 3.23% and 3.75% at global route, from three SRAM clock buffers in the north-west corner (elsewhere 1.86% or less), open | `runs/engine_route_3.rst`, `runs/top_route_4.rst` |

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
(`runs/ci_5.rst`) and 27.9 minutes at the lowest priority beside the top's
detailed route (`runs/ci_6.rst`). Its placement of the engine is neither timing- nor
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
(`runs/ci_6.rst`: 19 passed, 0 failed).

Open, each with its figure in `signoff/pending`: the filtering-phase goal
(1370 cycles against 1344) and the chroma write-back at issue plus 10 cycles
against 9.

Open from the first full pass, with the run that shows each:

- Engine sign-off (run engine_route_3, whole `signoff run` recorded in
  `runs/signoff.csv`): the engine is routed to GDS with no routing or
  antenna violation, and `drc`, `lvs`, `routing`, `equiv`, `crossings`,
  `bench`, `coverage` and `mutants` pass. Misses, each in
  `signoff/pending`: setup -29.1 ps at SS on 18 endpoints into the luma
  SRAMs' `wd_in`; 80 pins over the 0.32 ns slew limit; no buffer at
  `scan_out[0]`; and `gatesim`, `power` and `ir`, whose runs on the routed
  netlist stop at the bench's check that `scan_out` is low in functional
  operation (`doc/interface.rst`, Scan): the layout's chains end on a flop
  with no gate by `scan_en`. The project's four-state reset check fails on
  the routed netlist for the same reason (449 X samples on `scan_out`).
  The flow's own timing of the routed database (OpenRCX extraction, the
  flow's SDC with `scan_en` free) reads +67.5 ps of setup and -20.7 ps of
  hold on a scan input, where sign-off reads -29.1 ps and +5.1 ps, so the
  flow's repair does not see sign-off's misses. The cause is how the
  extraction reaches the timer: the same OpenRCX extraction written to SPEF
  and read back gives sign-off's -29.07 ps and +25.93 ps at SS exactly,
  where used in memory it read +78.56 ps and -19.93 ps
  (`runs/engine_route_3.rst`).
- Engine ECO stage (`flow/lib/eco.tcl`, between route and final): it gates
  each chain's end by `scan_en` with a port buffer, repairs slew, and reads
  timing through SPEF, with the extraction in a process of its own; its
  first lines equal sign-off's (setup -29.07 ps, hold +5.07 ps, 84 slew
  pins). Eight attempts are recorded in `runs/engine_eco_1.rst`; none has
  reached the engine's GDS yet. The last one stopped on a pin without an
  access point (DRT-1231), and its second route around it, with the wires
  of 6,314 nets removed, had 15,637 violations after its first iteration
  when the session ended. Setup repair stays off in the engine, since on placement estimates
  it made the worst slack worse. The engine's recorded figures come from
  the flow before this stage (route straight to final, commit 98143c5).
- Engine clock tree, routed: 236.9 to 305.7 ps of insertion with 68.8 ps of
  skew at SS, 196.5 ps and 48.1 ps at FF (`scripts/clock_report.sh --design
  dbf_engine`).
- Top: global route without overflow on the engine's new views, but setup
  -785.9 ps and hold -74.6 ps at global route: the dispatch, the line-buffer
  SRAMs and the engines' window pins lie 300 to 400 um apart in the
  floorplan, the top's flops are clocked at up to 720 ps, and the SRAM
  clock branches at the top did not settle (`runs/top_route_4.rst`). Its
  detailed route on that global route (ten threads, 29.5 GB) fell from
  29,558 violations after the first iteration to 1,726 after the seventh,
  by about a tenth an iteration on one or two cores, and was stopped after
  3 h 22 min: 96% of the violations lie in one 40 x 20 um area at the south
  mouth of the 12 um channel between the engine columns, where the dispatch
  logic sits and all four engines' window buses leave the channel
  (`runs/top_route_5.rst`, with the map). The floorplan redesign takes the
  dispatch out of the mouth and the buses onto the upper layers. No top GDS
  or top sign-off run exists.
- Clock trees over both levels: not measured on routed data, since the top
  is not routed (806 to 1,156 ps and 349 ps of skew with the old trees,
  `runs/clock_1.rst`).
- Top grid: 3.23% (VDD) and 3.75% (VSS) at 1.25 times at global route, from
  the three SRAM clock buffers in the north-west corner, about 80 um from
  the nearest bump; elsewhere 1.86% or less (`runs/top_route_4.rst`).
- The engine's `[[mutants.keep]]` entry stays with its 'tool:' reason; it
  was not tried again, since signoff is still at 1.6d, the version it failed
  with.

RTL freeze is declared at this commit: a later RTL change needs a reason from
a report, a review finding or a failing test. The reports of this pass give
two such reasons, both listed in the run records: the pass clock gate's
enable is clocked near the root of the engine's tree (`runs/engine_cts_1.rst`),
and the engine's two levels of clock gating set its insertion delay.
