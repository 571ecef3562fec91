mvref runs
==========

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with the func constraints, 5% derates and 28 ps setup uncertainty, and rests on the SRAM's typical-only view (an estimate). A dash means the stage was not reached or the figure not measured.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - 5a80c08
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 29,307 logic, 2,752 SRAM
     - ``r01_synthesis.rst``
   * - r02
     - 7c41952
     - detailed placement
     - -0.687 (scan enable at 0); -2.679 as the flow reported
     - -1,890; -25,515
     - not run
     - not run
     - not run
     - 35,114 placed, 57.9% utilization
     - ``r02_placement.rst``
   * - r03
     - 3d4dc60
     - detailed placement
     - -0.706
     - -1,847
     - not run
     - not run
     - not run
     - 52% utilization, die 137.1 x 541.6 um
     - ``r03_placement.rst``
   * - r04
     - b2ebc4d
     - clock tree (r03 placement)
     - -0.777 (no setup repair)
     - -2,371
     - +0.004 at FF
     - not run
     - not run
     - 40,472, 56% utilization
     - ``r04_clock_tree.rst``
   * - r05
     - b2ebc4d, place fix 998fa8d
     - global route (detailed route killed, out of memory)
     - -0.777 (no setup repair)
     - -2,371
     - +0.004 at FF (placement estimate)
     - 0 (after the scan-enable tree)
     - not reached
     - 40,472 before routing
     - ``r05_routing_trial.rst``
   * - r06
     - f5d8cdd with the flow commits d34b3a2 to 70cfa4b
     - detailed placement; tree stage stopped in hold repair
     - -0.526 placed (ideal clocks, 500 repair moves); -0.561 after the tree
     - -1,108 placed; -1,427 after the tree
     - -0.071 at FF after 2,340 hold moves (stopped)
     - -
     - -
     - 37,027, 52% utilization, die 135.8 x 536.5 um
     - ``r06_placement.rst``
   * - r07
     - 4a6ed57 with the repair settings of cbf51ea and 70cfa4b
     - detailed placement
     - -0.557 (ideal clocks, 500 repair moves)
     - -911
     - -
     - -
     - -
     - 37,344, 50% utilization, die 138.7 x 548.1 um
     - ``r07_placement.rst``
   * - r08
     - 4a6ed57 (RTL), flow of e16c00c
     - detailed route, iteration 1 stopped at 10%
     - -0.609 (global route, propagated clocks)
     - -1,391
     - +0.005 at FF (global route)
     - 0
     - 92,693 after iteration 0
     - 38,355, 51% utilization
     - ``r08_first_pass.rst``
   * - r09
     - ff06aac
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 222,656 cells, 32,289 um2 with the SRAMs, 31.6% SLVT
     - none (synthesis only, figures in doc/plan.rst, Size)
   * - r10
     - r08's global route (RTL 4a6ed57); branch r10-route, 5c08347 and 23867d7
     - GDS after one detailed routing iteration; whole sign-off
     - -0.600 (sign-off, SS, extracted)
     - -1,576
     - -0.015 at FF, 83 endpoints (sign-off)
     - 0
     - 92,693 router markers; 19 rules fail in the sign-off deck (165 of 825 windows), LVS 5,358 shorts
     - 38,355, 51.5% utilization, die 138.7 x 548.1 um
     - ``r10_first_pass_gds.rst``, ``r10_views.rst``
   * - r11
     - f968a09 (RTL), flow of 8d70a72
     - clock tree with setup and hold repair
     - +0.0008 placed (ideal clocks); -0.010 after the tree
     - 0 placed; -0.16 after the tree
     - +0.005 (5 ps margin, 1,091 buffers)
     - -
     - -
     - 214,530 cells synthesized; 35,085 placed, 48% utilization; 35,959 after the tree, 49%; die 137.3 x 542.7 um
     - ``r11_placement.rst``
   * - r12
     - 900afae (RTL), flow of 0b14f6b
     - global routing with repair
     - -0.031 placed; -0.035 after the tree; -0.040 after global routing
     - -0.11 placed; -2.59 after the tree; -3.21 after global routing
     - +0.005 at FF
     - 0 on every layer (M3 62%)
     - -
     - 215,388 cells synthesized; 35,539 placed, 49%; 36,501 after global routing, 50%
     - ``r12_clock_tree.rst``
   * - r13
     - 44e2b66 (RTL), flow of 0b14f6b
     - clock tree with setup and hold repair
     - -0.017 placed; -0.017 at the end of setup repair after the tree; -0.053 in the stage's report after hold repair
     - -0.42 placed; -26.5 in the stage's report
     - +0.005 at FF (1,141 buffers)
     - -
     - -
     - 215,390 cells synthesized; 35,563 placed, 49%
     - ``r13_reset_copies.rst``
   * - r14
     - 00a5ce1 (RTL), flow of 0530f3c
     - GDS after one detailed routing iteration; whole sign-off
     - -0.0002 placed; -0.018 after the tree; -0.001 after global routing; -0.042 routed (sign-off, SS, extracted)
     - -0.0002 placed; -0.059 after the tree; -0.002 after global routing; -2.548 routed (sign-off)
     - +0.005 at FF after global routing (625, 220 in shift and 57 buffers); routed -0.009 at FF and -0.043 in shift at SS (sign-off)
     - 0 on every layer (M3 51%)
     - 84,803 router markers; sign-off: 63,822 checker markers, 12 rules in 154 of 770 windows, LVS 5,380 shorts
     - 215,545 cells synthesized; 35,291 placed, 48%; 36,876 routed, 50%
     - ``r14_first_pass.rst``
   * - r15
     - 98addf9 (RTL and flow)
     - global routing, stopped during its setup repair when the session ended (not recorded further)
     - -0.004 placed; -0.016 after the tree
     - -0.016 placed; -0.039 after the tree
     - +0.004 at FF after the tree
     - -
     - -
     - 212,159 cells synthesized (the netlist of r16); 35,315 placed, 49%
     - none (superseded by r16)
   * - r16
     - 98addf9 (RTL), flow of e5f68be
     - detailed routing, stopped at the start of its fourth iteration
     - -0.035 placed; -0.015 after the tree; -0.003 after global routing
     - -0.182 placed; -0.054 after the tree; -0.010 after global routing
     - +0.005 at FF after global routing (740, 187 in shift and 10 buffers)
     - 0 on every layer (M3 68% of a 0.40 budget)
     - router markers 63,350, 10,474 and 7,230 after its first three iterations
     - 212,159 cells synthesized; 35,338 placed, 51%; 37,035 after global routing, 53%
     - ``r16_closing.rst``
   * - r17
     - 6209cb3 (RTL and flow)
     - global routing; its build folder was lost with the machine before detailed routing
     - -0.002 placed; -0.010 after the tree
     - -0.005 placed; -0.046 after the tree
     - +0.004 at FF after the tree
     - -
     - -
     - die 134.460 x 530.820 um
     - none (figures in ``r18_closing.rst``)
   * - r18
     - 6209cb3 (RTL), flow of 01304c9, routing from b7211bb
     - detailed routing: a first attempt stopped in iteration 2, a second from the global route with snapshots that repeated it and was stopped with the session in iteration 2 (snapshot after iteration 1 kept)
     - -0.002 placed; -0.010 after the tree; -0.0002 after global routing
     - -0.005 placed; -0.046 after the tree; -0.0003 after global routing
     - +0.005 at FF after global routing (582, 176 in shift and 79 buffers)
     - 0 on every layer (M3 67%)
     - router markers 64,115 and 10,777 after its first two iterations
     - 212,716 cells synthesized; 35,349 placed, 51%; 37,123 after global routing, 53%
     - ``r18_closing.rst``
   * - r19
     - 6209cb3 (RTL), flow of 099a660, ECO of a3bab1a
     - detailed routing complete; lost with the machine in the first ECO round
     - -0.002 placed; -0.010 after the tree; -0.004 after global routing; -0.025 routed and extracted (flow's extraction)
     - -0.005 placed; -0.046 after the tree; -0.018 after global routing; -1.341 routed and extracted
     - +0.005 at FF after global routing; -0.0025 routed and extracted
     - 0 on every layer (M3 67.5%)
     - router: 0 markers after six iterations (75 min); sign-off's routing, drc and lvs not run
     - 37,125 um2 after global routing, 53%; 224,332 cells
     - ``r19_closing.rst``
   * - r20
     - 6209cb3 (RTL), flow of a3bab1a
     - detailed routing complete; ECO round 0 routing its repairs when recorded
     - -0.002 placed; -0.010 after the tree; -0.0008 after global routing; -0.029 routed and extracted before the ECO (flow's extraction)
     - -0.005 placed; -0.046 after the tree; -0.0008 after global routing; -1.878 routed and extracted
     - +0.005 at FF after global routing (582, 176 in shift and 92 buffers); -0.0089 routed and extracted
     - 0 on every layer (M3 67.5%)
     - router: 0 markers after six iterations (85 min); sign-off's routing, drc and lvs not run
     - 37,126 um2 after global routing, 53%
     - ``r20_closing.rst``
   * - r21
     - 6209cb3 (RTL), r20's stages to the route (flow of a3bab1a), ECO of d8addbc, finish, GDS and checks at 6fc1cdb
     - GDS; sign-off stopped with the machine about two hours in (electrical failed, slack open, six checks not reported)
     - -0.013 after the ECO's full reroute (flow's extraction; sign-off -0.01325 on 86 endpoints)
     - -0.363 after the ECO (flow's extraction and sign-off)
     - +0.002 at FF after the ECO; every hold scene met in the sign-off, shift included
     - r20's global route
     - ECO reroute: 0 markers after seven iterations (85 min of routing, round 107 min, 48.9 GB resident, 25.8 GB swapped); sign-off drc and lvs passed, routing not reported
     - 37,140 um2 routed, 53.1%; 224,494 cells
     - ``r21_closing.rst``
   * - r22
     - 6209cb3 (RTL), flow of 1720fa4, ECO of 6b9cbaa
     - detailed routing complete; ECO round 0's repair stopped with the session
     - -0.0025 after global routing; -0.0327 routed and extracted before the ECO (flow's extraction)
     - -0.0045 after global routing; -2.009 routed and extracted
     - +0.005 at FF after global routing; -0.0049 routed and extracted
     - 0 on every layer (M3 67.6%)
     - router: 0 markers after eight iterations (86 min, 48.9 GB resident, 19.3 GB swapped); 88 pins over their slew limit routed (r21: 278 after its ECO)
     - 37,137 um2 after global routing, 53%
     - ``r22_closing.rst``
   * - r23
     - 6209cb3 (RTL), flow of 1720fa4, ECO of 9e51750
     - detailed routing complete; ECO round 0 repaired, its route stopped with the session and the build folder lost
     - -0.0016 after global routing; -0.0342 routed and extracted before the ECO (flow's extraction); +0.015 on the ECO repair's estimate
     - -0.0061 after global routing; -1.897 routed and extracted
     - +0.005 at FF after global routing; -0.0088 routed and extracted
     - 0 on every layer after global routing (M3 67.5%); the ECO's incremental global route left overflow (no figure)
     - router: 0 markers after six iterations (83 min, 48.9 GB resident, 19.8 GB swapped); 37 pins over their slew limit routed
     - 37,138 um2 after global routing, 53%
     - ``r23_closing.rst``
   * - r24
     - 4d0909b (RTL), flow of 0a276ac, shift SDC of a19a4eb; sign-off at 3787f65
     - final database and GDS; make signoff: SIGNOFF FAIL (crossings, the configuration's, mended in 1f2478f), slack and electrical open, 25 checks passed
     - -0.0015 after global routing; -0.0263 routed and extracted before the ECO (sign-off and flow's extraction alike); +0.0096 on the ECO repair's estimate; -0.00305 after the ECO (flow's extraction and sign-off, 2 endpoints)
     - -0.0078 after global routing; -1.368 routed and extracted (sign-off); -0.0047 after the ECO (sign-off)
     - +0.005 at FF after global routing; -0.0063 routed and extracted (sign-off, both modes); +0.0030 after the ECO (flow's extraction and sign-off)
     - 0 on every layer after global routing (M3 57.2%)
     - router: 0 markers after eight iterations (87 min, 48.9 GB resident, 17.8 GB swapped); ECO reroute 0 markers after six iterations (83 min, 19.4 GB swapped); sign-off drc, lvs and routing passed; 46 pins over their slew limit at SS after the ECO (sign-off)
     - 36,708 um2 after global routing, 52%; 52.5% routed
     - ``r24_closing.rst``
   * - r25
     - 4d0909b (RTL), r24's stages to detailed placement, tree stage of d649427
     - detailed routing complete; ECO round 0 stopped in its repair (balance nets named as their buffers, SPEF inner nodes lost; mended in 9722229)
     - -0.00759 after the tree; -0.01877 after global routing (clock-gate enables); -0.02585 routed and extracted before the ECO (flow's extraction, balance nets without inner wire)
     - -0.02177 after the tree; -0.1781 after global routing; -0.868 routed and extracted
     - +0.0049 at FF after the tree and after global routing; -0.0050 routed and extracted
     - 0 on every layer after global routing (M3 57.1%)
     - router: 0 markers after six iterations (94 min, 48.9 GB resident, 18.4 GB swapped); clock skew 57.9 ps at the tree stage (estimated), 68.0 ps routed (balance nets without inner wire)
     - 36,893 um2 after global routing, 53%
     - ``r25_closing.rst``
   * - r26
     - 4d0909b (RTL), r24's stages to detailed placement, flow of 9722229 from the tree stage; timing checks at 7cd1612
     - final database and GDS; sign-off's timing checks alone (slack and electrical open); whole sign-off not run
     - -0.00759 after the tree; -0.01877 after global routing; -0.02585 routed and extracted before the ECO (flow's extraction); +0.0133 on the ECO repair's estimate; -0.0045 after the ECO (flow's extraction and sign-off, 4 endpoints)
     - -0.178 after global routing; -0.978 before the ECO; -0.0104 after the ECO (sign-off)
     - +0.0049 at FF after global routing; -0.0047 before the ECO; +0.0012 after the ECO (flow's extraction and sign-off, both modes)
     - 0 on every layer after global routing (M3 57.1%)
     - router: 0 markers after five iterations (90 min, 48.9 GB resident, 17.3 GB swapped); ECO reroute 0 markers after five iterations (98 min, 18.2 GB swapped); 2 pins over their slew limit at SS after the ECO (sign-off)
     - 36,893 um2 after global routing, 53%; 52.7% routed
     - ``r26_closing.rst``
