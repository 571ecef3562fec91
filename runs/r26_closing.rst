r26: the tree stage's balance with the balance nets named apart
================================================================

Run r26 takes r24's placement (the RTL of commit 4d0909b, the shift SDC of commit a19a4eb, the flow of commit 0a276ac up to detailed placement; those stages kept from r24's build folder by their content digests) through the tree stage of commit 9722229 and every stage after it. It is r25 (``runs/r25_closing.rst``) with the balance nets named ``clkbal_<clock>_<n>_net``, apart from their buffers, so that a SPEF reader places their inner nodes. Threads as committed: eight for each stage, twelve for the router.

Tree stage
----------

The stage took 1,666 s (5.3 GB). Its figures equal r25's: the same 945 balance buffers on ``clk`` and 62 on ``pclk``, none taken out; setup -7.59 ps (TNS -21.77 ps) and hold +4.90 ps at the stage's end; its setup report equal to r25's line for line once the net names are set aside. ``make clock-report CLOCK_ODB=build/mvref/4_1_cts.odb`` at commit 9722229 (estimated parasitics, SS):

.. code-block:: text

   insertion delay 343.4 ps (limit 350) at g_stack[0].u_stack/entry_mv[137]$_DFFE_PN_/CLK
   earliest arrival 285.5 ps at g_lane[0].u_cost_lane/candidate[49]$_SDFF_PN1_/CLK
   skew 57.9 ps (limit 80)
   PASS

Shift-mode hold
---------------

327 s (5.2 GB): hold in the shift mode from -120.66 ps to +5.01 ps with 71 hold buffers, as in r25.

Global routing
--------------

The stage ran again in the next session on the same build folder, its inputs unchanged: 4,525 s wall, 8.8 GB resident. Its figures equal r25's: no overflow (M2 52.60%, M3 57.12% of their resources), design area 36,893 um2 (53%), and the flow's estimate at its end setup -18.77 ps (TNS -178.10 ps) and hold +4.91 ps; the worst setup paths run from ``u_link_in/read_pointer[0]`` to the enables of the context's clock-gate clones (``u_ctx/g_row[3].g_column[4].u_cell_gate/u_icg_clone_18``).

Detailed routing
----------------

