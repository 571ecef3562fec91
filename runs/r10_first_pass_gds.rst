r10: first full pass to GDS and the whole sign-off
==================================================

Run r10 finishes the first full pass that r08 began. It starts from r08's global-routed database (RTL of commit 4a6ed57, flow of commit e16c00c) and runs detailed routing, the ECO stage, fill and the GDS merge on the branch ``r10-route`` (commit 5c08347: the flow of 340e836 with ``DROUTE_END_ITER = 0`` and the RTL of 4a6ed57, so that the sign-off compares the layout with the RTL it was built from). Routing stops after its first iteration on purpose, and the antenna rounds and the ECO's repairs are off, so the database shows every class of layout fault. The synthesized netlist that the sign-off reads was made again from the same RTL (22 minutes); its area, 32,621.77 um2, equals r07's and r08's to the hundredth.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - detailed route, 8 threads, pin access
     - 21
     - 3.4 GB
   * - detailed route, iteration 0
     - 101
     - 92,693 violations, 2.29 m of wire, 2,985,027 vias; 47.2 GB peak with up to 45 GB of swap
   * - antenna check
     - 2
     - 0 net and 0 pin violations (the kit has no antenna rules)
   * - ECO
     - 0
     - repairs off (``ECO_REPAIR = 0``): the routed database is taken unchanged
   * - fill, names, netlist
     - 4
     - 317,970 filler and decap cells; 38,355 um2 of logic, 51% utilization
   * - GDS merge
     - 1
     - the SRAM cell stays empty (the platform's ``GDS_ALLOW_EMPTY``)

``DROUTE_END_ITER = 0`` stopped the router after iteration 0, as intended; in r08 a limit of 1 had let iteration 1 start. With 8 threads in place of 12 the iteration used as much memory as before (42 GB at 20%) and took 101 minutes against 106, because the machine swapped for most of it either way. The violations equal r08's to the marker:

::

    [INFO DRT-0199]   Number of violations = 92693.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    758      0    368      0     99      0     62      0
    EOL                  0      0   6084      0   1646      0    356      0     21      0      1      0      1
    Metal Spacing      244      0   2434      0   5891      0    310      0     69      0     37      0     21
    Recheck             42      0   9842      0   6417      0   1843      0    461      0     78      0      7
    Short                0      2   8122    337   3075     56    467     45    585     28    272      2     61
    eolKeepOut           0      0  35607      0   5225      0   1587      0    120      0      6      0      3
    [INFO DRT-0267] cpu time = 10:51:26, elapsed time = 01:41:42, memory = 43067.93 (MB), peak = 47168.19 (MB)

.. image:: r10_final.png
   :width: 190

.. image:: r10_final_detail.png
   :width: 370

The whole die is routed, with M3 (pink) the densest layer, as global routing predicted (M3 at 60% of its resource in r08; the congestion map is ``r08_congestion.png``). The detail shows the middle of the die with the clock and reset pins on the west edge. Its grey area on the east side holds only filler. Counted in 10 x 40 um tiles of the final database, the logic stands at 55% to 70% in the middle of the die and at 0% to 10% in a strip 20 to 30 um wide along the east edge from 80 to 280 um, and along part of the west edge. Global placement packs the cells to its target density of 0.60 and leaves the rest of a 51.5% core empty at the edges, so the middle carries more wire than an even spread would give it.

Sign-off
--------

The first ``signoff run signoff/mvref.toml --record -j 12`` on the branch's database and GDS (both modes, slow, typical and fast corners) was stopped after 3 h 40 min with 20 checks reported, while the shift mode's constraint audit was still running. We ran it again from the start in the next session, with ``-j 10`` and the pending rows of main (branch ``r10-route``, commit 59d27c4), since the branch still carried the rows of r08 and each check that passes under a stale row fails on it. That run had reported every check but routing and the goals after 5 h, when this work had to land: the routing check, which runs the router's checker over the die in strips at more than one tile size (so that false markers at the tile edges drop out), had finished two passes of about an hour each and was in its third. So ``runs/signoff.csv`` is still not recorded.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what failed, or the figure
   * - lock, design, bench, structure, coverage, mutants, grid, gate-level simulation, RTL against the netlist, parasitics, corners, crossings, power
     - pass
     -
   * - equivalence, placement, macros, constraints (sdc), constrained, exceptions, IR drop, levels, faults
     - pass; only their pending rows of the time failed, and those rows are removed
     - IR drop at TT: VDD 1.01% (7.1 mV), VSS 0.79%, fed over the pin shapes on M8; levels and faults judge nothing here (no hardened block, no fault list)
   * - antenna
     - not judged
     - the kit has no antenna rules
   * - size
     - open
     - 211,660 cells, buffers and ties aside, against 150,000
   * - drc
     - open
     - 19 rules on 165 of the die's 825 windows, among them M4.S.2 (212), M4.AUX.3 (164), M4.S.1 (136), M6.AUX.3 (10), M2.S.6 (9); 94,575 more markers in 18 rules that stock blocks break too
   * - lvs
     - open
     - 5,358 shorts, the router's shorts of its one iteration
   * - slack
     - open
     - setup -0.600 ns at SS (7,294 of 62,626 endpoints, sort to lanes), -0.175 ns at TT; output setup -0.145 ns at ``in_desc_ready`` (SS) and -0.034 ns (TT); hold -0.015 ns at FF on 83 endpoints in both modes (``u_link_in/beat_q`` to the load buffer); the shift mode meets setup
   * - electrical
     - open
     - slew over 0.32 ns on 1,430 pins at SS (1,133 at TT, 1,280 at FF), the worst 5.1 ns at the SE pins of ICG clones: the clones join the scan enable's nets after placement repair, and the tree stage's repair took those nets for constants under the case analysis
   * - clocks
     - open
     - clock-pin slew at TT 154.6 ps against 60 ps on 2,442 of 30,612 pins, in both modes; the tree is built and the port registers are within their bound
   * - routing, goals, record
     - not reported when this work landed
     -

::

    OPEN  clocks       14 of 16 items passed, 11650 s
            fail slew/func/TT: 154.55 ps (at most 60), u_ctx/g_row[1].g_column[6].stored[59]$_DFF_P_/CLK; 2442 of 30612 pins over
    OPEN  slack        36 of 42 items passed, 7674 s
            fail setup/func/SS: -0.60018 ns (at least 0), u_sort/g_lane[1].first_half[0]$_DFF_P_/QN to g_lane[1].u_cost_lane/candidate[43]$_SDFF_PN1_/D; 7294 of 62626 endpoints miss, by 1576 ns in all
            fail hold/func/FF: -0.015272 ns (at least 0), u_link_in/beat_q[117]$_DFF_P_/QN to u_link_in/g_entry[2].stored_payload[117]$_DFF_P_/D; 83 of 61921 endpoints miss, by 0.323 ns in all
    OPEN  lvs          6 of 7 items passed, 6812 s
            fail shorts: 5358 shorts: clknet_leaf_680_clk_regs to out_data[85], in_data[110] to net74335 to net75990, ...
    FAIL  ir           2 of 3 items passed, 13611 s
            fail pending/*: nothing fails under the pending row mvref:ir: remove the row
            note: static, with ideal supplies: VDD over its 25 pin shapes on M8; VSS over its 26 pin shapes on M8

Own checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make floorplan-final``
     - passes: 51.5% utilization (52 +/- 3), aspect 3.95, pins, order, SRAMs, 8 + 1 chains covering 30,598 scan flops
   * - ``make clock-report``
     - fails: insertion delay 434.2 ps against 350, skew 78.4 ps against 80 (the tree is r08's)
   * - ``make vt-share``
     - passes: SLVT 25.34% of 251,979 cells in the final netlist (limit 32%)
   * - ``make scan-flush``
     - passes: every chain flushed on the final netlist with the lengths of the tree stage's chain order (3,732 or 3,733 flops, and 736 in pclk), 0 mismatches and 0 unknowns
   * - ``make reset-x``
     - passes on the RTL of 4a6ed57 (Icarus, both resets together and each alone)
   * - ``make abutment``
     - fails: no short across the seam and no DRC marker in the pair that neither copy has alone (28,192 markers in a copy, 56,384 in the pair, 41 rules), but the halo blockages of the SRAMs reach 0.9 um past the east and west die edges on layer 31/0, since the GDS carries the DEF's blockages. The floorplan now clips them to the core, and ``scripts/check_floorplan.py`` fails any blockage past the core (it finds 4 on this database and none on a new floorplan).
   * - ``make views-check``
     - fails with 4,173 faults at the three corners (limit 10 ps)

The chain report that ``make scan-flush`` reads was written from the tree stage's own chain order of r08 (``4_1_scan_order.txt``), because the build folder of r08 no longer held its stitch report.

The views were written from this database with ``flow/views.tcl``, one corner a session, and compared by ``scripts/check_views.py``. The models differ from the routed macro far beyond 10 ps, and in one direction at each kind of arc: input setup 47 to 57 ps on the APB inputs and 260 ps at ``rst_n``, input hold 24 to 34 ps, output min (the clock-to-output of the hold check) up to 225 ps at ``in_desc_ready``, output max up to 14 ps. We have not yet found the cause.

::

    slow     input  setup   338 rows, worst  +259.72 ps at rst_n rise from clk rise: slack 945.13 routed, 1204.85 model
    slow     input  hold    336 rows, worst   +33.51 ps at apb_paddr[2] fall from pclk rise: slack 218.19 routed, 251.70 model
    slow     output max     834 rows, worst   +12.01 ps at apb_prdata[0] fall from pclk rise
    slow     output min     834 rows, worst  +225.04 ps at in_desc_ready rise from clk rise: clock to output 467.89 routed, 692.93 model
    FAIL: 4173 faults

What follows
------------

- Routing at this size stays out of reach of a clean result on this machine: one iteration takes 100 minutes and all its memory. The RTL must shrink, and the placement should use the whole core: a target density near the utilization (about 0.55 in place of 0.60) spreads the cells into the empty edge strips and takes wire out of the crowded middle, where most M2 and M3 violations are.
- The timing rework of the RTL after r08 (placed paths of r08 grouped by unit in ``make timing-families``) is measured in run r11.
- The sign-off run is to be made whole: started at the beginning of a session with nothing else on the machine, it should end within the session.
- Not run: detailed routing past iteration 0, antenna repair and the ECO's repairs.
