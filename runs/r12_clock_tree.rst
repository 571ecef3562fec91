r12: even placement, clock port buffer and the tree
===================================================

Run r12 takes the reworked RTL (commit 900afae, the logic of r11) through synthesis, placement, the tree and global routing with the flow of commit 0b14f6b. Against r11 the flow places at a target density of 0.55 in place of 0.60, clips the SRAM halo blockages to the core, repairs the scan enable's nets to the gate clones in the tree stage, and drives the tree from a buffer beside the ``clk`` pin. Its questions were whether the placement now uses the whole core, what the tree costs the timing, and how far the insertion delay is from its limit of 350 ps.

Placement
---------

Synthesis gives 215,388 cells and 31,994 um2 (r11: 214,530 and 31,897; the shared functions of commit 900afae change no logic). The cells now fill the core to its edges, and the strips 20 to 30 um wide that r10 and r11 left empty along the east and west edges are gone.

.. image:: r12_placement.png
   :width: 190

Setup repair at placement leaves three failing endpoints, all on the core reset's port copy: ``out_valid`` -30.6 ps, ``in_ready`` and ``in_desc_ready`` behind it (TNS -0.11 ns, placed area 35,539 um2, 49%). r11 had met them with the copy placed near the middle. The copy drives both the north readies and ``out_valid`` on the south edge, 540 um apart, so its timing depends on where the placer happens to put it.

Clock tree trials
-----------------

Our clock report on r11's tree gave 412.3 ps of insertion delay. Its slowest path showed where the time goes: 74.7 ps from the ``clk`` port's outside driver (the SDC's BUFx2 into 18.3 fF, most of it the 68 um wire to the two roots that the builder places at the middle of the core), three repeaters on the first trunk segment of about 124 um, four branch levels of 22 to 28 ps each, a leaf buffer that drives four gate clones up to 92 um apart (36 to 69 ps), and the clone itself (29 to 41 ps).

We built trees on r11's placement without timing repair, each aimed at one of these terms, and read the insertion delay and skew at SS from placement parasitics (M5 wire figures for the clock):

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ps)
     - earliest sink (ps)
     - skew (ps)
   * - flow of 91f92cb (as r11)
     - 412.1
     - 330.8
     - 81.3
   * - buffer on the ``clk`` net, not fixed
     - 421.2
     - 339.9
     - 81.3
   * - buffer fixed beside the pin (flow of 0b14f6b)
     - 378.0
     - 296.7
     - 81.3
   * - fixed buffer, 120 um between trunk buffers
     - 364.5
     - 261.0
     - 103.6
   * - fixed buffer, gate clones clustered within 20 um, up to 8 a leaf
     - 365.7
     - 281.2
     - 84.5
   * - both of the above
     - 370.7
     - 260.7
     - 110.0

The builder moves a buffer that is merely placed to the root position in the middle of the core, which made things worse, so the port buffer is fixed. Fixed beside the pin it takes 34 ps off every sink and leaves the skew alone: the pin then sees 2.7 fF and the outside driver takes 10.6 ps. Longer trunk segments shorten the register tree more than the gate tree and open the skew to over 100 ps. Tighter clusters of gate clones shorten the slowest leaves by 12 ps and add 3 ps of skew. Only the port buffer went into the flow.

Tree and repair
---------------

On r12's placement the builder made 1,381 buffers and 776 dummy loads for 1,392 clock gates and gate clones, 7,424 free registers and 744 ``pclk`` registers. With propagated clocks 2,262 endpoints missed setup, the worst -274.7 ps at the enable of a context gate clone (r11: -173.5 ps). Setup repair ran its 500 moves and ended at -35.1 ps on 328 endpoints, the worst ``out_valid`` from the reset copy, and hold repair inserted 1,262 buffers:

::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% | -274.703 |   -76972.4 |   -81014.9 |   2262
        250+  |       7 |     159 |      107 |      4 |     6 |    +0.0% |  -39.515 |   -65179.5 |   -22638.8 |   1489
       final  |       7 |    1723 |      107 |      4 |     9 |    +0.0% |  -35.100 |   -59622.5 |    -2389.9 |    328
    [INFO RSZ-0032] Inserted 1262 hold buffers.
    Design area 36468 um^2 50% utilization.

The stage's own report gives -34.4 ps and a TNS of -2.59 ns. The reset copy heads the list (``out_valid`` -34.4 ps, ``in_ready`` -26.8 ps), and the other failing paths lie within -25 ps across the sort's selects, ``scan`` to ``tscale``, ``tscale`` to the stacks, the stacks and the lanes.

Our clock report on the tree stage's database gives an insertion delay of 384.4 ps (r11: 412.3 ps) and a skew of 94.1 ps (r11: 81.0 ps), the latest sink a context register behind a gate clone and the earliest a free context register. The trials above measured 81.3 ps of skew on r11's placement before repair, so the spread on this run comes partly from the more even placement and partly from repair, which we have not separated.

