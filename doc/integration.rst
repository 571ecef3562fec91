mvref integration notes
=======================

The encoder places mvref as a hard macro, four copies, one for each tile column. Each copy is the flat block ``mvref`` with its own clock trees, reset synchronizers, power grid up to M8 and scan chains. ``make views`` writes what the encoder reads: LEF, GDS, netlist, SPEF, the SDC of each mode (functional and scan shift), and a late and an early Liberty model of each mode for each of the slow, typical and fast corners.

Every figure below names the run that made it. All of them come from r24 on its final database (the run record of r24): outline and pins from the final DEF, IR drop and power from the sign-off's run on it, clock figures from the sign-off and from ``make clock-report``, port slack from ``make port-slack``, and the checks of the Liberty models and of abutment from the own checks. The sign-off of r24 did not end in SIGNOFF PASS (the run record of r24, section Sign-off on the final database: setup at SS and slew on one net are open), so none of these figures is signed off yet.

Outline
-------

The floorplan of r24 gives the outline. The die is the LEF's size, and the core lies 1.08 um inside it on every side.

.. list-table::
   :header-rows: 1

   * - figure
     - r24
   * - die
     - 134.460 x 531.360 um (71,447 um2), height 3.95 times the width
   * - core
     - 132.300 x 529.200 um
   * - SRAM band
     - y = 426.4 to 516.4 um
   * - ``u_tfield_0``, ``u_tfield_1``
     - MY, lower left corner at x = 1.080 um, y = 474.144 and 432.000 um
   * - ``u_above_even``, ``u_above_odd``
     - R0, lower left corner at x = 116.640 um, y = 474.144 and 432.000 um
   * - utilization
     - 52.5% of the core routed (cells 33,932 um2, SRAMs 2,809 um2; ``make floorplan-final``)

The four SRAMs (``fakeram_256x64``, 16.72 x 42.0 um) sit in a band 15 um below the north edge, the temporal field SRAMs on the west side in MY and the above-store SRAMs on the east side in R0. The SRAMs' own halo of 2 um is clipped to the core, so nothing of the block reaches past its die.

Pins
----

Every signal pin lies on the die edge, with its shape reaching the edge. The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layer
     - pins
     - pitch (um)
     - shape (um)
     - position in r24 (um)
   * - input link
     - north
     - M5
     - 131
     - 0.144
     - 0.024 x 0.192
     - x = 39.516 to 58.236
   * - output link
     - south
     - M5
     - 386
     - 0.144
     - 0.024 x 0.192
     - x = 39.516 to 94.956
   * - ``clk``, ``rst_n``
     - west
     - M4
     - 2
     - 0.192
     - 0.192 x 0.024
     - y = 265.692, 265.500
   * - APB and scan
     - west
     - M4
     - 103
     - 0.192
     - 0.192 x 0.024
     - y = 429.804 down to 410.220

The link pins of both edges share one row of slots. Slot k lies at x = x0 + 0.144 k on the north and on the south edge, so copies stacked north to south line up.

.. list-table::
   :header-rows: 1

   * - slot
     - north
     - south
   * - 0
     - ``in_valid``
     - ``out_valid``
   * - 1
     - ``in_ready``
     - ``out_ready``
   * - 2
     - ``in_desc_ready``
     - ``out_data[0]``
   * - 3 to 130
     - ``in_data[k-3]``
     - ``out_data[k-2]``
   * - 131 to 385
     - none
     - ``out_data[k-2]``

The row is centred on the die and starts on the M5 track nearest (die width - 55.44 um) / 2, so x0 follows the outline (39.516 um in r24). The pitch is three M5 tracks.

On the west edge ``clk`` sits on the M4 track nearest mid-height and ``rst_n`` one pitch below it. The APB and scan group starts on the M4 track nearest one pitch and the SRAM halo below the lowest SRAM, and runs south in this order: ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to ``[11]``, ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``, ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[8]``, ``scan_out[0]`` to ``[8]``. The pitch is four M4 tracks.

Orientation and abutment
^^^^^^^^^^^^^^^^^^^^^^^^

A copy is placed in R0 or in MY. The encoder places a copy and its mirror image back to back, so that their east edges touch with no gap. In the MY copy the west pins face east and link bit 0 lies at the east end of the row. We have checked no other orientation, and MX or R180 would put the input link on the south edge.

