r08: first full pass
====================

RTL of commit 4a6ed57 (frozen), the flow of commits 2572398 to e16c00c, started from an empty build folder on a new machine. It was meant to show every class of layout fault at once, so detailed routing stops after its first iteration, the antenna rounds after routing and the ECO's repairs are off (``DROUTE_END_ITER = 1``, ``ANTENNA_ROUNDS = 0``, ``ECO_REPAIR = 0``). Everything up to global routing is the normal flow. The pass did not reach GDS: the first routing iteration took 1 h 46 min, the limit of one iteration let a second one start, and the second was stopped at 10% when the session's time ran out. No whole ``signoff run`` was made.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 23
     - 229,985 cells, 32,622 um2, the same netlist as r07
   * - floorplan, pins, grid
     - 8
     - die 138.7 x 548.1 um; 110 PDN-0110 warnings where the M5 straps cross the narrow VDD pins of the two mirrored SRAMs
   * - scan swap, global placement, stitch
     - 32
     - eight clk chains of 3,732 or 3,733 flops and one pclk chain of 736
   * - placement repair
     - 12
     - WNS -0.557 ns, TNS -911 ns (ideal clocks), as r07
   * - clock tree and repair
     - 26
     - 1,262 gate clones, 1,337 tree buffers, 1,835 hold buffers; WNS -0.609 ns, hold -0.07 ps
   * - shift hold
     - 5
     - 7 endpoints, 12 buffers; hold -23.2 ps to +5.0 ps in shift
   * - global route and repair
     - 76
     - no overflow; WNS -0.609 ns, hold +4.7 ps (global-route parasitics)
   * - detailed route, 12 threads
     - 20 + 106 + 9
     - pin access, iteration 0 (92,693 violations), iteration 1 stopped at 10%

The chains are now reordered by clock net once the gate clones exist (``flow/scan_order.tcl``). In r06 the chains stepped from one clock net to another 16,202 times, and the tree stage's hold repair had 4,129 endpoints, most of them SI pins, when it was stopped. Here the chains step 1,806 times, hold repair met 930 endpoints, and it finished with 1,835 buffers.

Clock tree
----------

Our own report on the tree database (``make clock-report`` with ``CLOCK_ODB=build/mvref/4_1_cts.odb``):

::

    sinks 29876, of which SRAM clock pins 4
    insertion delay 434.2 ps (limit 350) at g_stack[2].u_stack/entry_mv[212]$_DFFE_PN_/CLK
    earliest arrival 355.9 ps at u_sort/g_bank[1].u_bank/data_out[773]$_DFF_P_/CLK
    skew 78.4 ps (limit 80)

Skew now meets its limit. The insertion delay does not, and the clock path of the latest register shows where it goes (SS, ps):

.. list-table::
   :header-rows: 1

   * - part of the path
     - delay
   * - port ``clk``, driven by the SDC's BUFx2 into two BUFx24 roots (17 fF)
     - 58 to 68
   * - root buffer
     - 37
   * - three BUFx12f in a row on the trunk, fanout 1
     - 67
   * - five branching levels of BUFx12f
     - 118
   * - leaf BUFx8 driving four gate clones (45 fF, 70 ps slew)
     - 54
   * - gate clone ICGx4 to its 20 registers
     - 62

The free registers hang below one more BUFx24 (``clkbuf_regs_0_``, 39 ps) and arrive at 356 to 376 ps. We tried the tree alone, without the repairs, on the same placement:

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ps)
     - skew (ps)
   * - as the flow (root BUFx24)
     - 433.9
     - 78.0
   * - root BUFx12f
     - 421.6
     - 78.0
   * - root BUFx12f, 100 um between trunk buffers
     - 399.9
     - 112.7

The smaller root takes 12 ps off at the same skew and goes into the next run. Longer trunk segments save 22 ps more but unbalance the gated and free branches. The rest has to come from a shorter gated branch (a leaf that drives fewer clones, or clones that take the place of a leaf buffer) and from the height of the outline, which is set by the size.