Clock pin slew
--------------

The sign-off run of r10 failed its clock check on clock-pin slew at TT: 154.6 ps against 60 ps, on 2,442 of 30,612 pins. On r12's tree database at SS (placement parasitics), 5,095 clock pins are over 60 ps, the worst 176.7 ps, and every one of them hangs on a gate clone. The worst clone drives 15 registers over 45.7 fF of wire: the clones are grouped by count alone, and in the context the registers of one gate lie far apart.

We tried grouping the clones by extent as well (at most 20 registers within 20 um, on r11's placement with the port buffer, tree only):

.. list-table::
   :header-rows: 1

   * - clones
     - tree options
     - insertion (ps)
     - skew (ps)
     - clock pins over 60 ps at SS
   * - 1,280 (count only)
     - as the flow
     - 378.0
     - 81.3
     - 4,945
   * - 2,622 (within 20 um)
     - as the flow
     - 442.2
     - 144.9
     - 9
   * - 2,622 (within 20 um)
     - gate clones clustered within 25 um, up to 6 a leaf
     - 440.0
     - 142.5
     - 11
   * - 1,917 (within 30 um)
     - gate clones clustered within 25 um, up to 6 a leaf
     - 450.4
     - 161.8
     - 164

The short clone nets cure the pin slew, but the builder puts the clones on a tree of their own, apart from the free registers, and its leaf buffers there drive up to seven clones over 40 to 44 fF (77 to 80 ps), so insertion and skew get much worse. The clustering options did not bound those leaves. The change stays out of the flow until the clones can share the register tree's clustering.

Global routing
--------------

Global routing on M2 to M7 ends with no overflow on any layer, with M3 the busiest (62% of its resource, M2 44%, M5 39%, M4 23%) and 2.59 m of wire. Repair with global-route parasitics starts from -93.4 ps on 1,582 endpoints (worst at a context gate clone's enable) and ends at -40.2 ps on 456 endpoints, TNS -3.21 ns, after which hold repair adds 320 buffers for 407 endpoints (worst hold slack +4.75 ps at FF). The cell area is 36,501 um2, 50% of the core. The platform has no antenna diode, so the antenna repair does nothing (GRT-0246).

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1775610        789661           44.47%             0 /  0 /  0
    M3             2488103       1552910           62.41%             0 /  0 /  0
    M4             1900342        442706           23.30%             0 /  0 /  0
    M5             1866093        721662           38.67%             0 /  0 /  0
    M6             1211789         87557            7.23%             0 /  0 /  0
    M7             1232500        107600            8.73%             0 /  0 /  0
    Total         10474437       3702096           35.34%             0 /  0 /  0

The worst paths after repair (slack in ps):

::

    g_lane[0].u_cost_lane/class_col[4]   -> g_lane[0].u_cost_lane/candidate_later[4]   -40.2
    u_core_reset_sync/port_rst_n         -> out_valid                                  -39.8
    u_core_reset_sync/port_rst_n         -> in_ready                                   -34.9
    g_lane[3].u_cost_lane/class_row[1]   -> g_lane[3].u_cost_lane/candidate_later[1]   -31.4
    u_scan/info_width[1]                 -> u_scan                                     -21.6
    g_stack[4].u_stack/spatial_pairs[8]  -> g_stack[4].u_stack                         -19.9
    u_sort/g_state_slice[2].select_n[10] -> u_sort                                     -18.6

The lane class flops were r11's worst placed path too (+0.8 ps there): each drives about 13 fF into the seed stage, and the wire estimate of global routing takes the rest of the margin.

.. image:: r12_global_route.png
   :width: 190

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12
   * - synthesized cells
     - 214,530
     - 215,388
   * - placed WNS at SS (ideal clocks)
     - +0.8 ps
     - -30.6 ps (3 endpoints, the reset copy)
   * - after the tree and repair
     - -10.1 ps, 51 endpoints
     - -35.1 ps, 328 endpoints
   * - after global routing and repair
     - not run
     - -40.2 ps, 456 endpoints, TNS -3.21 ns
   * - hold at FF
     - +5.0 ps (1,091 buffers)
     - +4.75 ps (1,262 buffers after the tree, 20 for the shift mode, 320 after global routing)
   * - insertion delay, skew (own report, after the tree)
     - 412.3 ps, 81.0 ps
     - 384.4 ps, 94.1 ps
   * - clock pins over 60 ps at SS
     - not counted
     - 5,095
   * - area after the tree
     - 35,959 um2, 49%
     - 36,468 um2, 50%

What follows
------------

- The core reset gets one port copy for each edge (commit 44e2b66), so that each copy sits near its ports. ``make test`` and ``make reset-x`` pass on it; its layout is run r13.
- Insertion delay, skew and clock-pin slew are all over their limits, and all three come back to the gate clones: their own nets (slew), and the leaves that drive them on a tree of their own (insertion and skew).
- Not run: detailed routing, the ECO, fill and GDS, and the sign-off of this layout.
