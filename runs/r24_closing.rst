r24: the restart fix and scan_en timing, through the flow from synthesis
========================================================================

Run r24 takes the RTL of commit 4d0909b and the constraints and flow of commit a19a4eb through the flow from an empty build folder on a new machine. r23's build folder, which held its route and the ECO's repaired database, went with its machine before the ECO's route ended, so r23 has no final database. Threads as committed: eight for each stage, twelve for the router.

Changes against r23
-------------------

- Commit 4d0909b (``rtl/ctx.sv``): a superblock start in row 0 drops the prefetched above window, and a fetch that is running when such a start takes effect ends without making its window valid. Before, the window of superblock row 1 fetched in the previous frame was made active in the next frame. The bench run ``restart`` fails without the change and passes with it.
- Commits 6f7102e and a19a4eb (``constraints/mvref_shift.sdc``): ``scan_en`` is no longer held at 1 in the shift mode. It has an input delay against the mean arrival of ``clk`` and of ``pclk``, so its paths to the SE pins of the scan flops and clock gates are timed for setup and hold, and its pairs of one clock's window with the other clock's registers are bounded at 20 ns. The shift-mode hold stage repairs it with the same 60 ps of early margin as the scan inputs.
- Commits cad3d97 and 0a276ac: comments only (``flow/cts.tcl``, ``flow/config.mk``), and the inert congestion report option taken out of the ECO's incremental global route (``flow/eco.tcl``).

Every stage runs again, since synthesis reads the changed RTL.