- The north, south and west edges carry pins at the die edge, so they face a routing channel and never another copy.
- The pins of the MY copy must land on the encoder's tracks as well. With the encoder's M4 and M5 tracks at the block's offsets, an R0 copy at x and y multiples of 0.048 um puts its pins on track. Its MY partner, abutted on the east edge, does so too only when the die width is an odd multiple of 0.012 um (the M5 track offset plus a multiple of half the pitch). The floorplan widens the core by a site at a time until it is, so r24's die is 134.460 um wide.
- The two-instance abutment check (``make abutment``) ran on r24's GDS: a copy and its mirror image, abutted on their east edges, have no short and no DRC marker that neither copy has alone (877 s). The check has been seen to fail on a bad input: r10's GDS, whose SRAM halo blockages reached past the die edge.

Keep-out and halo
^^^^^^^^^^^^^^^^^

The LEF is written with ``write_abstract_lef -bloat_occupied_layers``, which obstructs the whole outline on every layer that the block uses (M1 to M8), pins aside. The encoder routes over a copy on M9 and above only. The block's cells stop at the core margin of 1.08 um inside the die on every side.

The block asks for no halo of its own. On the north, south and west edges the encoder sizes its channels for its own wires (131 and 386 link wires on M5, 105 west wires on M4). Every link and APB port is registered within a few microns of its pin, so any hold buffer that the encoder needs on a port belongs in its channel.

Power
-----

The supply pins are the M8 straps of the block's grid. They run east to west across the core (x = 1.08 um to die width - 1.08 um), 1.6 um wide. VSS and VDD alternate every 10.8 um, VSS first at 6.48 um above the south die edge, each net at a pitch of 21.6 um. r24 has 24 VDD straps (the first at 17.28 um) and 25 VSS straps. Below them the grid has M7 straps at 10.8 um, M5 and M6 at 5.4 um, and M1 and M2 rails.

The encoder's grid meets the copy with M9 straps that cross each M8 pin strap, with V8 vias at each crossing. The block's IR figure assumes that each pin strap sits at the supply along its whole length, so the drop along an M8 strap between two M9 straps counts against the encoder's share.

The specification's IR-drop limit of 2% per rail holds from the supply to the cells, across all levels. The block's own drop takes part of it, and the encoder's grid and everything above it share the rest.

.. list-table::
   :header-rows: 1

   * - rail
     - specification's limit at TT (0.70 V)
     - block, r24
     - left for the levels above
   * - VDD
     - 2% (14.0 mV)
     - 0.97% (6.81 mV), worst at ``u_tfield_0``
     - 1.03% (7.19 mV)
   * - VSS
     - 2% (14.0 mV)
     - 0.69% (4.85 mV), worst at ``u_tfield_1``
     - 1.31% (9.15 mV)

The block figures are the sign-off's static analysis of r24 at TT, with ideal supplies on the M8 pin shapes of each net (24 of VDD, 25 of VSS), at the power of the workload run (87.86 mW in r24's sign-off). They are estimates, because each SRAM is counted at 3.0 mW, the specification's figure, and the worst points lie on the SRAMs. The encoder's own IR check must keep its drop, measured to the M8 pins with four copies drawing their current, within what is left.

Clocks
------

``clk`` drives one ``BUFx16f_ASAP7_75t_SL`` beside its pin, and the tree below it uses SLVT buffers from a ``BUFx12f`` root, routed on M6 and M7. Each clock gate is split into clones at the leaf level, one for each group of at most 20 registers within 20 um. ``pclk`` has a tree of its own from its pin in the APB group. The SRAM clock pins hang on leaves of the ungated ``clk`` tree.

The Liberty models carry the trees in two ways:

- ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` and ``pclk``, the earliest and latest arrival at the block's clock sinks at the model's corner. The encoder's tree should treat each copy's clock pin as a sink with that insertion delay.
- Every setup, hold and clock-to-output arc counts from the clock edge at the pin, so the block's latency is already inside them.

The clock tree arcs are the writer's own figures, which it measures without the SDC's derates (the r10 record on the Liberty models, section Causes). The clock-to-output arcs are divided by the cell derate, so that the encoder's own 5% derate restores them. The setup and hold arcs already carry the derates, and a design that reads the models must not derate them again. The clock-to-output tables match the routed block at the SDC's load of 5 fF and keep the driving cell's slope away from it. Each corner has a late model for setup and an early model for hold, read with ``read_liberty -max`` and ``-min``.

Each mode has models of its own, written and checked under that mode's SDC:

.. list-table::
   :header-rows: 1

   * - mode
     - models
     - arcs
   * - functional
     - ``mvref_CORNER.lib``, ``mvref_CORNER_early.lib``
     - link and APB ports. The scan ports are false paths and ``scan_en`` is held at 0, so the scan ports have no arcs.
   * - scan shift (10 ns clocks)
     - ``mvref_CORNER_shift.lib``, ``mvref_CORNER_shift_early.lib``
     - setup and hold of ``scan_in`` and ``scan_en``, clock-to-output of ``scan_out``, and the link and APB ports at 10 ns

The encoder times its scan shift through the four copies with the shift models and everything else with the functional ones.

The clock tree arcs of r24's models (rising edge, no derate), each corner written in a session of its own; the shift models carry the same arcs to 0.01 ps:

.. list-table::
   :header-rows: 1

   * - arc (ps)
     - SS
     - TT
     - FF
   * - ``clk`` earliest (``min_clock_tree_path``)
     - 226.6
     - 179.2
     - 154.4
   * - ``clk`` latest (``max_clock_tree_path``)
     - 316.2
     - 250.7
     - 216.9
   * - ``pclk`` earliest
     - 171.7
     - 135.8
     - 116.7
   * - ``pclk`` latest
     - 240.4
     - 192.6
     - 167.0

``make clock-report`` on r24's final database with its own extraction, at SS with the SDC's 5% late derate, over every ``clk`` register and SRAM clock pin:

.. list-table::
   :header-rows: 1

   * - figure
     - r24 (SS)
     - specification
   * - latest arrival (insertion delay)
     - 347.8 ps
     - 350 ps
   * - earliest arrival
     - 264.3 ps
     -
   * - skew
     - 83.5 ps
     - 80 ps
   * - SRAM clock pins
     - 300.2 to 320.5 ps
     -

The skew misses the specification by 3.5 ps and stands in the pending list; both extremes lie in one stack (``g_stack[0]``), from the tree stage's balance. The models' figures are lower than the report's because they carry no derate. The sign-off's clock check (clock-pin slew and port registers' spread) passed 16 of 16 items on r24's final database.

The encoder-level sign-off counts skew only over the encoder's own registers, never over a copy's pins or registers (``signoff help levels``). The timing between the encoder's link registers and a copy's port registers is therefore checked through the models' arcs alone, and the sign-off does not judge flat timing across the two levels.

Port budgets
------------

A port budget counts from the mean clock arrival at the block's registers. The SDC (``constraints/mvref_func.sdc``) gives the encoder's side of each budget as an external delay, with ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - inside the block
     - outside (SDC)
     - worst slack in r24
   * - ``in_valid``, ``in_data``, ``out_ready``
     - ``clk``
     - 330 ps
     - 613 ps, min 0
     - setup +10.9 ps at SS (-1.6 ps in the sign-off), hold +5.7 ps at FF
   * - ``in_ready``, ``in_desc_ready``, ``out_valid``, ``out_data``
     - ``clk``
     - 330 ps
     - 613 ps, min 0
     - setup +51.3 ps at SS, hold +47.3 ps at FF
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``pclk``
     - 4 ns
     - 6 ns, min 0
     - setup +2.787 ns at SS, hold +8.5 ps at FF
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 4 ns
     - 6 ns, min 0
     - setup +3.251 ns at SS, hold +115.6 ps at FF
   * - ``rst_n``
     - ``clk``
     - 943 ps from the pin, clock latency ignored
     - asynchronous
     - +746 ps at SS against the bound
   * - ``presetn``
     - ``pclk``
     - 10 ns from the pin, clock latency ignored
     - asynchronous
     - +9.638 ns at SS against the bound
   * - ``scan_en``
     - ``clk`` and ``pclk``
     - held at 0 by case analysis
     - half the period against each clock
     - timed in shift
   * - ``scan_mode``
     - none
     - held at 0 by case analysis
     - 0 in use, 1 in shift
     - no load in the block
   * - ``scan_in``, ``scan_out``
     - both
     - false paths in the functional mode
     - half the period
     - timed in shift

The slack column is ``make port-slack`` on r24's final database with the hand-off SPEF (OpenROAD's timing, not the sign-off's). The worst link input runs from ``in_data[72]`` to ``u_link_in/col_read_shift[4]``, the worst link output from the port copy of the core reset (``u_core_reset_sync/port_rst_n[1]``) to ``out_valid``, and the worst APB input hold from ``apb_pwdata[16]`` to a held register. The sign-off's own extraction and timing read the worst link input 12.5 ps lower, at -1.6 ps, and that path stands in the pending list with the block's other setup miss. The encoder must hold ``scan_en`` and ``scan_mode`` at 0 in functional use, because the functional SDC sets both to 0 by case analysis.

``clk`` and ``pclk`` are asynchronous. The block crosses between them only through its own synchronizers and held registers, so the encoder needs no relation between the two clocks. ``pclk`` may stop between transfers; the fall of ``STATUS[0]`` and an automatic commit after ``rst_n`` then wait until it runs again.

Resets
------

Each reset has its own synchronizer (``u_core_reset_sync``, ``u_apb_reset_sync``, two flops with asynchronous clear). The handshake outputs are gated by port copies of the last stage, placed beside their pins (``in_ready`` north, ``out_valid`` south, ``apb_pready`` west), so they fall as soon as the reset is asserted and rise one edge after the logic behind them.

.. list-table::
   :header-rows: 1

   * - event
     - outcome at the pins
   * - ``rst_n`` asserted
     - ``in_ready``, ``in_desc_ready`` and ``out_valid`` fall at once, without a clock edge
   * - ``rst_n`` released
     - the core leaves reset at the second ``clk`` edge and ``in_ready`` rises at the third. ``in_desc_ready`` waits until the core holds a configuration
   * - ``presetn`` asserted
     - ``apb_pready`` falls at once
   * - ``presetn`` released
     - the APB registers leave reset at the second ``pclk`` edge and ``apb_pready`` rises at the third. A transfer may start in the cycle after the registers leave reset

A metastable first stage can delay a release by one edge, and the port copies then follow it by exactly one edge. The clocks must run while a reset is released, because all registers other than the synchronizers reset synchronously.

The two resets are independent, and either can be asserted or released alone in any order. At power-up the encoder releases both, software writes all held registers and then ``COMMIT``, and ``in_desc_ready`` rises once the core has copied the configuration. After ``rst_n`` alone the APB side repeats the last commit by itself when one has completed since ``presetn`` and no held register was written after it, and the encoder restarts the tile (128 loads and a swap when temporal MVs are used, then the superblock start of the first superblock). The interface note, section Resets, gives each case.

Scan
----

In the shift mode (``constraints/mvref_shift.sdc``) the tester holds ``scan_mode`` at 1 and runs ``clk`` and ``pclk`` at 10 ns each. Each port then gets half the period outside, against the mean clock arrival, and the two clocks are bounded to one period each way. ``scan_en`` changes between shift and capture and reaches the scan flops and clock gates of both clocks, so it gets half the period against each clock's mean arrival, and its paths to the SE pins are timed for setup and hold at SS and FF. Its pairs of one clock's window with the other clock's registers are bounded at two periods, so that they never bind ahead of the clocked check. ``scan_mode`` has no load in the block.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops in r24
   * - 0 to 7
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``clk``
     - 3,766 each
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``pclk``
     - 736

Each scan flop is an ``SDFH`` cell, which has only QN, so a bit applied before edge j comes out after edge j + L - 1, inverted when the chain length L is odd (no chain in r24). The flops of the synchronizers and reset port copies (17 in r24) join no chain.

The scan stage writes ``reports/scan_chains.txt`` in the build folder. Each chain starts with a line ``chain N scan_in[N] scan_out[N] domain CLOCK length L wire W um``, followed by its flops in shift order, one instance name a line, indented by two spaces, the first being the flop whose SI is ``scan_in[N]``. A line ``non-scan K`` and one line for each flop left out (instance, cell, reason) close the file. The clock tree stage then reorders the flops of each chain by clock net, with the same ports and lengths, and writes the order of the routed block to ``reports/4_1_scan_order.txt`` (a line ``chain N scan_in[N] scan_out[N] length L``, then one line a flop with its instance and clock net). Patterns must follow that second file.

Estimates and checks not run
----------------------------

- All four SRAMs are the kit's ``fakeram_256x64``, which has only a typical Liberty view. Each path that touches them is timed with that view and a 10% derate at every corner, so those paths are estimates. No port path passes through an SRAM.
- SRAM power is taken as the specification's 3 mW each, so the power and IR figures above are estimates.
- The Liberty models of r24 agree with the routed block within 0.01 ps in every arc at SS, TT and FF (``make views-check``): the functional models in 338 input setup, 336 input hold and 834 clock-to-output rows a corner on each side, the shift models in 360, 358 and 852, the scan inputs, ``scan_en`` against each clock and the scan outputs among them.
- The encoder-level sign-off needs the block's own run to say SIGNOFF PASS on the same GDS and RTL (``signoff help levels``), and the encoder's configuration needs a ``[[macro]]`` entry for ``fakeram_256x64`` as well as for ``mvref``. The sign-off run of r24 did not end in SIGNOFF PASS.