Global route
------------

Global routing ended without overflow after four extra iterations (2.74 m of wire, 250,904 nets), and the repairs on its parasitics added 76 buffers and 545 hold buffers. The repair could not add antenna diodes (``GRT-0246``: the platform has no cell of class ANTENNACELL), so antenna faults stay until a jumper repair or a diode cell is set up.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1815046        717165           39.51%             0 /  0 /  0
    M3             2533989       1528638           60.33%             0 /  0 /  0
    M4             1935066        464213           23.99%             0 /  0 /  0
    M5             1898990        846822           44.59%             0 /  0 /  0
    M6             1231882        109970            8.93%             0 /  0 /  0
    M7             1255766        258410           20.58%             0 /  0 /  0
    Total         10670739       3925218           36.78%             0 /  0 /  0

.. image:: r08_global_route.png
   :width: 190

.. image:: r08_congestion.png
   :width: 190

The congestion map (the GUI's routing congestion heat map) is hottest over the middle third of the die, where the stacks and the sort sit, as in r05. Setup after the global-route repair is led by the same paths as at placement (SS, global-route parasitics, propagated clocks):

::

    u_sort/g_lane[2].first_half[0]$_DFF_P_   g_lane[2].u_cost_lane/candidate[28]$_SDFF_PN1_   -609.2
    u_sort/g_lane[3].first_half[1]$_DFF_P_   g_lane[3].u_cost_lane/candidate[26]$_SDFF_PN1_   -600.5
    u_sort/ranked_mv[52]$_DFF_P_             g_lane[1].u_cost_lane/candidate[28]$_SDFF_PN1_   -593.1

Hold at FF is +4.7 ps over the whole design, the worst on an extra-search list register.

Detailed route
--------------

The router ran with 12 threads and a swap area of 48 GB, later 88 GB. Pin access took 20 minutes. The first iteration held 25 GB at 10% and 45 GB at 20%, and from then on the machine swapped (up to 45 GB of swap), so that each tenth of the die took 9 to 17 minutes instead of 4:

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:03:36, memory = 25397.48 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:10:18, memory = 45470.96 (MB).
        Completing 100% with 74003 violations.
        elapsed time = 01:45:23, memory = 37161.48 (MB).
    [INFO DRT-0199]   Number of violations = 92693.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   6084      0   1646      0    356      0     21      0      1      0      1
    Metal Spacing      244      0   2434      0   5891      0    310      0     69      0     37      0     21
    Short                0      2   8122    337   3075     56    467     45    585     28    272      2     61
    eolKeepOut           0      0  35607      0   5225      0   1587      0    120      0      6      0      3
    [INFO DRT-0267] cpu time = 13:38:07, elapsed time = 01:45:56, memory = 37749.23 (MB), peak = 46105.51 (MB)
    Total wire length = 2292286 um.

``-droute_end_iter 1`` did not stop the router after its first iteration: it went on into iteration 1, whose first tenth took 8 min 44 s. The database is written only when the command returns, so stopping it left no routed database. Most of the violations sit on M2 and M3 (end-of-line keep-outs, shorts and spacing), under the congested middle of the die.

What follows
------------

- Routing at this size needs about 3.5 hours for two iterations on this machine, of which swapping takes a large part. The next routed pass starts at the beginning of a session, with fewer threads (8 are set), and with the routing limit stated as the router counts it.
- The size is the cause of the memory and of the time. The first two RTL cuts for it (sorted buffer banks and the context window handing on their flops' inverted outputs) save 7,329 cells in synthesis (222,656). 20,929 inverters, 9.1% of the cells, sit on flop outputs, because the kit's flops have only an inverted output. That is the next lever.
- The clock tree takes the smaller root buffer (above).
- Not run: the end of detailed routing, antenna repair, the ECO and finish stages, GDS, the whole sign-off, the abutment check, the Liberty views and their check, and the scan flush on a routed netlist. ``make reset-x`` passed on the RTL of this run.