5,397 s wall (the router's own count 1 h 23 min), 48.9 GB resident at peak with 17.3 GB swapped. Violations by iteration 68,086, 11,637, 8,607, 366, 17 and 0, as in r25; wire 1,858,162 um.

``make clock-report CLOCK_ODB=build/mvref/5_2_route.odb`` at commit 7cd1612 (routed wires extracted with the kit's rules, SPEF read strictly, no reader warning):

.. code-block:: text

   sinks 30144, of which SRAM clock pins 4
   insertion delay 347.2 ps (limit 350) at g_stack[0].u_stack/entry_mv[137]$_DFFE_PN_/CLK
   earliest arrival 279.2 ps at g_lane[0].u_cost_lane/candidate[49]$_SDFF_PN1_/CLK
   skew 68.0 ps (limit 80)
   PASS

The figures equal those that r25's routed database gave with its balance nets' inner nodes dropped, so on this tree the dropped nodes had moved no extreme.

ECO
---

Extraction of the routed block (134 s, 1.7 GB): setup -25.85 ps (TNS -978.33 ps), hold -4.74 ps, 76 pins over their slew limit. The worst setup paths run from ``g_stack[0].u_stack/entry_mv[56]`` to ``u_sort/ranked_mv[218]``, the worst hold path inside ``u_tscale``. The round's design repair, estimated on the global route, put 60 buffers into 45 nets and resized one cell, leaving no pin over its slew or capacitance limit.
Hold repair then put in 204 hold buffers for 208 endpoints (+5.02 ps on its estimate), and setup repair under the 15 ps margin worked on the worst 68 of 344 endpoints under it: 127 buffers, 332 cells resized (256 of them to another Vt), one clone, four pin swaps, ending at +13.29 ps on its estimate (margin not met; r24's ended at +9.57 ps). The round took 1,880 s and 8.6 GB and destroyed 220,809 wires for the full reroute.

The full reroute took 5,885 s, 48.9 GB resident at peak with 18.2 GB swapped; violations by iteration 68,397, 11,469, 8,894, 355, 32 and 0; wire 1,858,506 um. The extraction of the rerouted block (round 1, report only) read setup -4.50 ps (TNS -10.44 ps, four endpoints: ``u_sort/g_state_slice[13].select_n[8]`` to ``u_sort/ranked_mv[232]`` and ``[102]`` at -4.5 and -4.2 ps, two more at -1.6 and -0.1 ps), hold +1.23 ps (inside ``u_ctx``), and 4 pins over their slew limit (r24 at the same point: -3.05 ps, +3.04 ps, 47 pins). Finish and GDS followed (01:52 UTC).

.. image:: r26_final.png
   :alt: Run r26 after routing and fill: SRAM band at the top, logic below


Own checks on the final database
--------------------------------

At commit 7cd1612, on 6_final.odb:

.. code-block:: text

   make clock-report (routed wires extracted, SPEF read with no reader warning, SS)
   insertion delay 349.1 ps (limit 350) at g_stack[0].u_stack/entry_mv[137]$_DFFE_PN_/CLK
   earliest arrival 278.6 ps at g_lane[0].u_cost_lane/candidate[49]$_SDFF_PN1_/CLK
   skew 70.5 ps (limit 80)
   SRAM clock arrivals 296.0, 312.9, 300.6, 316.1 ps
   PASS

   make vt-share
   PASS: SLVT 24.83% of 223252 cells (limit 32.0%)

   make floorplan-final
   PASS  utilization: 52.7% of the core (cells 34122 um2, macros 2809 um2), expected 52.0 +/- 3 (when routed)
   PASS  aspect ratio: height/width 3.95 (134.46 x 531.36 um), allowed 3.5 to 4.5
   (pins, layers and chains: every line PASS)

   make scan-flush
   chain 8 length 736 compared 257 mismatches 0 unknown 0 PASS
   PASS

The ECO moved the latest register 1.9 ps later (347.2 ps before it) and the earliest 0.6 ps earlier.

Sign-off timing checks
----------------------

``signoff run signoff/mvref.toml --only slack,electrical,clocks,parasitics,corners --out`` a folder of its own, ``-j 10``, at commit 7cd1612 (started 01:52 UTC; slack, electrical, parasitics and corners reported by 02:37); the verdict lines are in ``r26_signoff_timing.txt``:

- slack OPEN, 41 of 42: setup in func at SS -4.503 ps on 4 of 64,710 endpoints (10.44 ps in all): ``u_sort/g_state_slice[13].select_n[8]`` to ``u_sort/ranked_mv[232]`` (-4.5 ps) and ``[102]`` (-4.2 ps), ``g_stack[0].u_stack/entry_mv[198]`` to ``u_sort/ranked_mv[64]`` (-1.6 ps), ``g_lane[0].u_cost_lane/class_row[8]`` to ``candidate_later[3]`` (-0.1 ps). Worst hold +1.2 ps at FF in both modes (``u_ctx/g_row[3].g_column[0].stored[54]`` to ``u_ctx/g_row[0].g_column[6].stored[4]``), +15.2 ps at TT, +27.4 ps at SS.
- electrical OPEN, 7 of 13: 2 pins over their slew limit in each mode and corner; at SS ``u_sort/_39632_/A`` and ``u_sort/place42033/A`` at 0.3582 ns against 0.32 ns (0.3323 ns at TT), at FF two SE pins of the context's clock-gate clones at 0.3214 and 0.3212 ns.
- parasitics PASS (3 of 3), corners PASS (11 of 11); the clocks check was still running (its audit of func at SS) when this record was committed.

Against r24's final database: setup 1.5 ps worse (-3.047 ps on 2 endpoints), hold 1.8 ps less margin (+3.0 ps), 2 pins over their slew limit against 46, skew 70.5 ps against 83.5 ps.

Status
------

At the commit that brings this record r26 has its final database and GDS (build folder /var/cache/mvref-r26, kept outside the repository). Not yet run on it: the whole ``make signoff``, the hand-off views with ``make views-check`` and ``make port-slack``, and ``make abutment``. The setup miss is 1.5 ps over r24's; no repair of the final database has been made.
