r04: clock tree trial on the r03 placement
==========================================

The first clock tree, built by the flow's tree stage (``flow/cts.tcl``) on the detailed placement of r03 (RTL 5a80c08, no scan chains yet), with the insertion delay and skew measured by our own script (``scripts/clock_report.tcl``, ``make clock-report``).

First build: stock gates
------------------------

Synthesis gives one clock gate per load enable: 106 gates carry 22,325 of the about 26,300 clk registers, and the registers of one gate spread far (a context cell's 62 registers over 230 um of height, the sorted buffer's 2,502 per bank over 165 um). The tree builder then builds a full tree under every gate and balances the ungated registers against the deepest of them with delay buffers (49). ``report_clock_skew`` read a largest source latency of 505 ps.

Second build: gate clones
-------------------------

``flow/clock_gates.tcl`` now splits every gate into clones of at most 20 registers by location, so that each gate sits at the leaf level. It made 1,243 clones of the 106 gates, and legalization moved cells by 2.5 um at most.

::

    [INFO FLW-0845] 106 clock gates, 1243 clones added
    [INFO CTS-0036]  inserted 79 delay buffers

    insertion delay 452.1 ps (limit 350) at u_tfield_1/u_macro/clk
    earliest arrival 364.8 ps at u_above_odd/u_macro/clk
    skew 87.3 ps (limit 80)
    FAIL: insertion delay 452.1 ps over 350; skew 87.3 ps over 80

.. list-table::
   :header-rows: 1

   * - figure (SS, late arrival with 5% derate)
     - stock gates
     - gate clones
     - clones, root nets only
   * - largest register latency (``report_clock_skew``)
     - 505 ps
     - 429 ps
     - 357 ps
   * - insertion delay, own script
     - not measured
     - 452 ps (an SRAM clock pin)
     - 401 ps (a gated context register)
   * - skew, own script
     - not measured
     - 87 ps
     - 83 ps
   * - delay buffers
     - 49
     - 79
     - 0

The latest register path (``u_link_in/desc_valid``, at the north edge) shows where the time goes: 57 ps from the port with the ``BUFx2`` driver of the constraints, three delay buffers (75 ps) that hold the register tree back to the clone tree, and nine buffer levels of about 25 ps each, three of them only to cross the 270 um from mid-height to the north end. The SRAM clock pin ``u_tfield_1`` hangs 24 um from its leaf buffer and arrives about 20 ps after the latest register.

Third build: tree on the clock pins' nets only
----------------------------------------------

The builder treats the 1,349 gate clones as macro sinks and builds a separate register tree (``clk_regs``, 4,011 registers), then a small tree under every clone, and delays the register tree to match. With ``-clk_nets`` naming only the nets of ``clk`` and ``pclk``, each clone drives its registers directly and no delay buffer is inserted. This is now the flow's setting (the trial had only ``clk`` listed, so ``pclk`` got no tree there).

::

    [INFO CTS-0011]  Clock net "clk" for macros has 1349 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 4011 sinks.
    [INFO CTS-0036]  inserted 0 delay buffers

    insertion delay 400.9 ps (limit 350) at u_ctx/g_row[3].g_column[4].stored[14]$_DFF_P_/CLK
    earliest arrival 317.8 ps at g_lane[0].u_cost_lane/rate[7]$_DFF_P_/CLK
    skew 83.1 ps (limit 80)

Both figures still miss the specification's limits (350 ps and 80 ps), by 51 ps and 3 ps. The clock tree stays open in ``signoff/pending``. What we expect to help, not yet tried: one tree for clones and free registers together, a longer buffer distance on the M5 trunk, and a smaller root buffer at the pin (the port's ``BUFx2`` driver takes 57 ps into the two ``BUFx24`` roots).

Repair after the tree
---------------------

On the same run the stage then repaired the design at both corners. ``repair_design`` added 299 buffers on 96 nets, mostly the enables of the clones. Hold repair found 850 endpoints and added 1,379 hold buffers, leaving +4.0 ps at FF. Setup repair was stopped: with 6,962 endpoints at up to -0.78 ns (the RTL paths of r03) it worked through about ten endpoints a minute. The first full pass therefore runs with ``SETUP_REPAIR=0``, and setup repair waits for the restructured RTL. After the tree the design area is 40,472 um2, 56% of the core.

::

    worst slack max -777.45
    worst slack min 3.98
    tns max -2370902.25
    Design area 40472 um^2 56% utilization.

Not run here: the own report after routing, and the tree in shift mode.
