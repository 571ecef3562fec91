r19: the first complete detailed route
======================================

Run r19 takes the RTL of commit 6209cb3 through the flow of commit 099a660 from an empty build folder: r18's flow with the router and the ECO on jemalloc instead of glibc's allocator, and the ECO restarting on DRT-1231. Its ECO ran with the rounds of commit a3bab1a. The run reached its first ECO round, and its build folder was lost with the machine while that round's setup repair ran; its logs went with it, and the figures below were taken from them during the run. Run r20 repeats it on the next machine (``r20_closing.rst``).

Stages to global routing
------------------------

Times and peaks are GNU time's (``logs/STAGE.time``), eight threads (``flow/config.mk``).

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak resident memory
     - result
   * - floorplan, pins
     - 19.6 s, 3.6 s
     -
     - die 134.460 x 530.820 um, as r17 and r18
   * - power grid
     - 141 s
     - 3.4 GB
     -
   * - scan swap
     - 8.4 s
     -
     -
   * - global placement
     - 555 s
     - 3.6 GB
     -
   * - placement with repair
     - 299 s
     - 2.7 GB
     - setup -1.82 ps, TNS -5.06 ps at SS
   * - clock tree with repair
     - 1,379 s
     - 5.4 GB
     - setup -10.05 ps, TNS -46.35 ps; hold +4.04 ps at FF
   * - shift-mode hold
     - 155 s
     -
     - hold in shift from -159.34 ps to +5.03 ps
   * - global routing with repair
     - 2,553 s
     - 9.2 GB
     - no overflow; setup -3.68 ps, TNS -18.34 ps at SS; hold +5.01 ps at FF; 253 buffers, 218 cells resized, 75 hold buffers; 37,125 um2, 53%; 224,332 cells

Every figure to the shift-mode hold stage equals r17's and r18's. Global routing does not: r18 ended its repair at -0.16 ps and TNS -0.32 ps from the same database and flow files, r19 at -3.68 ps and -18.34 ps. The cause was not found; r18's global routing log was lost with its machine, so the two repairs could not be compared move by move. Run r20 shows whether the stage repeats on one flow and RTL (``r20_closing.rst``).

Global route usage: M2 51.35%, M3 67.53%, M4 30.48%, M5 48.54%, M6 7.89%, M7 18.04%. The congestion map (``r19_congestion.png``) is hottest in the lower middle, the stack and sort region, as in r14, r16 and r18.

Detailed routing
----------------

Twelve threads, no iteration limit, jemalloc with the settings of ``ROUTE_MALLOC_CONF``. Pin access took 3 min 51 s.

.. list-table::
   :header-rows: 1

   * - iteration
     - markers after it
     - wall time
   * - 0
     - 64,729
     - 21 min 33 s
   * - 1
     - 11,078
     - 27 min 1 s
   * - 2
     - 8,390
     - 13 min 1 s
   * - 3
     - 289
     - 6 min 23 s
   * - 4
     - 17
     - 49 s
   * - 5
     - 0
     - 4 s

The router reported the route complete with no violation (DRT-0198) after 4,511.6 s (75 min), with 2,100,943 um of wire. The sign-off's routing, DRC and LVS checks were not run on it. Iterations 0 and 1 took 49 minutes, against r18's 90 (31.6 and 58.5 minutes): with glibc the router had paged through most of iteration 1 (``r18_closing.rst``, section Memory).

Memory: the resident peak was 47.8 GB and swap use reached 18.6 GB; swap was in use during 64 of the route's 76 minutes. jemalloc cut the demand (r18: up to 70.8 GB with 33.5 GB swapped) but not below the machine's 47.2 GB, so a route that fits without swapping is still open. The cause stands as in r18: the router keeps every tile's worker of a checkerboard group until the group is written back, and the group's size is not a setting of the flow.

ECO, round 0
------------

The extraction of the routed database (``flow/eco_extract.tcl``, its own session) took 128 s and 1.7 GB and wrote a SPEF of 440 MB for 223,607 nets. On it, at the flow's corners:

.. list-table::
   :header-rows: 1

   * - check
     - after global routing (flow's estimate)
     - routed, extracted
   * - setup at SS
     - -3.68 ps, TNS -18.34 ps
     - -25.02 ps, TNS -1,341 ps, 232 endpoints
   * - hold at FF
     - +5.01 ps
     - -2.47 ps, 70 endpoints

The setup misses lie in the sort (``u_sort``): the extra search's ``row_mv_q``, ``col_high_sum`` and the ranked list's ``ranked_mv`` from the stacks' entries. The hold misses are register paths in the sort, the extra search, the above-row fetch, tscale and the context's stored shift registers. The round inserted 67 hold buffers and was in its setup repair of the 232 endpoints when the machine was lost.

ECO changes tried on the kit's gcd design
-----------------------------------------

The ECO of commits 5b19270 and a3bab1a was tried on a routed copy of the kit's gcd design before r19's ECO ran:

- Extracting in the session that had run the detailed route left untouched nets broken for the next route (DRT-0206); the extraction now runs in a session of its own (``flow/eco_extract.tcl``).
- Repair with the SPEF as the only parasitics stopped with RSZ-0074 or crashed; the ECO now sets the global route as the estimate first and reads the SPEF over it.
- The slack that ``worst_slack_cmd`` returns is in seconds, and the window compared it with ps; it is now converted with ``sta::time_sta_ui``.
- With those fixes, hold on gcd went from -31.55 ps to +12.41 ps in one round. Setup repair did not improve gcd: the nets that the repair changes are judged on the global route's estimate, so a round can believe a path repaired that the next extraction shows failing, which is why the ECO runs in rounds (``ECO_ROUNDS``), each on the extraction of the round before.
- The restart on DRT-1231 was not met on gcd and is untried.
