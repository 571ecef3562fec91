r23: the flow again from synthesis, with the ECO's setup repair bounded to the worst endpoints
==============================================================================================

Run r23 takes the RTL of commit 6209cb3 through the flow of commit 1720fa4 from an empty build folder on a new machine: r22's build folder, which held its complete route, went with its machine. The ECO runs the flow of commit 4e1a4df. Threads as committed: eight for each stage, twelve for the router and the ECO's router.

Changes against r22
-------------------

r22's ECO repair of setup under its 15 ps margin worked on all 648 endpoints under the margin and had not ended after 75 minutes, so no ECO round ended in its session (``r22_closing.rst``). Its first 300 iterations (28 minutes) took the worst slack from -32.7 to -14.3 ps on the repair's estimate; the next 330 (47 minutes) took it to -10.8 ps, on endpoints behind the clock gates' enables that resizing does not mend.

- Commit b44815c: the ECO's repair and route share their procedures from one file (no change of behaviour).
- Commit 4e1a4df: the ECO's setup repair works on the worst fifth of the endpoints under its margin (``ECO_TNS_END_PERCENT = 20``, passed to ``repair_timing -repair_tns``; the worst path is always among them). Margin, window and the design-rule repair are r22's.

The stages from synthesis to the detailed route are r22's (flow of commit 1720fa4; their inputs did not change since).

