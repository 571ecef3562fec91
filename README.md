# mvref

mvref is the reference motion-vector candidate evaluator of an AV1 encoder, hardened as one flat ASAP7 macro for 1.06 GHz (0.943 ns at SS). For each block descriptor it reads the block's spatial and temporal neighbors once, builds the candidate stacks of the seven single references (LAST to ALTREF) in parallel, sorts them, and costs every candidate in four lanes. It returns seven lists per descriptor, each eight MVs with their costs, one list every two cycles. The encoder places four copies, one per tile column.

![Run r10 after routing and fill: SRAM band at the top, logic below](runs/r10_final.png)

The picture is run r10 after detailed routing and fill: the four SRAMs in the band below the north edge, the logic in a tall outline of 138.7 x 548.1 um, M3 the densest layer.

The specification is `doc/plan.rst` (function, architecture, memories, clocks, budgets, floorplan, clock tree) with `doc/interface.rst` (ports, beats, registers, commit, resets, ordering). `doc/design_review.rst` keeps the review table and `doc/testplan.rst` the bench runs.

## Status

The design is **not signed off**. This README describes the RTL of commit f968a09 (since then only the MV match functions that the sort and the distinct lists shared moved into the package, with the bench, coverage and mutant results unchanged) and the flow of commit ea22b27. Each figure names its run, and `runs/runs.rst` gives each run's commit.

The first full pass reached GDS. Run r10 took r08's global-routed database (RTL of the freeze, commit 4a6ed57) through one detailed routing iteration, fill and GDS, and started the whole `signoff run --record` on it in both modes (`runs/r10_first_pass_gds.rst`). Routing stopped after its first iteration on purpose, so that the layout shows every class of fault at once. The sign-off run had not ended after 3 h 40 min, when this work had to land: 20 checks reported (lock, design, bench, coverage, mutants, gate-level simulation, equivalence, RTL against the netlist, crossings, power, parasitics, corners, grid and antenna pass, the last with no antenna rules in the kit; size, structure, DRC, LVS, slack and electrical fail), while the shift mode's constraint audit was still running and placement, macros, routing, IR drop, clocks, levels, goals, faults and the record had not reported. So no whole run has ended yet, and `runs/signoff.csv` is not recorded.

After the freeze, the RTL was reworked for the placed timing report of r08 (`doc/plan.rst`, section RTL freeze, lists each change with its report): context read selects registered in `link_in`, spatial groups laid out a cycle ahead in `scan`, start and temporal groups registered in each stack, one more lane stage with stalls in place of drops behind a full output register (latency 23), shorter sort, clamp and extra-search paths, and the ready outputs gated by a copy of the reset synchronizer. Run r11 placed this RTL: **setup at SS after placement is met** (worst slack +0.8 ps with ideal clocks, no failing endpoint, against -0.557 ns and 5,692 failing endpoints in r08), and synthesis fell to 214,530 cells (`runs/r11_placement.rst`).

Closed:
- Specification, interface note, review table (R1 to R13, I5.1 to I5.6, M1 to M4) and test plan.
- Reference model and the ten generated bench runs, with directed cases D1 to D14 and the short-stall run that tells the admission rule from a plain limit; full-size RTL of every unit (LANES = 4).
- `make test` passes on the RTL and bench of commit 44e2b66: the bench in all ten runs with its admission check, coverage 99.8% of lines and 99.6% of branches, mutants 29 of 30 and control mutants 20 of 20 (the survivor is reasoned in `doc/testplan.rst`).
- Throughput 2.000 cycles per list; latency 23 cycles in every run but one, 24 in the short-stall run (limit 24).
- Placed setup at SS within the trial target (r11).
- In the sign-off run of r10 (stopped before it ended): lock, design, bench, coverage, mutants, gate-level simulation, equivalence of the final netlist with the RTL, crossings, power, parasitics, corners and grid pass, and structure passes once the unused APB bits are listed.
- Own checks on r10: utilization 51.5% and aspect 3.95 (`make floorplan-final`), SLVT 25.3% of the final netlist's cells (`make vt-share`), the scan flush of all nine chains on the final netlist (`make scan-flush`), the four-state reset simulation (`make reset-x`, also on the current RTL).
- Pin sides and matched order north and south, macro placement and orientation, global routing with no overflow.

