# mvref

mvref is the reference motion-vector candidate evaluator of an AV1 encoder, hardened as one flat ASAP7 macro for 1.06 GHz (0.943 ns at SS). For each block descriptor it reads the block's spatial and temporal neighbors once, builds the candidate stacks of the seven single references (LAST to ALTREF) in parallel, sorts them, and costs every candidate in four lanes. It returns seven lists per descriptor, each eight MVs with their costs, one list every two cycles. The encoder places four copies, one per tile column.

![Placement r07: SRAM band at the top, logic below](doc/layout_small.png)

The picture is the placement of run r07: the four SRAMs in the band below the north edge, the logic in a tall outline of 138.7 x 548.1 um.

The specification is `doc/plan.rst` (function, architecture, memories, clocks, budgets, floorplan, clock tree) with `doc/interface.rst` (ports, beats, registers, commit, resets, ordering). `doc/design_review.rst` keeps the review table and `doc/testplan.rst` the bench runs.

## Status

The design is **not signed off**. No routed database exists yet, so no whole `signoff run` has been made: detailed routing of the 285,000 placed cells ran out of the machine's 47 GB at 10 threads (run r05). Figures below name their run; `runs/runs.rst` gives each run's commit. The bench, coverage and mutant figures come from the RTL of commit 4a6ed57 with the cases of commit 407d7b5 (the RTL has not changed since), the layout figures from the runs named.

RTL freeze is **not** declared: placed timing is still far from the clock, and the next RTL changes are listed under Open.

Closed:
- Specification, interface note, review table (R1 to R13, I5.1 to I5.6) and test plan.
- Reference model and the nine generated bench runs, with directed cases D1 to D10; full-size RTL of every unit (LANES = 4).
- `make test` (`signoff run --only lock,design,bench,coverage,mutants`) passes: the bench in all nine runs, coverage 98.4% of lines and 94.9% of branches, mutants 28 of 30 with two more proved equivalent (the survivors are reasoned unreachable in `doc/testplan.rst`), control mutants 20 of 20.
- Throughput and latency goals in the bench, pin sides and matched order, macro placement and orientation, aspect ratio, utilization (52% placed in r06).
- Scan: eight clk chains of 3,551 or 3,552 flops and one pclk chain of 736, stitched by location after global placement (r06); the chain checks of `scripts/check_floorplan.py` pass, and the flush simulation (`make scan-flush`) passed on a stitched placement netlist of the earlier RTL.
- Crossings: `signoff run --only crossings` passes on the placed netlist of r03, with every crossing listed in `signoff/mvref.toml`.
- The four-state reset simulation (`make reset-x`, Icarus) passes for both resets together and each alone; it was seen to fail on a copy of `link_out` without its valid's reset.
- `signoff run --early` passes on the placed database of r06 (constraints, exceptions, taps).
- Global routing of the r03 tree ends with no overflow once the scan enable is buffered (r05).

Open (each stands in `signoff/pending` with its figure):
- Size: 229,985 synthesized cells (r07 synthesis) against the 150,000 that the size check allows. The temporal projection (61,000), the seven stacks (47,000) and the context (44,000) are most of it. The size is also what keeps detailed routing out of reach.
- Timing: placed WNS at SS is -0.526 ns after 500 repair moves (r06), and -0.557 ns with the reworked projection (r07), against the -0.047 ns of the trial target. Worst units before repair in r07: the lanes' inputs from the sort (-664 ps), the scan (-312 ps), the stacks from the scan phase (-270 ps), the reset-gated handshakes at the pins (-173 ps) and the sort (-148 ps). The projection is closed (-9 ps, from -343 ps in r06).
- Clock tree: our own report gives 401 ps of insertion delay and 83 ps of skew at SS on the r03 placement (r04), against 350 ps and 80 ps.
- Routing, GDS, extraction, the whole sign-off in both modes, the Liberty views and the abutment check: not reached. The stages after global routing (detailed route, ECO, finish, GDS), `make views` and `make signoff` are written but have not yet run to their end. `make abutment` has run only on GDS files of the ORFS example design gcd (`doc/testplan.rst`).
- CI runs the flow through global placement, which takes about an hour with a 230,000-cell synthesis, against the 20-minute aim.

Tried and not taken: an extra pipeline stage in the costing path (latency 23) gave the sort's outputs to the lanes a wide margin, but by our own reasoning an output stall in the cycle before a descriptor's handshake could then drop lists and push that descriptor's latency past 24 cycles. It was not merged: the admission rule must prevent that drop first (review row M3).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 0.943 ns at SS, hold at SS and FF | setup WNS -0.526 ns placed, ideal clocks (-0.557 ns in r07); hold +0.004 ns at FF after the tree (placement estimate) | r06, r07; r04 |
| throughput | at most 2.0 cycles per list | 2.000 (workload); 3.794 with single 64x64 superblocks (reported only) | bench, 407d7b5 |
| latency | at most 24 cycles | 22 in the workload, 23 at worst over all runs | bench, 407d7b5 |
| cells | about 50,000 (size check: 150,000) | 229,985 synthesized | r07 synthesis |
| utilization | 52% | 52% placed (50% in r07) | r06, r07 |
| outline | about 4 times taller than wide | 138.7 x 548.1 um (3.95) | r07 |
| pins | links north and south in matched order, APB and scan west | met (floorplan check) | r06 |
| budgets | 330 ps north and south, APB 4 ns | SDC holds them (early sign-off passes); placed slack -193 ps at the reset-gated handshakes | r06 |
| skew, insertion delay | 80 ps, 350 ps | 83 ps, 401 ps (own script) | r04 |
| layers | M1 to M7 signal | set in the flow; global route uses M2 to M7 | r05 |
| IR drop | 2% per rail | not run | |
| SLVT share | at most 32% of cells | 30.4% of the synthesized cells (own script); not measured after repair | r07 synthesis |
| Liberty models | within 10 ps of the routed macro | not built (`make views` and `make views-check` exist) | |
| abutment | a copy and its mirror image abutted on their east edges pass DRC with no short across the seam | not run, no GDS (`make abutment` exists) | |

## Required tools

- `signoff` (the project's sign-off command, installed on the machine), which judges the bench, coverage, mutants, constraints and, once a routed database exists, the layout. Only `SIGNOFF PASS` is signed off.
- Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), KLayout for the GDS, Python 3 with pytest, and a Python with the `klayout` module (`PYTHON_EXE`) for `make abutment`.

## Use

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/mvref.toml --only lock,design,bench,coverage,mutants` |
| `make model`, `make cases` | the reference model's own tests; regenerates `tests/cases/` from `model/gen_cases.py` |
| `make synth` ... `make gds` | the flow stages (synth, floorplan, pins, pdn, scan, gpl, place, cts, shift-hold, grt, route, eco, finish, gds), each saving its database in `build/mvref/` |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SPEF, SDC and GDS |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run --record` and the own checks |
| `make own-checks` | clock insertion and skew, SLVT share, four-state reset simulation, scan flush, Liberty models against the routed macro (`make views-check`, which builds the views first), two-instance abutment (`make abutment`) |
| `make ci-flow`, `make early` | the flow through global placement with the floorplan and chain checks, and `signoff run --early` on it |
| `make run-STAGE` | one stage's script on the databases as they stand |
| `bash .ci/run` | everything CI runs |

`build/` may be a link to a cache folder. Stages rebuild when the content of their inputs or settings changes.
