r06: placement of the restructured stack, scan and sort, with scan chains
=========================================================================

RTL of commit f5d8cdd: the stack merge fed by per-reference candidate registers in each stack, the sort's rank step through one-hot select registers, the lanes' lambda product in partial-sum rows (first round of the RTL timing work). The flow is that commit's with the scan chains stitched after global placement, the scan enable's tree built in the placement stage, and setup repair with ideal clocks on the worst endpoint, 500 moves at most (the flow of f5d8cdd with the later flow commits d34b3a2, 849206f, 5e3b15b, cbf51ea and 70cfa4b applied on top; the SDC is still f5d8cdd's).

Synthesis and chains
--------------------

Synthesis gave 221,933 cells (from 234,980 before the sort rework), 27.5% of them SLVT. The stitch made eight clk chains of 3,551 or 3,552 flops and a pclk chain of 736, and removed 1,823 tie cells. ``scripts/check_floorplan.py`` passes every check on the global placement, the chain checks included, and so does ``signoff run --early`` (sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3, taps).

Placed timing before repair
---------------------------

Worst setup slack by the unit of the endpoint, at SS with ideal clocks, on the global placement (estimated wires):

.. list-table::
   :header-rows: 1

   * - endpoint unit
     - violating endpoints
     - worst (ps)
     - worst path
   * - ``cost_lane``
     - 201
     - -629
     - ``u_sort`` lane half select to a lane's candidate register
   * - ``stack``
     - 2,607
     - -524
     - ``u_scan/phase`` to a stack entry
   * - ``scan_out``
     - 3
     - -359
     - a chain's last flop to its scan output (now a false path in func)
   * - ``tscale``
     - 1,020
     - -343
     - ``u_scan/tread_entry`` to the stage 1 product
   * - ``scan``
     - 2,068
     - -245
     - ``u_link_in`` beat register to ``u_scan/top_right``
   * - ``sort``
     - 646
     - -217
     - inside the extra search
   * - ``out_valid``, ``in_desc_ready``, ``in_ready``
     - 3
     - -193
     - the core's synchronized reset, which gates the handshakes, to the north and south pins
   * - ``apb_regs``
     - 2
     - -134
     - ``scan_in[7]`` to the first SI of chain 7 (now a false path in func)
   * - ``ctx``
     - 12
     - -3
     - configuration to the fetch row

The stacks' own path is no longer the broadcast of the candidates but the scan phase that selects the group. The lanes' inputs from the sort, 100 to 200 um away in the band above, are now the worst.

After repair
------------

Repair on all 6,558 violating endpoints was stopped after 15 minutes at -483 ps. On the worst endpoint alone, 500 moves took it from -629 to -526 ps:

::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    Design area 37027 um^2 52% utilization.
    u_sort/g_lane[1].first_half[0]$_DFF_P_/QN   g_lane[1].u_cost_lane/candidate[43]$_SDFF_PN1_/D   -525.6
    wns max -525.59
    tns max -1108327.75

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r06
   * - cells after synthesis
     - 236,996
     - 221,933
   * - WNS at SS, placed (ns)
     - -0.706 (no repair)
     - -0.526 (500 repair moves)
   * - TNS at SS, placed (ns)
     - -1,847
     - -1,108
   * - utilization placed
     - 52%
     - 52%

The trial's target (WNS no worse than -0.047 ns) is missed by far. The first round moved the worst path from the stacks to the lanes but left a dozen units at -200 to -600 ps, which repair cannot reach: they are logic depth and distance. The second round (tscale, run r07) and the costing stage that was tried and not taken (see the README) follow from this table.

Tree stage
----------

The tree stage (gate clones, tree on the clock pins' nets only) then ran on this placement. After the tree, with propagated clocks, setup read -604 ps over 7,797 endpoints, and 500 repair moves took it to -561 ps. Hold repair found 4,129 endpoints, the worst at -97 ps on a stack register's SI pin, where the chain runs from a flop under one gate clone to a flop under another. The stage was stopped after 2,340 hold moves (2,808 buffers, worst still -71 ps, total -6.1 ns), to leave the machine to the CI check before landing, so this run has no tree database and no clock report.

::

    [INFO RSZ-0094] Found 7797 endpoints with setup violations.
       0* | ... | -603.636 |  -382730.2 | -1430852.8 |   7797 | g_lane\[3\].u_cost_lane/candidate\[41\]
     500* | ... | -560.690 |  -378283.5 | -1427251.1 |   7797 | g_lane\[1\].u_cost_lane/candidate\[43\]
    [INFO RSZ-0046] Found 4129 endpoints with hold violations.
        0 | ... | -97.242 | -29945.756 | g_stack[4].u_stack/entry_weight[31]$_DFF_P_/SI
     2340 | ... | -71.113 |  -6119.609 | g_stack[4].u_stack/entry_weight[31]$_DFF_P_/SI

The chains cost hold buffers wherever a link crosses between gate clones. Ordering each band by gate clone before location would keep most links under one clone.
