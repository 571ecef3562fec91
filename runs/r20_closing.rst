r20: r19 again, through the ECO
===============================

Run r20 is run r19 again on the next machine: the RTL of commit 6209cb3, the flow of commit a3bab1a (r19's flow to the route, commit 099a660, and the ECO in rounds of commits 5b19270 and a3bab1a), from synthesis on an empty build folder. r19 (``r19_closing.rst``) completed its detailed route and was lost with its machine during the first ECO round.

Stages to global routing
------------------------

Times and peaks are GNU time's (``logs/STAGE.time``); synthesis from the build folder's file times. Eight threads (``flow/config.mk``).

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak resident memory
     - result (``reports/STAGE_summary.txt``, stage logs)
   * - synthesis
     - 10 min 22 s
     -
     - 31,729 um2 of cells (``synth_stat.txt``)
   * - floorplan, pins, grid, scan swap
     - 3 min 10 s
     - 3.4 GB
     - die 134.460 x 530.820 um
   * - global placement
     - 9 min 33 s
     - 3.6 GB
     -
   * - placement with repair
     - 5 min 3 s
     - 2.7 GB
     - setup -1.82 ps, TNS -5.06 ps at SS; 92 buffers, 281 cells resized; 35,349 um2, 51%
   * - clock tree with repair
     - 24 min 4 s
     - 5.4 GB
     - setup -10.05 ps, TNS -46.35 ps; hold +4.04 ps at FF; 202 buffers, 1,234 resized, 582 hold buffers; 37,083 um2, 53%
   * - shift-mode hold
     - 2 min 46 s
     - 4.5 GB
     - hold in shift from -159.34 ps to +5.03 ps with 176 buffers
   * - global routing with repair
     - 42 min 32 s
     - 9.2 GB
     - no overflow; setup -0.81 ps, TNS -0.84 ps at SS; hold +5.02 ps at FF; 248 buffers, 258 resized, 92 hold buffers; 37,126 um2, 53%

To the shift-mode hold stage every figure equals r17's, r18's and r19's.

Global routing does not repeat
------------------------------

Three runs of the global routing stage on the same ``4_2_shift_hold.odb`` (the same figures to the picosecond and the same buffer counts in every stage before) ended apart:

.. list-table::
   :header-rows: 1

   * - run
     - M2, M3, M4, M5, M6, M7 usage before repair
     - setup, TNS at SS after repair
     - hold at FF, hold buffers
   * - r18
     - 51.4%, 67.5%, 30.4%, 48.3%, 7.9%, 18.4%
     - -0.16 ps, -0.32 ps
     - +5.00 ps, 79
   * - r19
     - 51.35%, 67.53%, 30.48%, 48.54%, 7.89%, 18.04%
     - -3.68 ps, -18.34 ps
     - +5.01 ps, 75
   * - r20
     - 51.43%, 67.51%, 30.46%, 48.52%, 7.88%, 18.05%
     - -0.81 ps, -0.84 ps
     - +5.02 ps, 92

The layer usage of the first global route, before any repair, already differs, so the global router itself does not give one result for one input at eight threads; the repair then starts from other wire estimates and ends elsewhere. The stages before it repeat exactly. A run record therefore names its own global routing figures, and a stage from global routing on is compared between runs only by its figures, not by equality.

Detailed routing
----------------

Twelve threads, no iteration limit, jemalloc (``ROUTE_MALLOC_CONF``), from r20's own global route. Pin access took 4 min 3 s.

.. list-table::
   :header-rows: 1

   * - iteration
     - r19 markers, wall time
     - r20 markers, wall time
   * - 0
     - 64,729, 21 min 33 s
     - 64,016, 24 min 7 s
   * - 1
     - 11,078, 27 min 1 s
     - 11,040, 31 min 11 s
   * - 2
     - 8,390, 13 min 1 s
     - 8,263, 14 min 31 s
   * - 3
     - 289, 6 min 23 s
     - 335, 7 min 8 s
   * - 4
     - 17, 49 s
     - 16, 53 s
   * - 5
     - 0, 4 s
     - 0, 8 s

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 12:54:27, elapsed time = 01:18:47, memory = 3919.02 (MB), peak = 47809.18 (MB)
   Total wire length = 2094436 um.

The stage took 5,086 s (85 min) with the router's setup and the database written. Wire by layer: M2 318,606 um, M3 729,773, M4 359,549, M5 492,097, M6 58,878, M7 135,531. The second route of the same design in a row ends clean after six iterations, so the route converges at this placement and these global routing budgets; it repeats r19's course within a few percent of markers and time, not exactly, because the global routes differ.

Memory (``logs/5_2_route.mem``, once a minute): GNU time's resident peak 48.96 GB; the largest resident sample 47.7 GB and the largest swapped 18.2 GB (46.5 GB resident at that minute); swap in use in 73 of the 86 samples. As in r19, jemalloc keeps the route from paging through its whole length (r18), but the route does not fit the machine's 47.2 GB without swap.

Clock tree, routed and extracted
--------------------------------

``make clock-report`` on the routed database with the ECO's extraction of it (``CLOCK_ODB=5_3_eco_0.odb CLOCK_SPEF=5_3_eco_0.spef``, the database before any ECO change):

.. code-block:: text

   sinks 30143, of which SRAM clock pins 4
   parasitics read from build/mvref/5_3_eco_0.spef
   insertion delay 353.9 ps (limit 350) at g_stack[4].u_stack/entry_mv[142]$_DFFE_PN_/CLK
   earliest arrival 279.9 ps at g_stack[1].u_stack/candidate_mv[42]$_DFF_P_/CLK
   skew 74.0 ps (limit 80)
   FAIL: insertion delay 353.9 ps over 350

After the tree stage, on estimated wires, the same tree read 348.5 ps and 65.5 ps (r18, whose tree r20 repeats). Routing added 5.4 ps of insertion and 8.5 ps of skew, against r14's 0.5 ps and 20.2 ps with its tree on M5 and M6: the tree on M6 and M7 keeps the shape that was balanced, and the skew now meets the specification routed. The insertion delay misses by 3.9 ps; the tree stage left only 1.5 ps of margin on estimated wires, so the fix belongs in the tree (a shallower trunk or larger buffers on its upper levels), which no run has tried yet.

ECO
---

The first attempt of the ECO was killed by the kernel out of memory during its route (``make: *** [flow/flow.mk:159: eco] Error 137``). A sign-off routing check on the routed database (``signoff run --only routing -D stage=5_2_route``, three cores) had been started beside it; the ECO's router reached 34 GB 10% into its first iteration, and the check's tile sessions held about 18 GB. The check was stopped and the ECO started again alone. Its first round repeated the first attempt's figures and repair move for move.

Round 0, on the routed database (extraction 127 s, 1.7 GB):

.. list-table::
   :header-rows: 1

   * - check
     - after global routing (flow's estimate)
     - routed, extracted
   * - setup at SS
     - -0.81 ps, TNS -0.84 ps
     - -28.68 ps, TNS -1,877.98 ps, 239 endpoints
   * - hold at FF
     - +5.02 ps
     - -8.89 ps, 101 endpoints

The worst setup path runs from a stack's entry to the sort's ranked list (``reports/5_3_eco_0_setup.txt``):

.. code-block:: text

   Startpoint: g_stack[0].u_stack/entry_mv[223]$_DFFE_PN_
   Endpoint: u_sort/ranked_mv[54]$_DFF_P_
    340.5  340.5   clock network delay (propagated)
     81.1  724.2 v u_sort/place36126/Y (BUFx2_ASAP7_75t_L)
   1200.6   data arrival time
    265.4 1208.4   clock network delay (propagated)
    -28.0 1180.4   clock uncertainty
     19.1 1199.5   clock reconvergence pessimism
    -28.7   slack (VIOLATED)

The launch register's clock arrives 75.1 ps after the capture register's (56.0 ps after reconvergence pessimism), near the whole skew of the tree, so the stack-to-sort paths carry the skew against them; the others of the worst five end in the extra search's lists and an SRAM's write data. The worst hold paths are register paths in the extra search, tscale and the stacks.

Repair in round 0: 103 hold buffers; for setup, 50 buffers, 107 cells resized (44 larger, 63 to a faster threshold), pins swapped on 14 cells, one cell cloned and 5 buffers removed, after which the repair's own estimate read +0.106 ps with no failing endpoint. 649 signal nets were left without a wire for the router.

The ECO's route is not local: OpenROAD's router visits every tile in its first iteration, even with every other net routed. That iteration took 21 minutes and up to 43.7 GB and left 1,814 markers, which the following iterations work down.

The route of round 0 stopped in its third iteration (87 markers after the second) with DRT-1231 on ``g_lane[3].u_cost_lane/candidate[59]$_SDFF_PN1_/SI``, a scan input of a cell that the repair did not change. The ECO's restart path ran for the first time on mvref: that pin's net lost its wire and the route began again, and a route's restart visits every tile again (1,898 markers after its first iteration, 21 minutes). The second route reached 1,898 and then 169 markers and stopped in its third iteration again, with DRT-1231 on another pin, ``u_tscale/g_stage3[2].g_reference[5].col_words[24]$_DFF_P_/D``, which the repair had not changed either, and the route began a third time. The error moves from pin to pin, so restarting with one more net unrouted does not converge on this design at about 45 minutes a restart; why the router loses an access point that the full route had found was not determined.

State at the end of this record
-------------------------------

The session ended with round 0's third route in its first iteration. No ECO round had finished, so ``5_3_eco.key`` (commit 1ca4047) keeps nothing yet, and the next ``make gds`` in this build folder starts the ECO again from the routed database, which it keeps with the route's stamp. Not yet run on r20: the rounds after round 0, finish and GDS, the sign-off, ``make views``, the abutment check and the scan flush on the final netlist.
