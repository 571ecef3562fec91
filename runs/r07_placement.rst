r07: placement with the reworked projection
===========================================

RTL of commit 4a6ed57: r06's RTL plus the second round on ``tscale`` (the stage 1 product handed on in carry-save form, a radix-16 recoding of the MV, and the rounding addend and a low-carry lookahead moved into stage 2, so that stage 3 only adds, masks and clamps). The flow is that commit's with the repair settings of cbf51ea and 70cfa4b applied (worst endpoint, 500 moves), and its SDC is 4a6ed57's, without the scan port exceptions.

Synthesis gave 229,985 cells and 32,622 um2, 30.4% SLVT by our own script. The projection grew from 53,000 to 61,200 cells. The stitch made eight clk chains of 3,732 or 3,733 flops and the pclk chain of 736. The outline is 138.7 x 548.1 um.

Placed timing before repair
---------------------------

Worst setup slack by unit on the global placement, at SS with ideal clocks, read with the SDC of this record's commit (the scan ports are false paths there):

.. list-table::
   :header-rows: 1

   * - endpoint unit
     - r06 (endpoints, worst ps)
     - r07 (endpoints, worst ps)
   * - ``cost_lane``
     - 201, -629
     - 209, -664
   * - ``scan``
     - 2,068, -245
     - 2,107, -312
   * - ``stack``
     - 2,607, -524
     - 2,740, -270
   * - reset-gated handshakes
     - 3, -193
     - 3, -173
   * - ``sort``
     - 646, -217
     - 609, -148
   * - ``tscale``
     - 1,020, -343
     - 9, -9

The projection is closed at placement, as its unit figures promised. The lanes' inputs from the sort are the worst path of the design. The stacks and the scan move by 100 ps or more between r06 and r07 with unchanged RTL, which shows how much their paths depend on where the placer puts the scan's group registers.

After repair
------------

.. image:: r07_placement.png
   :width: 220

::

    [INFO RSZ-0094] Found 5680 endpoints with setup violations.
    [INFO RSZ-0051] Resized 2183 instances: 159 up, 0 up match, 0 down, 2024 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    Design area 37344 um^2 50% utilization.
    u_sort/g_lane[3].first_half[1]$_DFF_P_/QN   g_lane[3].u_cost_lane/candidate[26]$_SDFF_PN1_/D   -557.2
    wns max -557.17
    tns max -911044.50

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - cells after synthesis
     - 221,933
     - 229,985
   * - violating endpoints before repair
     - 6,558
     - 5,680
   * - WNS at SS, placed (ns)
     - -0.526
     - -0.557
   * - TNS at SS, placed (ns)
     - -1,108
     - -911
   * - utilization placed
     - 52%
     - 50%

The projection's rework removed a thousand violating endpoints and a fifth of the TNS, but the worst path did not move: it is the lanes' input from the sort, which 500 repair moves take from -664 to -549 ps. Those paths need the RTL: a pipeline stage between the sort's half select and the lanes' candidate registers, which the latency bound allows only with a safe admission rule (review row M3). The tree, routing and the rest were not run on this placement.
