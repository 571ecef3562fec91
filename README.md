# mvref

mvref is the reference motion-vector candidate evaluator of an AV1 encoder, hardened as one flat ASAP7 macro for 1.06 GHz (0.943 ns at SS). For each block descriptor it reads the block's spatial and temporal neighbors once, builds the candidate stacks of the seven single references (LAST to ALTREF) in parallel, sorts them, and costs every candidate in four lanes. It returns seven lists per descriptor, each eight MVs with their costs, one list every two cycles. The encoder places four copies, one per tile column.

![Run r26 after routing and fill: SRAM band at the top, logic below](runs/r26_final.png)

The picture is run r26's final layout (power and ground hidden): the four SRAMs in the band below the north edge and the logic in a die of 134.460 x 531.360 um.

The specification is `doc/plan.rst` (function, architecture, memories, clocks, budgets, floorplan, clock tree) with `doc/interface.rst` (ports, beats, registers, commit, resets, ordering). `doc/design_review.rst` keeps the review table and `doc/testplan.rst` the bench runs.

## Status

The design is **not signed off**. The current layout is run r26's final database (`runs/r26_closing.rst`): the RTL of commit 4d0909b and the shift SDC of commit a19a4eb, placed by the flow of commit 0a276ac, and laid out from the clock tree on by the flow of commit 9722229, whose tree stage puts the free registers of each leaf net behind one balance buffer (`doc/plan.rst`, section Clock tree). Every figure names its run; r26's were measured at commit 7cd1612, whose flow and check scripts this commit keeps. On r26's final database:

