# mvref

mvref is the reference motion-vector candidate evaluator of an AV1 encoder, hardened as one flat ASAP7 macro for 1.06 GHz (0.943 ns at SS). For each block descriptor it reads the block's spatial and temporal neighbors once, builds the candidate stacks of the seven single references (LAST to ALTREF) in parallel, sorts them, and costs every candidate in four lanes. It returns seven lists per descriptor, each eight MVs with their costs, one list every two cycles. The encoder places four copies, one per tile column.

![Run r08 after global routing: SRAM band at the top, logic below](doc/layout_small.png)

The picture is run r08 after global routing: the four SRAMs in the band below the north edge, the logic in a tall outline of 138.7 x 548.1 um.

The specification is `doc/plan.rst` (function, architecture, memories, clocks, budgets, floorplan, clock tree) with `doc/interface.rst` (ports, beats, registers, commit, resets, ordering). `doc/design_review.rst` keeps the review table and `doc/testplan.rst` the bench runs.

## Status

The design is **not signed off**, and no whole `signoff run` has been made yet. Run r08 (RTL of commit 4a6ed57, flow of commit e16c00c) took the design from an empty build folder through global routing with no overflow, and detailed routing through its first iteration (1 h 46 min, 92,693 violations, 46 GB peak with swap). It was stopped in the second iteration when the session's time ran out, so there is still no routed database, GDS or sign-off of the layout (`runs/r08_first_pass.rst`). Figures below name their run; `runs/runs.rst` gives each run's commit.

RTL freeze is declared at commit 4a6ed57 (`doc/plan.rst`, section RTL freeze). A later RTL change needs a reason from a report, a review row or a failing test. The first such change is in: two size cuts (the sorted buffer's banks and the context's active window hand on their flops' inverted outputs) for the size item, 7,329 fewer cells (222,656 in the synthesis of run r09). No flow run has used that RTL yet; the layout figures below are all from 4a6ed57.

Closed:
- Specification, interface note, review table (R1 to R13, I5.1 to I5.6, M1 to M4) and test plan.
- Reference model and the nine generated bench runs, with directed cases D1 to D14; full-size RTL of every unit (LANES = 4).
- `make test` (`signoff run --only lock,design,bench,coverage,mutants`) passes on the current RTL (commit e58c9be): the bench in all nine runs, coverage 99.8% of lines and 99.2% of branches, mutants 28 of 30 with two more proved equivalent (the survivors are reasoned unreachable in `doc/testplan.rst`), control mutants 20 of 20.
- Throughput and latency goals in the bench, pin sides and matched order, macro placement and orientation, aspect ratio, utilization (51% after global routing in r08).
- Scan: eight clk chains of 3,732 or 3,733 flops and one pclk chain of 736, stitched by location after global placement and reordered by clock net after the gate clones are made (r08: 1,806 steps between clock nets instead of 16,202, and 930 hold endpoints after the tree instead of 4,129 in r06). The chain checks of `scripts/check_floorplan.py` pass; the flush simulation (`make scan-flush`) passed on a stitched placement netlist of earlier RTL.
- Clock skew: 78.4 ps at SS on the tree of r08 (own report), within 80 ps.
- Crossings: `signoff run --only crossings` passes on the placed netlist of r03, with every crossing listed in `signoff/mvref.toml`.
- The four-state reset simulation (`make reset-x`, Icarus) passes for both resets together and each alone, on the RTL of r08 and on the current RTL.
- `signoff run --early` passes on the placed database of r06 (constraints, exceptions, taps).
- Global routing ends with no overflow (r08: M3 at 60%, M5 at 45%).
- The own checks for the abutment (`make abutment`) and the Liberty models (`make views-check`) exist and were seen to fail on bad inputs, on the ORFS example design gcd (`doc/testplan.rst`).

Open (each stands in `signoff/pending` with its figure):
- Size: 229,985 synthesized cells (r07, r08) against the 150,000 that the size check allows, 222,656 with the first cuts (r09). The temporal projection (61,000), the seven stacks (47,000) and the context (44,000) are most of it, and 20,929 inverters (9.1%) sit on flop outputs because the kit's flops have only an inverted output. The size is also what makes detailed routing take hours and more memory than the machine has.
- Timing: setup WNS at SS is -0.557 ns placed and -0.609 ns after the tree and global routing (r08), against the -0.047 ns of the trial target. The worst paths are the lanes' inputs from the sort, then the scan, the stacks from the scan phase and the reset-gated handshakes at the pins (`runs/r07_placement.rst`).
- Clock insertion delay: 434 ps at SS on the tree of r08 against 350 ps. The record breaks the path down; a smaller root buffer (12 ps) is set for the next run.
- Routing, antenna repair (the platform has no diode cell), GDS, extraction, the whole sign-off in both modes, the Liberty views, the abutment check and the scan flush on a routed netlist: not reached. On gcd, the models that `write_timing_model` writes drop the SDC's derates and give the early clock-to-output the late value, so `make views-check` is expected to fail on mvref until the views are written differently.
- CI runs the bench and the flow through global placement side by side; the flow alone takes about an hour with a 230,000-cell synthesis, against the 20-minute aim.

Tried and not taken: an extra pipeline stage in the costing path (latency 23) gave the sort's outputs to the lanes a wide margin, but by our own reasoning an output stall in the cycle before a descriptor's handshake could then drop lists and push that descriptor's latency past 24 cycles. It was not merged: the admission rule must prevent that drop first (review row M3).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 0.943 ns at SS, hold at SS and FF | setup WNS -0.557 ns placed (ideal clocks), -0.609 ns after global routing; hold +0.005 ns at FF after global routing (estimates from global-route parasitics) | r07, r08 |
| throughput | at most 2.0 cycles per list | 2.000 (workload); 3.794 with single 64x64 superblocks (reported only) | bench, e58c9be |
| latency | at most 24 cycles | 22 in the workload, 23 at worst over all runs | bench, e58c9be |
| cells | about 50,000 (size check: 150,000) | 229,985 synthesized at the freeze; 222,656 with the first cuts after it | r07, r08; r09 |
| utilization | 52% | 51% after global routing | r08 |
| outline | about 4 times taller than wide | 138.7 x 548.1 um (3.95) | r07, r08 |
| pins | links north and south in matched order, APB and scan west | met (floorplan check) | r06 |
| budgets | 330 ps north and south, APB 4 ns | SDC holds them (early sign-off passes); placed slack -193 ps at the reset-gated handshakes | r06 |
| skew, insertion delay | 80 ps, 350 ps | 78.4 ps, 434.2 ps (own script, after the tree) | r08 |
| layers | M1 to M7 signal | set in the flow; routing uses M2 to M7 | r08 |
| IR drop | 2% per rail | not run | |
| SLVT share | at most 32% of cells | 30.4% of the synthesized cells at the freeze, 31.6% with the cuts (own script); not measured after repair | r07, r09 synthesis |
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