Stages to global routing
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time, resident peak
     - figures
     - r22
   * - synthesis
     - 8 min
     - 212,716 cells, 31,729 um2 (Yosys's count)
     -
   * - floorplan, pins, power grid, scan swap
     - 3 min
     -
     -
   * - global placement
     - 524 s, 3.6 GB
     -
     - 521 s
   * - detailed placement with repair
     - 302 s, 2.7 GB
     - TNS -5.06 ps at SS
     - 279 s
   * - tree with repair
     - 1,305 s, 5.4 GB
     - setup -10.05 ps (TNS -46.35 ps), hold +4.04 ps; 112 clock gates, 3,087 clones
     - the same
   * - shift-mode hold
     - 147 s, 4.5 GB
     -
     - 145 s
   * - global routing with repair
     - 2,499 s, 9.2 GB
     - setup -1.55 ps (TNS -6.13 ps), hold +5.00 ps; no overflow; 37,138 um2, 53%
     - -2.52 ps (TNS -4.48 ps), +5.02 ps

The stages to the shift-mode hold stage repeat r18 to r22 to the picosecond, on another machine again; global routing does not (r18, r19, r20 and r22 ended its repair at -0.16, -3.68, -0.81 and -2.52 ps; r21 took r20's). Its slew repair found 75 slew and 2 capacitance violations, resized 5 cells and inserted 125 buffers on 72 nets (r22: 72 and 2, 121 buffers on 68 nets); its setup repair started from 624 failing endpoints and its hold repair inserted 77 buffers. Layer usage of its first route: M2 51.36%, M3 67.46%, M4 30.40%, M5 48.31%, M6 7.93%, M7 18.35%.

.. image:: r23_congestion.png

The congestion map after global routing (``reports/5_1_congestion.png``, scaled), as r22's: the densest region is the lower half of the logic, where the stacks and the sort sit.

Detailed route
--------------

Twelve threads, no iteration limit, jemalloc, from r23's own global route. Pin access 4 min 4 s.

.. list-table::
   :header-rows: 1

   * - iteration
     - r23: markers, wall time
     - r22: markers
   * - 0
     - 64,049, 24 min 44 s
     - 64,405
   * - 1
     - 10,808, 30 min 45 s
     - 11,321
   * - 2
     - 8,194, 13 min 43 s
     - 8,160
   * - 3
     - 354, 6 min 36 s
     - 339
   * - 4
     - 12, 50 s
     - 17
   * - 5
     - 0, 3 s
     - 2

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2093663 um.

The stage took 5,006 s (83 min). Memory (``logs/5_2_route.mem``): GNU time's resident peak 48.9 GB, the largest resident sample 47.5 GB, the largest swapped 19.8 GB; swap in use in 70 of 84 samples. Nothing else ran beside it. Wire by layer: M2 318,327 um, M3 729,133, M4 359,063, M5 490,121, M6 59,126, M7 137,890.

ECO round 0, first attempt
--------------------------

On the extracted routed database (``flow/eco.tcl`` of commit 4e1a4df):

.. code-block:: text

   [INFO FLW-0870] extracted 5_3_eco_0.odb: setup -34.15 ps, hold -8.81 ps
   [INFO FLW-0879] 37 pins over their slew limit, 0 over their capacitance limit

The worst setup path runs from ``u_ctx/engine_step[3]`` through four placement buffers across the die to the write data of the SRAM ``u_above_odd`` (-34.1 ps): the SRAM's clock pin sees the edge at 268.0 ps, the launching register at 300.8 ps. The next ones run from the link-in's column select to the scan unit's stored columns.

The repair: ``repair_design`` with its 20% margin found 90 slew violations, resized 5 cells and inserted 102 buffers on 86 nets, and counted 0 and 0 after (FLW-0883); hold repair inserted 96 buffers for 99 endpoints; the setup repair found 608 endpoints under the 15 ps margin and worked on 121 of them (RSZ-0099, 20%). It ended on its own after 807 iterations, with the worst slack at +15.03 ps on its estimate (the margin met): 199 buffers inserted (one to split a load), 682 cells resized (115 larger, 567 to a faster threshold), 49 pin swaps, 2 clones. Legalisation moved 1,058 cells, 4.0 um at most. The session took 2,808 s (47 min) and 8.7 GB, against r22's repair of all 648 endpoints that had not ended after 75 minutes.

Its incremental global route then stopped on overflow:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

r21's ECO, with a smaller repair (103 hold buffers, 50 setup buffers, 107 cells resized), had passed the same step. The repaired database is written after that step, so the repair was lost. Commit 9e51750 lets the step leave overflow (``-allow_congestion``) and writes its congestion report for each round: the ECO routes every net again from these guides in any case (``ECO_ROUTE = full``), and its detailed route must still end with no violation. The ECO started again from its extraction at 11:38.

Clock tree, routed
------------------

``make clock-report`` on ``5_2_route.odb`` (before the ECO, extracted in the report's session):

.. code-block:: text

   insertion delay 353.0 ps (limit 350) at g_stack[4].u_stack/entry_mv[142]$_DFFE_PN_/CLK
   earliest arrival 277.3 ps at g_stack[5].u_stack/candidate_mv[40]$_DFF_P_/CLK
   skew 75.7 ps (limit 80)
   FAIL: insertion delay 353.0 ps over 350

r21 read 352.9 ps and 72.4 ps after its ECO; the tree is r22's (the tree stage repeats to the picosecond), and the ECO does not change it.

ECO round 0, second attempt
---------------------------

With commit 9e51750 the ECO started again from its extraction (the stage's digest changed) at 11:38. Extraction, counts and the repair repeated the first attempt move for move (the same table, the same totals: 102 buffers for slew, 96 for hold, 199 for setup, 682 cells resized). The incremental global route then ended with a warning in place of the error:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [INFO FLW-0884] 221365 wires destroyed for the route (ECO_ROUTE full)

The repair's session took 2,755 s and 8.8 GB, and wrote ``5_3_eco_0_repaired.odb``. The congestion report that the step was given (``reports/5_3_eco_0_congestion.rpt``) was not written, so the overflow has no figure here; the route will show whether the guides serve. The ECO's route of the whole block (``flow/eco_route.tcl``, twelve threads) started at 12:30. Its iteration 0 ended with 65,681 markers in 23 min 8 s (r23's route: 64,049 in 24 min 44 s; r21's ECO route: 64,082 in 25 min 37 s), so the guides of the overflowing global route start the router no worse than the stage's own.

State at the end of the session
-------------------------------

The ECO's route was running when the session's work was committed; by r21's and r23's route times it would end about 85 minutes after its start, after the session's limit. r23 therefore has no ECO round, final database, GDS or sign-off. The build folder keeps the route and the repaired database: a later ``make gds`` under the same commit resumes at the ECO's route (``eco: round 0: repair kept from an earlier run of this stage, routing it``), then the report round, finish and GDS.

What is next
------------

- Finish r23: the ECO's route, its report round (slack and slew on the extraction of the repaired block), finish, GDS, ``make signoff`` and the own checks.
- The worst routed path before the ECO ends at an SRAM's write data (``u_above_odd``), whose clock pin sees the edge 32.8 ps before the launching register's in the ECO's setup report; the clock-gate enable paths (r21's activation gate, r22's sort bank gate) are structural and want a change to how the enables reach the clones.
- Clock skew on the worst routed paths (the ECO's setup report, SS, launch latency less capture latency less the reconvergence credit): 14.7 ps on the SRAM path, 3.8 to 4.1 ps on the two link-in to scan paths, 38.6 ps on ``g_stack[0].u_stack/candidate_mv[47]`` to ``filled[1]`` inside one stack (launch 309.2 ps, capture 251.3 ps), 1.7 ps on the fifth. The stack's path is the tree's imbalance between two branches of one unit, not wire delay: on the route's extraction (``report_checks -format full_clock_expanded``, a session of its own on ``5_2_route.odb``) both registers hang on ungated branches eleven buffers deep that part after the third level; the launching branch (``clkbuf_3_1_*`` to ``clkbuf_leaf_204``, twelve sinks on its leaf) reaches 309.2 ps, the capturing one (``clkbuf_3_3_*`` to ``clkbuf_leaf_1496``, nine sinks) 251.3 ps with the early derate. It is the tree's spread of arrivals (277.3 to 353.0 ps) falling on a path with no slack to give; the tree stage's balance, not the ECO, is where it can be mended.
- The clock insertion delay, 353.0 ps routed (``clock_trials.rst``, last section).
- The ECO's congestion report: the option given to the incremental global route wrote no file, as OpenROAD's change "grt: avoiding generating congestion reports in the incremental GRT stage" intends. A figure for the overflow wants a count of the guides' overflow on the repaired database (not written yet); the option stays in ``flow/eco.tcl`` to no effect and should go, once r23's ECO has ended: a change to any of the ECO's inputs before then makes the ECO start again from its extraction and drops the repaired database.