- `make clock-report` passes: insertion delay 349.1 ps against 350 ps, skew 70.5 ps against 80 ps (routed wires extracted with the kit's rules, the SPEF read with no reader warning).
- The sign-off's timing checks alone (`signoff run signoff/mvref.toml --only slack,electrical,clocks,parasitics,corners`, which had printed no verdict line when this commit was made; `runs/r26_signoff_timing.txt`): slack and electrical open with the figures under Open below (setup -4.503 ps at SS, every hold scene met, 2 pins over their slew limit); parasitics and corners pass; the clocks check had not reported when this commit was made.
- The own checks of outline, pins and chains (`make floorplan-final`), SLVT share (`make vt-share`) and scan flush (`make scan-flush`) pass.
- Not yet run: the whole `make signoff` (so no sign-off verdict), the hand-off views and the own checks that read them (`make views-check`, `make port-slack`), and `make abutment`. The integration notes and release notes still give r24's figures.

The last whole sign-off is run r24's (`runs/r24_closing.rst`, section Sign-off on the final database), whose database shares every stage to detailed placement with r26's and misses the skew (83.5 ps): `make signoff` at commit 27cffba ended in `SIGNOFF OPEN`, 26 checks passed, slack and electrical open (`runs/r24_signoff_27cffba.txt`, recorded in `runs/signoff.csv`). Release 1.0 has not been made (`doc/release.rst`). `runs/runs.rst` gives each run's commit. The RTL is frozen (`doc/plan.rst`, section RTL freeze); each change since names the report or failing test that called for it.

Verdicts of r24's sign-off at commit 27cffba:

| check | verdict | figure or cause |
|---|---|---|
| lock, size, design, structure, bench, coverage, equiv, mutants, gatesim, crossings, grid, macros, power, parasitics, corners, placement, exceptions, constrained, clocks, sdc, routing, goals | pass | |
| drc | pass | three parts on 152 of 756 windows; 85,975 markers in 18 rules that the stock cells break, which it does not judge |
| lvs | pass | seven parts |
| rtl | pass | seven parts; 131 of 95,547 compare points rest on random cycles |
| ir | pass | VDD 0.97% (6.81 mV), VSS 0.69% (4.85 mV) at TT; static, ideal supplies on the 24 VDD and 25 VSS pin straps on M8 |
| slack | open | setup -3.047 ps in func at SS on 2 of 64,710 endpoints; every hold scene met (+3.0 ps at FF), shift included |
| electrical | open | 46 pins over their slew limit at SS (47 at FF), all on one 77-load net of the context's clock-gate SE pins, worst 0.407 ns against 0.32 ns |

Closed:
- Specification, interface note (the outcome and the covering bench run wherever two requests meet, with the admission rule cycle by cycle), review table (R1 to R13, I5.1 to I5.6, M1 to M7), test plan and integration notes (`doc/integration.rst`, with r24's figures).
- Reference model and the ten generated bench runs, with directed cases D1 to D14, the short-stall run, accesses in the first cycle after each reset, and an admission check that predicts `in_desc_ready` in every cycle; full-size RTL of every unit (LANES = 4).
- `make test` passes at this commit: the bench in all eleven runs, coverage 99.8% of lines (1,689 of 1,692) and 99.6% of branches (548 of 550), mutants 29 of 30 and control mutants 20 of 20 (run at commit 20b7c9a, whose RTL and bench this commit keeps). The run `restart` fails on the RTL before commit 4d0909b. The one survivor (the context read step in `rtl/link_in.sv`) is proved to change no output of mvref by `make mutant-proofs`, which CI runs. The four-state reset simulation passes (`make reset-x`).
- Throughput 2.000 cycles per list; latency 23 cycles in every run but one, 24 in the short-stall run (limit 24).
- Size: 195,084 logic cells in r16's synthesis against the 300,000 that the size check allows for the planned 200,000 (`doc/plan.rst`, section Size); the size check passed again on r24 (213,372 cells in synthesis).
- Detailed routing to completion: r26's route and its ECO's reroute each end with no router violation after five iterations (90 and 98 min at twelve threads on jemalloc), as did r19 to r25's routes. r24's sign-off passed drc, lvs and routing on its rerouted block.
- In r24's sign-off: hold at SS, TT and FF in both modes (+3.0 ps at FF at worst), setup in the shift mode with `scan_en` timed against both clocks, the clock check (16 of 16), sdc, exceptions and constrained, IR drop, and the RTL check on the routed netlist; crossings with commit 1f2478f.
- Clock tree routed and extracted on r26's final database: insertion delay 349.1 ps against 350 ps (0.9 ps of margin), skew 70.5 ps against 80 ps, from `g_stack[0].u_stack/entry_mv[137]` (latest) to `g_lane[0].u_cost_lane/candidate[49]` (earliest) (`make clock-report`). The own checks that read a SPEF (`make clock-report`, `make views-check`, `make port-slack`) fail on any warning of the SPEF reader (commit 9722229); seen failing on r25's routed database, whose balance nets shared their buffers' names.
- Outline: die 134.460 x 531.360 um (71,447 um2, under the die area goal of 72,400 um2), 52.7% utilization routed, aspect 3.95 (r26, `make floorplan-final`).
- Own checks on r26's final database: outline, pins and chains, SLVT 24.83% of 223,252 cells, scan flush of the final netlist (nine chains, no mismatch), and the clock report.
- Own checks on r24's final database that have not run on r26's (section Status): hand-off views of both modes within 0.01 ps of the routed macro at SS, TT and FF (`make views-check`; the shift models' scan and `scan_en` arcs among them), and abutment of a copy and its mirror image (no short, no marker that neither copy has alone).
- The flow repeats exactly through the shift-mode hold stage: r17 to r20 gave the same figures to the picosecond there, each on a machine of its own. Global routing does not (next list).
- A stopped detailed route resumes from its last complete iteration (commit b7211bb) and a stopped ECO keeps its finished rounds (commit 1ca4047); a stage runs again when the content of its inputs or the output of the stage before it changes (commit c4011e2). `make signoff` at commit 3787f65 kept every stage of r24's build folder and went straight to the sign-off.

Open (each sign-off miss stands in `signoff/pending` with its figure):
- Slack: r26's final database misses setup by 4.503 ps at SS on 4 of 64,710 endpoints in the sign-off's timing check (`u_sort/g_state_slice[13].select_n[8]` to `u_sort/ranked_mv[232]` and `[102]`, `g_stack[0].u_stack/entry_mv[198]` to `u_sort/ranked_mv[64]`, and inside `g_lane[0].u_cost_lane` at -0.1 ps), 1.5 ps worse than r24's -3.047 ps. The ECO's repair reached +13.29 ps on its estimate, short of its 15 ps margin, and the sign-off reads 17.8 ps less after the reroute. No repair of the final database has been made.
- Electrical: 2 pins over their slew limit in each mode and corner on r26's final database: at SS and TT two loads of one `u_sort` net (0.358 ns against 0.32 ns at SS), at FF two SE pins of the context's clock-gate clones (0.321 ns). r24's final database had 46 at SS, all on one 77-load SE net.
- r26's final database has no whole sign-off yet, nor hand-off views, views check, port slack or abutment check (section Status); the integration notes (`doc/integration.rst`) and release notes still give r24's figures, r24's skew among them.
- The balance buffers delay the free registers' clocks by about 25 ps, and with them the launch of every clock-gate enable that a free register drives: after r26's global routing the flow's estimate read -18.77 ps on such enables (`u_link_in/read_pointer[0]` to the context's clock-gate clones), which the repairs after it recovered.
- Router memory: the route and the ECO's reroute peak at about 49 GB resident with up to 25.8 GB swapped (r21's ECO; r26's route 17.3 GB, its reroute 18.2 GB) on a machine of 47.2 GB, at any thread count, because OpenROAD's router keeps every routed tile of a checkerboard group until the group is written back. Nothing else heavy may run beside it.
- The ECO's setup repair does not reach its 15 ps margin on every run: r23's ended at +15.03 ps in 46 minutes, r24's at +9.57 ps in 24 minutes, r26's at +13.29 ps in 31 minutes, each on the worst fifth of the endpoints under the margin (`ECO_TNS_END_PERCENT`, commit 4e1a4df). `repair_timing -max_iterations` does not bound it (r22's repair of all 648 endpoints had not ended after 75 minutes).
- The ECO's incremental global route may leave overflow (r23: GRT-0116, then GRT-0115 once allowed); its guides serve the full reroute. OpenROAD writes no congestion report in that mode, so the overflow has no figure.
- Global routing does not repeat: on the same database r18, r19 and r20 ended its repair at -0.16, -3.68 and -0.81 ps, from first routes whose layer usage already differed (`runs/r20_closing.rst`); r22 and r23, from the same tree on other machines, at -2.52 and -1.55 ps.
- CI took 32.0 minutes (1,918 s) at its last landing, against its 20-minute aim. The flow through global placement sets that time: synthesis about 12 minutes, the power grid 3 and global placement 10 on eight threads (r24's stage times). The bench, coverage, mutants, the reset simulation and the mutant proof run beside it.
- `make signoff` from a clean checkout does not fit six hours, nor one working session. In r24 the stages to global routing took 2 h 2 min (synthesis about 12 min, placement with repair 17 min, the tree with repair 18 min, global routing with repair 54 min), the detailed route 87 min, the ECO's extraction and repair 26 min and its reroute 83 min, and the sign-off 2 h 24 min on 12 cores (most of it the routing check), with the own checks beside it. A stopped route resumes from its last snapshot and a stopped ECO from its last finished round, so the flow can span sessions when the build folder survives; r19's, r21's, r22's and r23's build folders did not, r24's did.

## Runs r22 to r26

Runs r22 (`runs/r22_closing.rst`) and r23 (`runs/r23_closing.rst`) each take the RTL of commit 6209cb3 through the flow of commit 1720fa4 from an empty build folder, each on a new machine. Their changes against r21: the global route's slew and capacitance repair with the scan inputs' case lifted and a 20% margin, the same repair in the ECO on extracted parasitics, a 15 ps setup margin in the ECO's repair, and the ECO's repair and route in sessions of their own (commit 6b9cbaa). r23's ECO also limits its setup repair to the worst fifth of the endpoints under the margin (commit 4e1a4df) and lets the incremental global route after the repair leave overflow for the full reroute (commit 9e51750).

Run r25 (`runs/r25_closing.rst`) takes r24's placement through the tree stage of commit d649427 and on to detailed routing; it was stopped in its ECO once its balance nets were found to share their buffers' names. Run r26 (`runs/r26_closing.rst`) repeats it with commit 9722229 and reaches the final database; its stages to detailed placement are r24's, kept by their content digests.

Run r24 (`runs/r24_closing.rst`) takes the RTL with the restart fix (commit 4d0909b) and the shift SDC that times `scan_en` (commit a19a4eb) through the flow of commit 0a276ac, which is r23's with comments changed and the ECO's inert congestion report option removed, from an empty build folder on a new machine. r23's build folder, with its unfinished ECO route, went with its machine.

| stage | r21 (r20's stages to the route) | r22 | r23 | r24 | r26 (r24's stages to detailed placement) |
|---|---|---|---|---|---|
| from synthesis to global routing | 1 h 38 min | 1 h 37 min, the same figures to the shift-mode hold stage | 1 h 31 min, the same figures to the shift-mode hold stage | 2 h 2 min, new RTL and shift SDC | r24's to detailed placement; tree 28 min, shift-mode hold 5 min, global routing 75 min |
| setup, TNS, hold after global routing (flow's estimate) | -0.81 ps, -0.84 ps, +5.02 ps | -2.52 ps, -4.48 ps, +5.02 ps; no overflow | -1.55 ps, -6.13 ps, +5.00 ps; no overflow | -1.54 ps, -7.77 ps, +5.04 ps; no overflow | -18.77 ps, -178.10 ps, +4.91 ps; no overflow |
| detailed routing | 0 markers after 6 iterations, 85 min | 0 markers after 8 iterations, 86 min, 48.9 GB resident, 19.3 GB swapped | 0 markers after 6 iterations, 83 min, 48.9 GB resident, 19.8 GB swapped | 0 markers after 8 iterations, 87 min, 48.9 GB resident, 17.8 GB swapped | 0 markers after 5 iterations, 90 min, 48.9 GB resident, 17.3 GB swapped |
| setup, hold routed and extracted, before the ECO | -28.68 ps, -8.89 ps | -32.72 ps (TNS -2,008.79 ps), -4.88 ps | -34.15 ps (TNS -1,897.15 ps), -8.81 ps | -26.33 ps, -6.26 ps | -25.85 ps (TNS -978.33 ps), -4.74 ps |
| clock insertion and skew, routed and extracted (`make clock-report`) | 352.9 ps, 72.4 ps after the ECO | not measured | 353.0 ps, 75.7 ps before the ECO | 347.2 ps, 82.6 ps before the ECO | 347.2 ps, 68.0 ps before the ECO; 349.1 ps, 70.5 ps after it |
| pins over their slew limit, routed and extracted | 278 after the ECO (260 in the sign-off at SS) | 88 before the ECO | 37 before the ECO | 37 before the ECO | 76 before the ECO |
| ECO repair | no setup margin: 18 min, +0.1 ps on its estimate | 15 ps margin on 648 endpoints: not ended after 75 min | 15 ps margin on the worst 121 of 608 endpoints: 46 min for the session, +15.03 ps on its estimate | 15 ps margin on the worst 78 of 392 endpoints: 24 min, +9.57 ps on its estimate (margin not met), 51 pins still over their slew limit on its estimate | 15 ps margin on the worst 68 of 344 endpoints: 31 min, +13.29 ps on its estimate (margin not met) |
| ECO route and result (flow's extraction) | 0 markers after 7 iterations, 85 min; setup -13.25 ps, hold +2.04 ps | no ECO round | route stopped with the session | 0 markers after 6 iterations, 83 min, 48.9 GB resident, 19.4 GB swapped; setup -3.05 ps, hold +3.04 ps, 47 pins over their slew limit | 0 markers after 5 iterations, 98 min, 48.9 GB resident, 18.2 GB swapped; setup -4.50 ps, hold +1.23 ps, 4 pins over their slew limit |
| sign-off on the final database | setup -13.251 ps on 86 endpoints, 260 pins over their slew limit at SS; stopped with the machine before six checks reported | none | none | setup -3.047 ps on 2 endpoints, hold +3.041 ps, 46 pins over their slew limit at SS; `SIGNOFF FAIL` on crossings (the configuration's, mended in commit 1f2478f), slack and electrical open; at commit 27cffba `SIGNOFF OPEN` on slack and electrical | timing checks alone: setup -4.503 ps on 4 endpoints, hold +1.2 ps at FF, 2 pins over their slew limit at SS; no verdict line (clocks unfinished), whole sign-off not run |

r22's ECO repair did not end in its session, so r22 has no ECO round. r23's first ECO attempt ended its repair but stopped in the incremental global route that follows (GRT-0116, overflow) before writing its database; with commit 9e51750 the second attempt repeated the repair move for move and wrote the repaired database, and its full reroute of the block was stopped with its session. r23 has no final database, GDS or sign-off, and its build folder is gone. r24's ECO repaired the block in 24 minutes and routed it again with no violation in 83 minutes; finish and GDS followed (`runs/r24_closing.rst`). Its build folder survived to the next session, where `make signoff` at commit 3787f65 kept every stage and judged the final database (section Status).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 0.943 ns at SS, hold at SS and FF | setup -4.503 ps at SS on 4 of 64,710 endpoints; every hold scene met in both modes, +1.2 ps at FF (sign-off's timing checks on the final database) | r26 |
| throughput | at most 2.0 cycles per list | 2.000 (workload); 3.794 with single 64x64 superblocks (reported only) | bench, r24 sign-off |
| latency | at most 24 cycles | 23 in the workload, 24 at worst (short-stall run) | bench, 44e2b66 |
| cells | about 50,000 in the specification; 200,000 planned at the RTL freeze (size check: 300,000) | 195,084 logic cells (sign-off's size check, r16); 213,372 cells in all in r24's synthesis, whose size check passed | r16, r24 |
| utilization | 52% | 52.7% routed (34,122 um2 of cells, 2,809 um2 of SRAMs) | r26 |
| outline | about 4 times taller than wide; die area at most 72,400 um2 | die 134.460 x 531.360 um (3.95), 71,447 um2 | r26 |
| pins | links north and south in matched order, APB and scan west | met on the final database (own check) | r26 |
| budgets | 330 ps north and south, APB 4 ns | worst port slack on the final database (`make port-slack`, OpenROAD's timing with the hand-off SPEF): link inputs +10.9 ps setup (-1.6 ps in the sign-off), +5.7 ps hold; link outputs +51.3 ps, +47.3 ps; APB +8.5 ps hold at worst | r24 |
| skew, insertion delay | 80 ps, 350 ps | 70.5 ps, 349.1 ps routed and extracted (own script) | r26 |
| layers | M1 to M7 signal | routing uses M2 to M7, the clock M6 and M7 | r24 |
| IR drop | 2% per rail | VDD 0.97% (6.81 mV), VSS 0.69% (4.85 mV) at TT, worst at the SRAMs (sign-off) | r24 |
| SLVT share | at most 32% of cells | 24.83% of the final netlist's 223,252 cells (own script) | r26 |
| Liberty models | within 10 ps of the routed macro | within 0.01 ps at SS, TT and FF in both modes (`make views-check`), estimates for the typical-only SRAM view | r24 |
| abutment | a copy and its mirror image abutted on their east edges pass DRC with no short across the seam | no short and no marker in the pair that neither copy has alone (`make abutment`) | r24 |

## Hand-off views

`make views` writes the views into `build/mvref/views/` from the final database as it stands, and `make gds` builds that database first when it is missing. A build folder that holds only a run's final files (`6_final.odb`, `6_final.gds`, the kit file) is enough. The heavy steps run one OpenROAD session at a time, and every corner's model is written in a session that has only that corner's libraries loaded, because with several corners loaded the fast model got the slow clock-to-output delays.

| view | files | how it is made |
|---|---|---|
| GDS | `mvref.gds` | the final GDS of the kit's merge, copied once `scripts/check_abstract.py` finds it in agreement with the LEF |
| LEF | `mvref.lef` | `write_abstract_lef -bloat_occupied_layers` on `6_final.odb`: signal pins on the west edge (M4) and on the north and south edges (M5), supply pins on the M8 straps, and one obstruction a layer over the routed area |
| Liberty, late | `mvref_slow.lib`, `mvref_typical.lib`, `mvref_fast.lib` | `write_timing_model` on the logic netlist and that corner's SPEF, under the functional SDC without `set_driving_cell` (the writer would count the clock port's driver into every arc); `scripts/model_arcs.py` then puts in the setup, hold and clock-to-output arcs that the session measured (`runs/r10_views.rst`) |
| Liberty, early | `mvref_slow_early.lib`, `mvref_typical_early.lib`, `mvref_fast_early.lib` | the same model with the early clock-to-output delays, for `read_liberty -min` |
| Liberty, shift mode | `mvref_CORNER_shift.lib`, `mvref_CORNER_shift_early.lib` for each corner | the same steps under the shift SDC (10 ns clocks) without `set_driving_cell`: the setup and hold arcs of `scan_in` and `scan_en` and the clock-to-output arcs of `scan_out`, which the functional models lack because their SDC makes the scan ports false paths and holds `scan_en` at 0 |
| netlist | `mvref.v` | `write_verilog` without the tap, fill and decap cells; tie cells are logic and stay |
| netlist with physical cells | `mvref_physical.v` | `write_verilog -include_pwr_gnd` with every instance |
| SPEF | `mvref_slow.spef`, `mvref_typical.spef`, `mvref_fast.spef` | `extract_parasitics` with the platform's `rcx_patterns.rules`. The rules hold a single process corner, so one extraction serves SS, TT and FF and the three files are the same |
| SDC | `mvref_func.sdc`, `mvref_shift.sdc` | the mode's SDC from `constraints/` read on the final database at SS with the hand-off SPEF and propagated clocks, then written back with `write_sdc` (`flow/handoff_sdc.tcl`) |

Every model is an estimate, because the SRAM macro (`fakeram_256x64`) has a single typical view, which the models use at SS and FF as well. The header of each model says so.

The hand-off SDCs stand alone. They hold the clocks, port budgets, driving cells, loads, case analysis, derates and exceptions as plain commands and source no file. The source SDCs call the sign-off's clock arrival procedure (`at_mean_arrival`) for the register that each port budget refers to, and the hand-off SDCs name the registers that it chose on the final database at SS. `scripts/check_handoff_sdc.py` rejects an SDC that sources a file, calls that procedure or uses Tcl variables or control flow, and compares the slack of a session under the hand-off SDC with that under the source SDC.

Checks of the views on run r24's final database (own checks beside its sign-off, `runs/r24_closing.rst`):

| check | result |
|---|---|
| LEF against GDS (`scripts/check_abstract.py`) | PASS: 622 signal pins (west 105, north 131, south 386) each on its edge and layer with its GDS label; M1 to M8 metal under the obstructions; no shape of any GDS layer or LEF rectangle past the die |
| SDC, functional mode at SS | PASS: setup -3.047 ps worst and -4.695 ps total, hold +25.822 ps worst, the same under both SDCs |
| SDC, shift mode at SS | PASS: setup +467.920 ps worst, hold +25.822 ps worst, the same under both SDCs |
| Liberty models against the routed macro (`make views-check`, the specification's 10 ps) | PASS at SS, TT and FF in both modes: at each corner 338 input setup rows, 336 input hold rows and 834 clock-to-output rows of the functional models, and 360, 358 and 852 of the shift models, on the late and on the early side, every one within 0.01 ps |

The LEF and SDC checks were seen to fail on bad inputs: a LEF with one pin on M3, one pin moved 1 um inside the die and the M3 obstruction cut back to x = 100 um, with a GDS that had a layer 31 box reaching 0.9 um past the east edge (six faults), and the source `constraints/mvref_func.sdc` with slack figures 1 ps apart (six faults). Note that the SDC figures come from OpenROAD's extraction, not from the sign-off's, so they are not the sign-off's slack. On two threads a corner's model took 10 to 13 minutes and 3.4 GB, the extraction 2.5 minutes, and each SDC session about 2.5 minutes and 4.1 GB.

## Required tools

- `signoff` (the project's sign-off command, installed on the machine), which judges the bench, coverage, mutants, constraints and, once a routed database exists, the layout. Only `SIGNOFF PASS` is signed off.
- Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), KLayout for the GDS, Python 3 with pytest, and a Python with the `klayout` module (`PYTHON_EXE`) for `make abutment`.
- jemalloc (Debian package `libjemalloc2`), which the detailed route and the ECO load in place of glibc's allocator (`ROUTE_MALLOC` in `flow/settings.mk`); those stages stop with a message naming the package when it is missing.

## Use

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/mvref.toml --only lock,design,bench,coverage,mutants` |
| `make model`, `make cases` | the reference model's own tests; regenerates `tests/cases/` from `model/gen_cases.py` |
| `make synth` ... `make gds` | the flow stages (synth, floorplan, pins, pdn, scan, gpl, place, cts, shift-hold, grt, route, eco, finish, gds), each saving its database in `build/mvref/` |
| `make views` | hand-off views from the final database (section Hand-off views): GDS, LEF, a late and an early Liberty model per mode and corner, a SPEF per corner, the netlist with and without physical cells, and an SDC per mode |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run --record` and the own checks |
| `make own-checks` | utilization, outline, pins and chains of the final database (`make floorplan-final`), clock insertion and skew, SLVT share, four-state reset simulation, scan flush of the final netlist in Verilator, Liberty models against the routed macro (`make views-check`, which builds the views first), two-instance abutment (`make abutment`), the proof of the surviving mutant (`make mutant-proofs`) |
| `make ci-flow`, `make early` | the flow through global placement with the floorplan and chain checks, and `signoff run --early` on it |
| `make run-STAGE` | one stage's script on the databases as they stand |
| `make timing-families` | the failing setup endpoints of a placed database, grouped by unit |
| `bash .ci/run` | everything CI runs |

`build/` may be a link to a cache folder. Stages rebuild when the content of their inputs or settings changes, or when the stage before them wrote a different output (each stamp in `build/mvref/stamps/` holds the digest of the inputs and that of the output, since commit c4011e2). Detailed routing keeps a snapshot of its last complete iteration in `build/mvref/route_snapshots/`; a route that was stopped goes on from it at the next `make`, as long as the global route is the one it started from, and says so in its log (FLW-0861). Each OpenROAD stage writes its wall time and resident peak to `logs/STAGE.time` and its resident and swapped memory, once a minute, to `logs/STAGE.mem`.