Stages to global routing
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time, resident peak
     - figures
     - r23
   * - synthesis
     - about 12 min
     - 213,376 cells, 31,813 um2 (Yosys's count)
     - 212,716 cells, 31,729 um2
   * - floorplan, pins, power grid, scan swap
     - 3.5 min
     -
     - 3 min
   * - global placement
     - 614 s, 3.6 GB
     -
     - 524 s
   * - detailed placement with repair
     - 1,042 s, 2.6 GB
     - setup -7.74 ps, TNS -31.38 ps at SS
     - 302 s, TNS -5.06 ps
   * - tree with repair
     - 1,061 s, 5.3 GB
     - setup -3.13 ps (TNS -13.78 ps), hold +1.61 ps; 112 clock gates, 2,797 clones
     - 1,305 s; -10.05 ps (TNS -46.35 ps), +4.04 ps; 3,087 clones
   * - shift-mode hold
     - 321 s, 5.1 GB
     - hold in the shift mode from -131.18 ps to +5.01 ps
     - 147 s
   * - global routing with repair
     - 3,226 s, 8.8 GB
     - setup -1.54 ps (TNS -7.77 ps), hold +5.04 ps; no overflow; 36,708 um2, 52%
     - 2,499 s; -1.55 ps (TNS -6.13 ps), +5.00 ps

The shift-mode hold stage found 526 endpoints under its margin, worst -131.18 ps, and inserted 170 hold buffers, in twice r23's time: the ``scan_en`` net to the SE pins is timed there for the first time. Which endpoints were ``scan_en``'s was not read from the stage. Global routing's slew repair found 75 slew and 1 capacitance violations, resized 5 cells and inserted 114 buffers on 72 nets; its setup repair started from 398 failing endpoints (158 buffers, 146 cells resized), and its hold repair inserted 221 buffers for 214 endpoints. Layer usage after the repair: M2 52.66%, M3 57.20%, M4 34.53%, M5 36.58%, M6 9.08%, M7 8.48%, with no overflow on any layer.

.. image:: r24_congestion.png

The congestion map after global routing (``reports/5_1_congestion.png``, scaled). As in r22 and r23, the densest region is the lower half of the logic, where the stacks and the sort sit.

Detailed route
--------------

Twelve threads, no iteration limit, jemalloc, from r24's own global route.

.. list-table::
   :header-rows: 1

   * - iteration
     - r24: markers
     - r23: markers
   * - 0
     - 67,413
     - 64,049
   * - 1
     - 11,622
     - 10,808
   * - 2
     - 8,782
     - 8,194
   * - 3
     - 399
     - 354
   * - 4
     - 9
     - 12
   * - 5
     - 1
     - 0
   * - 6
     - 1
     -
   * - 7
     - 0
     -

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1855819 um.

The stage took 5,238 s (87 min). Memory (``logs/5_2_route.mem``): GNU time's resident peak 48.9 GB, the largest resident sample 47.4 GB, the largest swapped 17.8 GB; swap in use in 74 of 88 samples. Nothing else ran beside it. Wire by layer: M2 319,418 um, M3 626,076, M4 407,025, M5 371,942, M6 68,395, M7 62,961, in all 11% less than r23's 2,093,663 um.

ECO round 0
-----------

On the extracted routed database (``flow/eco.tcl`` of commit 0a276ac), extraction 121 s:

.. code-block:: text

   [INFO FLW-0870] extracted 5_3_eco_0.odb: setup -26.33 ps, hold -6.26 ps
   [INFO FLW-0879] 37 pins over their slew limit, 0 over their capacitance limit

r23 read -34.15 ps, -8.81 ps and 37 pins at the same point.

Shift mode, routed
------------------

A session of its own on ``5_2_route.odb`` with the ECO's extraction (``5_3_eco_0.spef``) read at both corners, under ``constraints/mvref_shift.sdc``, no repair (OpenROAD's timing with both corners loaded, not the sign-off's):

.. list-table::
   :header-rows: 1

   * - figure
     - worst slack
   * - setup, every endpoint
     - +474.54 ps (``scan_en`` to ``u_link_out/out_data[237]``, SE)
   * - hold, ``scan_en`` to ``clk`` registers
     - +53.51 ps (``u_ctx/g_capture[11].g_pair.odd_stored[58]``, SE)
   * - hold, ``scan_en`` to ``pclk`` registers
     - +498.56 ps (``u_apb_regs/held_frame_cols[5]``, SE)
   * - hold, every endpoint
     - -6.26 ps at FF, TNS -66.53 ps; the worst are the functional mode's own misses on ``u_ctx/above_window_n`` (D) and a few SI pins in ``u_ctx`` (-4.18 ps), which the functional SDC times as well
   * - ``scan_en``'s pairs across the clocks (20 ns bound)
     - +10,299.54 ps

So ``scan_en`` meets both clocks with margin on the routed block before the ECO, and the shift mode's remaining hold misses are those that the ECO's hold repair sees under the functional SDC.

The sign-off's timing checks on the routed database before the ECO (``signoff run signoff/mvref.toml --only slack,electrical,clocks -D stage=5_2_route``, its own extraction), run beside the ECO's repair:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1177 s
         fail slew/func/SS: 33 pins over; worst u_ctx/g_row[7].g_column[1].u_cell_gate/u_icg_clone_12/SE 0.3472 ns (at most 0.32) ...
         fail slew/func/TT: 28 pins over ...   fail slew/func/FF: 36 pins over ...   (shift: the same pins)
   FAIL  slack        39 of 42 items passed, 1180 s
         fail hold/func/FF: -0.006257 ns (at least 0), u_ctx/g_capture[1].g_pair.even_stored[50]$_DFF_P_/QN to u_ctx/above_window_n[0][484]$_DFF_P_/D; 31 of 64005 endpoints miss, by 0.06653 ns in all
         fail hold/shift/FF: -0.006257 ns (at least 0), the same path; 31 of 97787 endpoints miss, by 0.06653 ns in all
         fail setup/func/SS: -0.026327 ns (at least 0), u_sort/g_state_slice[6].select_n[4]$_DFF_P_/QN to u_sort/ranked_mv[236]$_DFF_P_/D; 162 of 64710 endpoints miss, by 1.368 ns in all

The sign-off's slack equals the flow's extraction to the picosecond (-26.33 ps, -6.26 ps). Every other slack item passed, setup and hold in the shift mode among them, so ``scan_en`` meets both clocks at SS and FF in the sign-off as well; the shift mode's hold miss is the functional one. The slack row of the pending list covers only setup in func at SS, so the hold items fail the run, as they should before the ECO. The slew misses are clock-gate SE pins of ``u_ctx``'s cell gates, which the ECO's design repair is meant to take.

The same run's clock check, which went on beside the ECO's repair and the start of its route on one thread, passed 16 of 16 items in 3,320 s: a built tree in both modes (30,885 clock pins), clock-pin slew 44.4 ps at TT against 60 ps, and port-register skew at every corner within its bound in both modes (func at SS: 26.1 ps on ``clk`` against 47.15 ps, 53.2 ps on ``pclk`` against 500 ps). In the shift mode ``scan_en`` makes 30,130 ``clk`` registers port registers, and the worst lies 40.9 ps from the mean arrival at SS (bound 500 ps). Its slack figures: setup in the shift mode +461.976 ps at SS, hold in the shift mode +24.393 ps at SS and -6.257 ps at FF (the functional path above).

``make clock-report`` on ``5_2_route.odb`` (before the ECO, extracted in the report's session):

.. code-block:: text

   insertion delay 347.2 ps (limit 350) at g_stack[0].u_stack/entry_mv[137]$_DFFE_PN_/CLK
   earliest arrival 264.5 ps at g_stack[0].u_stack/filled[4]$_SDFFE_PN0P_/CLK
   skew 82.6 ps (limit 80)
   FAIL: skew 82.6 ps over 80

r23's routed tree read 353.0 ps and 75.7 ps. Both extremes lie in one stack, as the tree stage's own skew report had them (``reports/4_1_clock_skew.txt``: 344.86 ps to 231.88 ps before routing), so this tree is the one that the stage built for r24's netlist; the ECO does not change it.

The ECO's repair (1,436 s, 8.5 GB):

- ``repair_design`` with its 20% margin found 43 slew violations and inserted 62 buffers on 43 nets; on its estimate on the global route it still counted 51 pins over their slew limit after (FLW-0883; r23: 0).
- Hold: 189 buffers for 194 endpoints, +5.01 ps on its estimate.
- Setup: 392 endpoints under the 15 ps margin, the worst 78 worked on (20%): 91 buffers, 254 cells resized (70 larger, 184 to a faster threshold), 4 pin swaps. It ended at +9.57 ps on its estimate, short of the 15 ps margin.

The repaired database was written at 02:32 and the ECO's route of the whole block started.

ECO route, report round, finish and GDS
---------------------------------------

The ECO's route of the whole block (twelve threads, jemalloc, from the incremental global route's guides) took 4,987 s (83 min) and ended with no violation after six iterations: 67,826, 11,395, 8,581, 281, 12 and 0 markers (r24's route: 67,413, 11,622, 8,782 after its first three). Memory: resident peak 48.9 GB, the largest swapped sample 19.4 GB, swap in use in 75 of 84 samples. Total wire length 1,856,116 um.

The report round on the rerouted block:

.. code-block:: text

   [INFO FLW-0870] extracted 5_3_eco_1.odb: setup -3.05 ps, hold 3.04 ps
   [INFO FLW-0879] 47 pins over their slew limit, 0 over their capacitance limit

.. list-table::
   :header-rows: 1

   * - flow's extraction at SS and FF
     - routed, before the ECO
     - after the ECO's route
   * - setup
     - -26.33 ps
     - -3.05 ps
   * - hold
     - -6.26 ps
     - +3.04 ps
   * - pins over their slew limit
     - 37
     - 47

The setup repair's estimate (+9.57 ps) lost 12.6 ps to the reroute, as r21's lost about 13 ps. Finish took 50 s (293,465 filler cells; 36,741 um2, 52% of the core) and the GDS merge about 35 s; the final database and GDS were written at 04:05 UTC.

.. image:: r24_final.png

The final layout (``reports/6_final.png``, scaled): the four SRAMs in the band below the north edge, the logic below.

Own checks on the final database, run at once:

- ``make floorplan-final``: all checks passed; utilization 52.5% of the core (33,932 um2 of cells, 2,809 um2 of SRAMs), die 134.46 x 531.36 um (71,447 um2, aspect 3.95), pins and chains as planned (30,864 scan flops in nine chains, 17 synchronizer flops in none).
- ``make vt-share``: PASS, SLVT 24.45% of 222,085 cells (limit 32%).
- ``make clock-report``: FAIL, skew 83.5 ps against 80 ps; insertion delay 347.8 ps (limit 350) at ``g_stack[0].u_stack/entry_mv[137]``, earliest arrival 264.3 ps at ``g_stack[0].u_stack/filled[4]``.

Sign-off on the final database
------------------------------

``make signoff`` at commit 3787f65, started at 05:31 UTC on the build folder of this run, kept every stage (each stage's inputs unchanged) and ran ``signoff run signoff/mvref.toml --record -j 12`` with the own checks beside it on two cores. It ended at 07:56 (8,635 s for the sign-off): ``SIGNOFF FAIL``, 25 checks passed, crossings failed, slack and electrical open. The log's verdict lines are in ``r24_signoff.txt`` (the 18 notes that each scan input is taken as 0 left out), and ``runs/signoff.csv`` holds the figures it recorded.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - lock, size, design, bench, structure, coverage, equiv, mutants, grid, gatesim, macros, parasitics, corners, placement, power, exceptions, constrained, clocks, sdc, ir, routing, goals
     - pass
     -
   * - drc
     - pass
     - three parts on 152 of the die's 756 windows; 85,975 markers in 18 rules that stock blocks break too, which it does not judge
   * - lvs
     - pass
     - seven parts (metal and vias traced to the cells' pins; the kit has no LVS deck)
   * - rtl
     - pass
     - seven parts; 131 of 95,547 compare points rest on 20,000 random cycles
   * - crossings
     - fail
     - 8 of 9: in the shift mode the raw resets reach their synchronizers with no entry, because the two reset entries named the functional mode only. Mended in commit 1f2478f (the entries name no mode); ``signoff run --only crossings`` on the same database then passed 9 of 9 (``r24_signoff_crossings.txt``)
   * - slack
     - open
     - 41 of 42: setup in func at SS -3.047 ps on 2 of 64,710 endpoints (4.695 ps in all): ``u_sort/g_state_slice[2].select_n[7]`` to ``u_sort/ranked_mv[111]``, and ``in_data[72]`` to ``u_link_in/col_read_shift[4]`` at -1.6 ps. Hold meets in every scene, +3.0 ps at FF in both modes; setup in the shift mode meets
   * - electrical
     - open
     - 7 of 13: 46 pins over their slew limit at SS and TT, 47 at FF, the same in both modes; worst ``u_ctx/g_capture[13].u_capture_gate/u_icg_clone_12/SE`` 0.4073 ns at SS against 0.32 ns
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable
     - nothing frozen, rebuilt or listed as a fault; the kit has no antenna rules; no hardened block inside; the record is written, not compared

The sign-off's setup figure equals the flow's extraction after the ECO (-3.05 ps). The failing sort path runs through 18 cells between its flops, of which five are RVT gates and four LVT buffers; the second endpoint is a link input, whose budget is the specification's 330 ps.

Every pin over its slew limit lies on one net, ``net49875``: 77 loads, 76 of them the SE pins of the context's clock-gate clones, spread over 37 x 56 um, driven by a ``BUFx24_ASAP7_75t_R`` (``wire49877``) and read in OpenROAD with the sign-off's SPEF at SS:

.. code-block:: text

   Pin capacitance: 28.5836-34.6698
   Wire capacitance: 43.0203-43.0204
   wire49877/Y ^ 23.10:23.97 v 21.64:22.02
   u_ctx/g_capture[13].u_capture_gate/u_icg_clone_12/SE ^ 376.77:407.34 v 372.05:402.33

The driver's slope is 23 ps, so the slope at the sinks is the wire's RC. Before the ECO the same SE pins hung on ``net48103`` (90 loads), driven by a ``BUFx24`` that global routing's repair had inserted, and the worst read 0.347 ns. The ECO's ``repair_design``, which starts from the extracted figures and estimates the nets that it changes on the global route, put a second ``BUFx24`` (``wire49877``) into that net and left 77 of its loads behind it; after the reroute the worst reads 0.407 ns.

Own checks beside it (``logs/own_checks.log``): all passed but ``make clock-report``.

- ``make floorplan-final``: every item passed; utilization 52.5% of the core (33,932 um2 of cells, 2,809 um2 of SRAMs), die 134.46 x 531.36 um, nine chains (3,766 flops in chains 0 to 7, 736 in chain 8), 17 synchronizer flops in none.
- ``make clock-report``: FAIL, skew 83.5 ps against 80 ps; insertion delay 347.8 ps (met); SRAM clock pins 300.2 to 320.5 ps.
- ``make vt-share``: SLVT 24.45% of 222,085 cells (limit 32%).
- ``make reset-x`` and ``make scan-flush`` (each chain 257 bits compared, no mismatch and no unknown): pass.
- ``make views-check``: pass in both modes. Functional models: 338 input setup, 336 input hold and 834 clock-to-output rows a corner; shift models: 360, 358 and 852 (the scan inputs and ``scan_en`` against each clock, the scan outputs). At SS, TT and FF every row is within 0.01 ps of the routed macro on the late and the early side. The LEF against the GDS and both hand-off SDCs against their sources passed.
- ``make abutment``: no short and no DRC marker in the pair that neither copy has alone (877 s).
- ``make mutant-proofs``: pass.

Run at the same build folder afterwards: ``make port-slack`` (link inputs +10.9 ps setup at SS, which the sign-off reads at -1.6 ps; the integration notes' port budget table).

A second ``make signoff`` at commit 27cffba (the crossings entries of commit 1f2478f and the pending rows at the figures above) ran from 07:57 to 10:22 UTC on the same build folder and kept every stage. It ended in ``SIGNOFF OPEN``: 26 checks passed, crossings among them (9 of 9), and slack and electrical are open with the same figures (``r24_signoff_27cffba.txt``). Its ``runs/signoff.csv`` equals the first run's. The own checks beside it gave the same verdicts (all pass but ``make clock-report``).

What is next
------------

- Setup at SS (-3.047 ps on two endpoints) and slew on ``net49875`` (46 to 47 pins), which the ECO's design repair made worse.
- The tree's skew (83.5 ps) inside ``g_stack[0]``.