Open (each stands in `signoff/pending` with its figure):
- Size: 197,390 logic cells in r11's synthesis (214,530 with buffers and ties) against the 150,000 that the size check allows, for a specification of about 50,000. The temporal projection (59,000 cells), the seven stacks (44,000), the sort with its buffer (37,000) and the context (30,000) are most of it. The size is also what makes detailed routing take 100 minutes an iteration and all of the machine's memory.
- Routing: 92,693 violations after the one iteration of r10, most on M2 and M3 in the crowded middle of the die; LVS finds the shorts among them. The placement density for the next run is lowered to use the whole core.
- Timing of the routed r10 database (RTL of the freeze): setup -0.600 ns at SS, hold -15 ps at FF on 83 endpoints, slew on the scan enable's nets to the gate clones (fixed in the flow since, not yet run).
- Clock insertion delay 434 ps at SS against 350 ps (r10, the tree of r08); skew 78 ps meets 80 ps.
- The whole sign-off run: the one on r10 was stopped before it ended, so the layout checks it had not reached (placement, macros, routing, IR drop, clocks, levels, goals, faults) and the record are still to come.
- The Liberty views and their check, and a clean abutment: the abutment check of r10 found no short and no new marker across the seam, but failed on the SRAM halo blockages, which reached 0.9 um past the die edges in the GDS (clipped to the core since, not yet run).
- CI runs the bench and the flow through global placement side by side; the flow alone takes about an hour, against the 20-minute aim.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 0.943 ns at SS, hold at SS and FF | placed: worst setup slack +0.8 ps (ideal clocks, r11); routed RTL of the freeze: setup -0.600 ns at SS, hold -0.015 ns at FF (sign-off, r10) | r11; r10 |
| throughput | at most 2.0 cycles per list | 2.000 (workload); 3.794 with single 64x64 superblocks (reported only) | bench, c90233a |
| latency | at most 24 cycles | 23 in the workload, 24 at worst (short-stall run) | bench, c418244 |
| cells | about 50,000 (size check: 150,000) | 197,390 logic cells, 214,530 in all (synthesis of r11); 211,660 logic cells at the freeze | r11; r10 |
| utilization | 52% | 51.5% routed (own check) | r10 |
| outline | about 4 times taller than wide | 138.7 x 548.1 um (3.95) | r10 |
| pins | links north and south in matched order, APB and scan west | met (own check on the final database) | r10 |
| budgets | 330 ps north and south, APB 4 ns | SDC holds them; routed output setup -0.145 ns at `in_desc_ready` on the RTL of the freeze, whose port paths r11's RTL shortens | r10 |
| skew, insertion delay | 80 ps, 350 ps | 78.4 ps, 434.2 ps (own script) | r10 |
| layers | M1 to M7 signal | routing uses M2 to M7 | r10 |
| IR drop | 2% per rail | computed for VDD in the sign-off run of r10, not yet judged (the run was stopped) | r10 |
| SLVT share | at most 32% of cells | 25.3% of the final netlist's cells (own script); 28.6% in r11's synthesis | r10; r11 |
| Liberty models | within 10 ps of the routed macro | not built (`make views` and `make views-check` exist) | |
| abutment | a copy and its mirror image abutted on their east edges pass DRC with no short across the seam | no short and no marker that neither copy has alone; fails on blockage shapes past the die edge | r10 |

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
| `make own-checks` | utilization, outline, pins and chains of the final database (`make floorplan-final`), clock insertion and skew, SLVT share, four-state reset simulation, scan flush, Liberty models against the routed macro (`make views-check`, which builds the views first), two-instance abutment (`make abutment`) |
| `make ci-flow`, `make early` | the flow through global placement with the floorplan and chain checks, and `signoff run --early` on it |
| `make run-STAGE` | one stage's script on the databases as they stand |
| `make timing-families` | the failing setup endpoints of a placed database, grouped by unit |
| `bash .ci/run` | everything CI runs |

`build/` may be a link to a cache folder. Stages rebuild when the content of their inputs or settings changes.
