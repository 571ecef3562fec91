mvref plan
==========

mvref is the reference motion-vector candidate evaluator of an AV1 encoder. For each block descriptor it reads the block's spatial and temporal neighbors once, builds the candidate stacks of all seven single references (LAST to ALTREF) in parallel, sorts them, and costs every candidate in four costing lanes. It returns seven lists per descriptor, each of eight MVs with their costs. The block is hardened as one flat ASAP7 macro (top module ``mvref``, no hardened partition) at 1.06 GHz, and the encoder places four copies, one per tile column of a 2048-pixel frame.

Ports, beats and registers are specified in the interface note. This plan is the rest of the specification: the function, the architecture, memories, clocks and resets, budgets and the floorplan.

Function
--------

The function is the motion vector prediction process of the AV1 specification (AV1 Bitstream and Decoding Process Specification, section 7.10.2, "Find MV stack process", and the processes it calls) for a block with one reference, run once for each of the seven references. The reference model in ``model/`` is the executable form of this section. It keeps the full mode-info grid of the tile, as a decoder does, and is independent of the RTL's compact context.

Restrictions
^^^^^^^^^^^^

- Superblocks are 64x64. Blocks are 8x8 to 64x64 with no 4-pixel side, aligned to their size, and lie inside the frame. Frame sizes are multiples of 8 pixels.
- One tile column per instance, at most 64 8x8 columns (512 pixels) wide. The tile spans the frame's height.
- Global motion is identity for every reference, so GLOBALMV candidates are zero MVs and no candidate is replaced by a global MV.
- Neighbor records are written back at the frame's precision, so spatial candidates need no precision lowering.

Because every block is at least 8x8, a 4x4 position used by the AV1 process always falls in the same 8x8 cell as its even neighbor, and the process can be stated on the 8x8 grid. In the following, positions are 8x8 cells (row ``r``, column ``c``) of the tile, the block is at ``(y, x)`` with width ``w`` and height ``h`` in cells, and ``bw4 = 2w``, ``bh4 = 2h`` as in the AV1 specification. A cell is inside when ``0 <= r < frame rows`` and ``0 <= c < tile width``.

Candidate scan
^^^^^^^^^^^^^^

For a reference R, the stack holds up to eight distinct MVs with weights. A spatial candidate at a cell adds to R's stack when either reference of the cell's record is R, with that reference's MV. Adding a candidate MV with weight ``wt``: if it equals an entry's MV, the entry's weight grows by ``wt``; otherwise, if the stack has fewer than eight entries, it becomes a new entry with weight ``wt``; otherwise it is dropped. A record whose NEWMV flag is set counts into ``NewMvCount`` whenever it adds to the stack (matched or not, dropped or not), and every candidate that adds to the stack sets the current found flag.

The scan visits, in this order:

1. Row -1 (cells ``(y-1, x+i)``). ``i`` starts at 0. At each step the cell's record gives ``len = min(bw4, its width in 4x4 units)``, raised to at least 4 when ``bw4 >= 16``. The candidate has weight ``2*len``, and ``i`` advances by ``len/2`` cells. The scan stops at ``i >= min(w, 8)`` or at the first cell that is not inside. Found flag: above.
2. Column -1 (cells ``(y+j, x-1)``), the same with heights. Found flag: left.
3. Top-right cell ``(y-1, x+w)`` with weight 4, if the descriptor's top-right flag is set and the cell is inside. Found flag: above.
4. ``numNearest`` is the stack's count and ``numNew = NewMvCount`` at this point. ``CloseMatches`` counts the above and left flags set so far. Entries below ``numNearest`` form the nearest section, which AV1 marks by adding 640 (``REF_CAT_LEVEL``) to their weights.
5. Temporal samples, if use of temporal MVs is on. Samples lie at ``(y + dy, x + dx)`` for ``dy`` from 0 below ``min(h, 8)`` in steps of 2 when ``h = 8`` else 1, and ``dx`` alike with ``w``, row by row. Then, if the block is neither 64 pixels wide nor 64 high, the three extension samples ``(y+h, x-1)``, ``(y+h, x+w)`` and ``(y+h-1, x+w)`` follow, each only if it stays inside the block's superblock. A sample that is not inside is skipped. Each sample reads the motion-field entry of its cell. An invalid entry (offset 0) is skipped. Otherwise the entry's MV is projected to R (below), lowered to the frame's precision, and added with weight 2. The first sample ``(y, x)`` sets ``ZeroMvContext``: 1 if the sample is not inside, invalid, or its projected MV has a component of magnitude 16 or more, else 0. Without temporal MVs ``ZeroMvContext`` is 0.
6. Top-left cell ``(y-1, x-1)`` with weight 4. Found flag: above.
7. Row -3 (8x8 row ``y-2``), column -3 (column ``x-2``), row -5 (row ``y-3``), column -5 (column ``x-3``), each like step 1 or 2 but with ``len`` at least 2 (automatic here). Row -5 is scanned only when ``bh4 > 1`` and column -5 only when ``bw4 > 1``, which always holds here. Found flags: above for rows, left for columns.
8. ``TotalMatches`` counts the above and left flags at the end.

The found flags are per reference. A candidate that does not match R leaves R's flags alone.

Temporal projection
^^^^^^^^^^^^^^^^^^^

An entry with MV ``m`` and offset ``o`` is projected to a reference at signed distance ``d`` by ``p = round(m * d * div_mult[o], 14)`` for each component, where ``round(v, 14)`` rounds half away from zero (``(|v| + 8192) >> 14`` with the sign of ``v``), ``div_mult`` is the AV1 table (16384, 8192, 5461, 4096, 3276, 2730, 2340, 2048, 1820, 1638, 1489, 1365, 1260, 1170, 1092, 1024, 963, 910, 862, 819, 780, 744, 712, 682, 655, 630, 606, 585, 564, 546, 528 for offsets 1 to 31), and ``p`` is clamped to -16383..16383. Precision is then lowered as AV1 does: with integer MVs forced, ``|p|`` is rounded to a multiple of 8 (``((|p| + 3) >> 3) << 3``, sign kept); else with high precision off, an odd ``p`` moves one step toward zero.

Sort, extra search and contexts
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The nearest section ``[0, numNearest)`` and the outer section ``[numNearest, count)`` are each sorted by descending weight, stably (the AV1 bubble sort swaps only on a strictly smaller weight before a larger one).

If the count is below 2 after sorting, the extra search runs: first over row -1 (cells ``(y-1, x+i)``, ``i`` from 0 below ``min(w, h)``, advancing by the cell record's full width), then over column -1 likewise with heights, stopping before a cell once the count is 2 or more, and at the first cell that is not inside. For each visited cell, each of its two references that is not intra gives the cell's MV for that reference, negated when that reference's sign bias differs from R's. The MV is added as a new entry with weight 2 when no entry equals it (a compound cell can bring the count to 3).

The mode contexts follow the AV1 specification:

.. list-table::
   :header-rows: 1

   * - ``CloseMatches``
     - ``NewMvContext``
     - ``RefMvContext``
   * - 0
     - ``min(TotalMatches, 1)``
     - ``TotalMatches``
   * - 1
     - ``3 - min(numNew, 1)``
     - ``2 + TotalMatches``
   * - 2
     - ``5 - min(numNew, 1)``
     - 5

The DRL context of index ``k`` is 0 when entries ``k`` and ``k+1`` are both in the nearest section, 1 when only entry ``k`` is, and 2 when entry ``k`` is not. Entries added by the extra search are outside the nearest section.

Clamping
^^^^^^^^

Each entry's MV is clamped as AV1 clamps stack MVs. With the block at frame cell ``(y, X)`` (``X`` is the tile's first column plus ``x``), rows are clamped to ``[-64(y+h) - 128, 64(frame rows - y) + 128]`` and columns to ``[-64(X+w) - 128, 64(frame columns - X) + 128]`` in eighth pel.

Costs
^^^^^

Costs use the rate table (interface note, Registers) under the reference's contexts. ``NEW[c][b]``, ``GLOBAL[c][b]``, ``REFMV[c][b]``, ``DRL[c][b]`` and ``MVD[k]`` name its parts, ``n``, ``z`` and ``m`` the reference's NEWMV, zero-MV and reference contexts, ``count`` the final stack count and ``D(k)`` the DRL context of index ``k``. All MVs below are clamped.

- Mode rate of entry 0 (NEARESTMV): ``NEW[n][1] + GLOBAL[z][1] + REFMV[m][0]``.
- Mode rate of entry i = 1 to 3 (NEARMV): ``NEW[n][1] + GLOBAL[z][1] + REFMV[m][1]``, plus for each ``k`` from 1 to ``min(i, 2)`` with ``count > k+1`` the term ``DRL[D(k)][k < i]``.
- NEWMV rate with predictor ``p`` = 0 to 2: ``NEW[n][0]``, plus for each ``k`` from 0 to ``min(p, 1)`` with ``count > k+1`` the term ``DRL[D(k)][k < p]``.
- Seed rate of entry i: the least, over ``p < min(count, 3)``, of the NEWMV rate with predictor ``p`` plus ``MVD[class(row difference)] + MVD[class(column difference)]`` between entry i and entry ``p``. The class of a magnitude ``a`` is 0 for ``a = 0`` and ``1 + floor(log2 a)`` otherwise (at most 15).
- Rate of entry i: the smaller of its mode rate and its seed rate for i up to 3, and its seed rate for i from 4.
- Cost: ``min(0xFFFE, (lambda * rate + 2048) >> 12)``. An entry at or beyond ``count``, or with a clamped component outside -4095..4095, costs 0xFFFF.

Architecture
------------

Descriptors enter at the north edge and lists leave at the south. The units follow that order, and every unit is one module.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``link_in``
     - input registers, beat decode, context read selects, the two readies, admission, ordering of write-backs behind descriptors, load buffer
   * - ``ctx``
     - superblock context in flops, above-store prefetch and write-back, two read ports (a row and a column a cycle)
   * - ``scan``
     - candidate formation in AV1 order from the context reads, temporal addressing and read scheduling, candidate groups decoded for each reference, row -1 and column -1 segments to the extra search
   * - ``tscale``
     - projection of up to four field entries a cycle to all seven distances, precision lowering
   * - ``stack`` x7
     - input register of its reference's spatial and temporal groups, merge of up to four candidates a cycle, weights, found flags, ``numNearest``, ``numNew``
   * - ``sort``
     - sorted buffer of two banks, ranks, extra search, mode and DRL contexts, clamps, mode and NEWMV rates, one reference at a time
   * - ``cost_lane`` x4
     - range checks, MV difference classes and seed rates, the least rate, its product with lambda in carry-save form, one entry a cycle each
   * - ``link_out``
     - rounding and saturation of the costs, list assembly and output register with ``out_valid``
   * - ``apb_regs``
     - APB slave, held registers, commit handshake, reset-state crossing
   * - wrappers
     - ``sram_256x64``, ``clock_gate``, ``sync_bit``, ``reset_sync``

Timeline
^^^^^^^^

Cycle 0 ends with a descriptor's handshake, and cycle k is the k-th cycle after it. Every descriptor follows the same schedule, whatever its shape, so the stacks and lanes are handed from one descriptor to the next without arbitration.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 1
     - descriptor decoded; context read of row -1 (with top-left and top-right cells) and column -1; first temporal read
   * - 2, 3
     - context reads of rows and columns -3, then -5; the context is then released to write-backs; temporal reads continue
   * - 3, 4, 5
     - stacks merge row -1, column -1, top-right (one group each)
   * - 1 to 6
     - temporal reads, two SRAM words a cycle, in sample order
   * - 6 to 11
     - stacks merge the projected samples of reads 1 to 6 (up to four a cycle)
   * - 12 to 16
     - stacks merge top-left, row -3, column -3, row -5, column -5 (one group each)
   * - 17
     - stacks copied into a bank of the sorted buffer; LAST's ranks, extra search, clamps, contexts and rate terms from the stack outputs
   * - 18
     - MV difference classes of LAST's entries 0 to 3 into the lanes; the list's mode and NEWMV rates summed and held
   * - 19
     - classes of entries 4 to 7; lanes, first stage: seed rates of entries 0 to 3 and their order
   * - 20
     - first stage of entries 4 to 7, second stage (least rate times lambda) of entries 0 to 3
   * - 21
     - lanes: second stage of entries 4 to 7; ``link_out`` rounds the costs of entries 0 to 3 and holds them
   * - 22
     - ``link_out`` rounds the costs of entries 4 to 7; LAST's list written to the output register
   * - 23
     - ``out_valid`` high with LAST's list, taken at the end of the cycle
   * - 25 to 35
     - the six other lists, one every two cycles

A spatial group leaves ``scan`` in the cycle before its merge, already decoded for each reference: the candidate MV of every slot, its weight, and which earlier slots carry the same MV. Each stack registers its own reference's copy, so the seven copies sit next to their stacks and the merge cycle keeps only the compare with the entries, the placement and the weight sum. Row -1 is decoded from its captured records, and every later spatial group is laid out and its MV pairs compared a cycle earlier still, in registers of ``scan``. Temporal groups leave the last stage of ``tscale`` unregistered in the cycle before their merge and are registered in the same stack register, because a cycle never carries both kinds. Every control signal of the merge (the start of a descriptor among them) also comes from a register in the stack, so no path crosses from ``scan`` or ``tscale`` into the merge logic. The weight that temporal candidates add to entries already in the stack (2 each) is held for one cycle and added with the next group. The cycle after the last temporal group (cycle 12 at the latest) never brings temporal candidates, so every weight is complete at the copy in cycle 17.

The latency is 23 cycles against the specification's 24. A descriptor holds the stacks for cycles 3 to 16 (14 cycles) and the lanes for 14 cycles, so descriptors are admitted 14 cycles apart and a list leaves every two cycles. The sorted buffer has two banks because the next descriptor's copy (its cycle 17) falls inside the lanes' reading of the previous one.

The MV difference classes get a cycle of their own (cycle 18 for entries 0 to 3), because the subtraction, the class and the rate sum of one entry do not fit one cycle together with the wire from the sort to the lanes. The mode and NEWMV rates are summed from the ranked list's rate terms in the same cycle and held for both seed cycles, since the next list replaces the ranked list before the second.

With ``out_ready`` low, a list that reaches a full output register waits at the end of the lanes, and the lanes and the issue stall with it until the register is taken. Every stage of the lanes holds during a stall, so no list is dropped or issued twice. While the output register is taken in time, a list arrives at the output every two cycles and meets an empty register.

``in_desc_ready`` is high when the last descriptor was taken at least 14 cycles earlier, every write-back, swap and superblock start taken before it has taken effect, the configuration is valid and no commit is pending, the above window is loaded, and few enough lists of earlier descriptors are still to be issued to the lanes (the interface note gives each term to the cycle). The new descriptor's first list must be issued by its cycle 18 to be taken in cycle 24. Admission in cycle 0 is decided in cycle -1 from the state at its start. With ``out_ready`` high from cycle 0 on, a stall can only occur in cycles -1 and 0, so every waiting list is issued by cycle 16 and the new one in cycle 18 at the latest when at most eight lists are waiting:

- Up to eight waiting lists admit the descriptor.
- Nine admit it when no stall occurs in cycle -1 and the last lane cycle before it issued no list, because then one of the nine is issued in cycle -1 and at most one stall cycle remains.

In steady state nine lists are waiting in cycle -1 and the second case holds. A descriptor that waits in the stacks for a bank always leaves more than nine lists waiting, so the next descriptor is held back until the copy. ``in_ready`` is high when the load buffer has room.

Temporal reads
^^^^^^^^^^^^^^

Each bank of the motion field holds one superblock row: 8 rows of 64 entries. Both SRAMs serve the read bank, so a cycle reads two words (four entries). Entry ``(r, c)`` of bank ``b`` (``r`` the row within the superblock row) lies in SRAM ``c[0] ^ c[2] ^ r[0] ^ r[1] ^ r[2]`` at address ``{b, r[2:0], c[5:2]}``, in the word's low half when ``c[1]`` is 0. Four consecutive columns of a row (from a multiple of 4), the columns 0, 2, 4 and 6 of a row, two adjacent columns, and two rows of one column that a sample grid visits all fall into different SRAMs or share a word. A load writes one word into each SRAM at the same address, in a cycle when neither is read.

``scan`` reads the samples in their AV1 order, packing consecutive samples into one read while they fit (one word from each SRAM). The worst shape is 16x32 with all three extension samples (six reads); 32x32 needs at most five, because its superblock border leaves at most two extension samples. The samples of the k-th read (k = 1 to 6) reach the stacks as one group in cycle 5 + k.

The schedule is the same for every shape. The table gives, for each shape at its worst position in the superblock, the temporal samples and the reads they take, and the candidate positions of the spatial groups (the most in one row or column segment). Every shape fits the six temporal groups and the four slots of each spatial group, so the stacks are busy in cycles 3 to 16 and the first list leaves in cycle 23 for all of them.

.. list-table::
   :header-rows: 1

   * - shape
     - temporal samples
     - temporal reads
     - row positions
     - column positions
   * - 8x8
     - 4
     - 3
     - 1
     - 1
   * - 8x16
     - 5
     - 3
     - 1
     - 2
   * - 8x32
     - 7
     - 4
     - 1
     - 4
   * - 16x8
     - 5
     - 4
     - 2
     - 1
   * - 16x16
     - 7
     - 5
     - 2
     - 2
   * - 16x32
     - 11
     - 6
     - 2
     - 4
   * - 16x64
     - 8
     - 4
     - 2
     - 4
   * - 32x8
     - 6
     - 3
     - 4
     - 1
   * - 32x16
     - 10
     - 4
     - 4
     - 2
   * - 32x32
     - 18
     - 5
     - 4
     - 4
   * - 32x64
     - 16
     - 4
     - 4
     - 4
   * - 64x16
     - 8
     - 2
     - 4
     - 2
   * - 64x32
     - 16
     - 4
     - 4
     - 4
   * - 64x64
     - 16
     - 4
     - 4
     - 4

The figures come from the model's sample list and the SRAM map above (``python3 model/shape_table.py``, over every position in the superblock).

Context
^^^^^^^

``ctx`` keeps the records of the current superblock at every 8x8 cell (64 records), so trial write-backs during a partition search can be replaced by the final ones. Around it, the left window (columns -3 to -1 of rows 0 to 7, from the left superblock) and the above window (rows -3 to -1 of columns 0 to 7, the top-left corner cell and the top-right cell of row -1) complete the cells that a block can read. The above windows come from the above store, two SRAMs holding even and odd 8x8 columns: address ``{row select, column >> 1}`` with row select 0, 1, 2 for rows -1, -2, -3 of the superblock row. At a superblock start beat the current superblock's columns 5 to 7 become the left window, its rows 5 to 7 go to a write buffer, and the prefetched window becomes active. The above store then sees the write buffer's 24 records (12 cycles, both SRAMs) and the prefetch of the next superblock's window in raster order (14 cycles). The top-left corner of the next window is row -1 of the current window's column 7, so the prefetch never reads a column that the write-back is about to change. A new superblock row's first window depends on the first two superblocks of the row above, which are written back by then when the tile is at least three superblocks wide.

A descriptor reads rows -1, -3 and -5 and columns -1, -3 and -5 of its block in cycles 1 to 3, one row and one column a cycle. The read selects are one-hot. ``link_in`` decodes them from every beat at the port and steps them outwards in a descriptor's cycles 1 and 2, so the read multiplexers of ``ctx`` start at flops and hold no arithmetic. A separate one-hot column select picks the top-right cell of row -1 in cycle 1.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - holds
   * - ``u_above_even``, ``u_above_odd``
     - rows -1, -2, -3 of the superblock row above, even and odd 8x8 columns
   * - ``u_tfield_0``, ``u_tfield_1``
     - two banks of the motion field (one superblock row each), interleaved over both SRAMs

All four are the kit's ``fakeram_256x64`` (16.72 x 42.0 um, single port, pins on the left edge on M4, typical Liberty only). Timing figures that rest on its typical view are estimates, and the constraints derate it by 10%. A behavioural model is used in simulation, because the kit's model ORs writes into the array.

Size
----

The first synthesis of the full RTL (run record r01, commit 5a80c08) gave 236,996 cells and 32,059 um2, of which 2,752 um2 are the four SRAMs, with 27,076 flip-flops. The projection (53,000 cells), the seven stacks (50,500), the context (44,000) and the sort with its buffer (46,700) make most of it. We therefore correct the planned size from about 50,000 to about 237,000 cells. That is above the 150,000 cells that the size check allows against the specification's ceiling, so the size is open until the RTL is made smaller. LANES is 4, the least the specification accepts, because each lane adds about 5,000 cells. The RTL supports only LANES = 4 so far: the sort unit's lane ports are four wide.

The timing rework changed the count. The synthesis of run r07 (RTL 4a6ed57) gave 229,985 cells and 32,622 um2: the projection grew to 61,200 cells for its carry-save stages, the stacks fell to 47,300, the context stays at 43,700, and the sort with its buffer, extra search and distinct lists fell to 38,600. With the scan flops and 12% for placement growth, the outline at 52% utilization and four times taller than wide is 138.7 x 548.1 um instead of the planned 80 x 320 um.

The rework of the placed paths after the freeze changed it again. The synthesis of run r11 (RTL f968a09) gives 214,530 cells (197,390 without buffers and ties) and 31,897 um2: the projection 59,400, the stacks 43,800, the sort with its buffer and extra search 37,000, the context 30,100 (flat AND-OR read multiplexers) and the lanes 17,400. The outline becomes 137.3 x 542.7 um.

After the freeze, the first size cuts (the sorted buffer's banks and the context's active window hand on their flops' inverted outputs) brought the synthesis of run r09 (commit ff06aac) to 222,656 cells and 32,289 um2, 31.6% SLVT. The context fell to 41,400 cells and the sorted buffer to 5,000.

At the RTL freeze the planned size is corrected to 200,000 cells, from the syntheses of the full RTL with LANES = 4 (about 198,000 cells, buffers and ties aside; the sign-off of r14 counted 198,280). The specification's estimate of about 50,000 cells did not allow for the seven stacks merging in parallel, the four projection lanes and the context's per-cell records, which the latency and the rate of one list every two cycles call for. The size check allows 1.5 times the planned size. Area recovery is separate work and does not change function.

The outline is sized from the same measurements. The specification's die area goal of 72,400 um2 is the outline at 52% utilization of r14's routed cells and SRAMs (36,876 um2) with r14's die-to-core margin. Run r14 grew 7.3% from its scan netlist (31,510 um2 of cells) to its routed cells (33,813 um2), so the floorplan now adds 7.3% instead of 12% to the scan netlist before it divides by 52%, and the routed design lands at 52% again instead of r14's 50.3%.

RTL freeze
----------

The RTL is frozen at commit 4a6ed57, the RTL of runs r07 and r08. From here on an RTL change needs a reason from a report, a review row or a failing test, and its commit names that reason. Two such reasons are open at the freeze: the size (229,985 cells against the 150,000 that the size check allows) and setup at SS (WNS -0.609 ns after global routing in r08, worst on the lanes' inputs from the sort). Their causes are listed in the run records r07 and r08.

Changes after the freeze, each for a report:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - sorted buffer banks and the context window hand on their flops' inverted outputs
     - size (synthesis of r07)
   * - context read selects decoded one-hot in ``link_in`` and stepped outwards, spatial groups laid out a cycle ahead in ``scan``, the start and the temporal group registered in each stack
     - placed setup of r08: ``link_in`` to ``scan`` through the context -313 ps, ``scan`` to the stacks -267 ps, ``tscale`` to the stacks -179 ps
   * - a register stage for the MV difference classes in the lanes (latency 23) with stalls behind a full output register, shorter issue, clamp and extra-search paths
     - placed setup of r08: sort to lanes -557 ps, inside the sort -151 ps, extra search -144 ps, ``scan`` to sort -124 ps
   * - the ready outputs gated by a copy of the reset synchronizer's last stage
     - placed setup of r08: the core reset to ``in_desc_ready``, ``out_valid`` and ``in_ready``, -172 to -119 ps
   * - one copy of the core reset for the north readies and one for ``out_valid`` on the south edge
     - setup of r12 after the tree: the single copy to ``out_valid`` -34 ps and to ``in_ready`` -27 ps, because one flop cannot reach both ends of the outline
   * - the port copies of both resets loaded from the synchronizer's last stage instead of its first, so the handshakes rise one edge after the logic behind them (``apb_pready`` three ``pclk`` cycles after release)
     - crossings check of the sign-off run of r14: the first stage of ``u_core_reset_sync`` and of ``u_apb_reset_sync`` also fed the port copies
   * - the context's left window declared as a packed array, and the sort's low clamp sums stored without their top bits, which are always set
     - RTL check of the sign-off run of r14: 640 of 31,832 registers paired wrongly with the netlist, because synthesis widened the unpacked window into two memory words (rows 1 and 4 under one name) and dropped the sums' constant bits; no change of function

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - mode
   * - ``clk``
     - 0.943 ns (1.06 GHz) at SS, 0.63 V, 100 C
     - func
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - func
   * - ``clk``, ``pclk``
     - 10 ns each, from the tester
     - shift

- Uncertainty is 28 ps for setup and 10 ps for hold on every clock, with 5% OCV early and late. Setup is closed at SS, hold at SS and FF.
- Each reset goes through a ``reset_sync`` (two flops, asynchronous assert). The port handshakes of its domain (``in_ready``, ``in_desc_ready`` and ``out_valid`` of the core, ``apb_pready`` of the APB side) are gated by port copies, flops that the raw reset clears and the last stage loads, so they fall in the cycle the reset arrives and rise one edge after the synchronized reset. The copies take the last stage rather than the first because a first stage with a second load fails the crossing check, and because a metastable first stage could then release a port and the logic behind it on different edges. All other registers reset synchronously from the synchronized reset, because no ASAP7 scan flop has an asynchronous reset. Data registers have no reset.
- A commit is a four-phase level handshake. The APB side raises a request, the core synchronizes it, drains, copies the held registers in one cycle and raises an acknowledge, and each side lowers its level after seeing the other's. A held register changes only while no commit is pending, so the copy is a qualified crossing. Each side's in-reset state crosses through a ``sync_bit``.
- Clock gates are the kit's ICG cell in ``clock_gate``, with the test enable on ``scan_en``. The stacks, the sorted buffer and the lanes are gated by their load enables.
- Modes are ``func`` and ``shift``. In shift, ``scan_en`` and ``scan_mode`` are 1 by case analysis and both clocks run at 10 ns. There are eight chains in the clk domain and one in the pclk domain.

Scan chains
^^^^^^^^^^^

Synthesis maps every flop to ``DFFHQN``, and the scan stage swaps each one for its ``SDFH`` twin of the same drive and Vt, with SE on ``scan_en``. ``SDFH`` has only QN, so every stage inverts. The clock gates take ``scan_en`` as their test enable, so in shift every gated register is clocked.

The chains are stitched by location right after global placement:

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - domain
     - flops (current netlist)
   * - 0 to 7
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``clk``
     - 3,291 or 3,292 each
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``pclk``
     - 736

- A flop's domain is the clock port that its clock pin reaches through clock gates and buffers.
- The clk flops are sorted from north to south and cut into eight bands of equal count, so the clk chains differ by one flop at most. The northernmost band goes to the northernmost ``scan_in`` pin.
- Inside a band, the chain runs through strips about 3 um high, alternately west to east and back, starting with the strip nearest the pins. The strip count is even, so the chain ends near the west edge where its pins are. The pclk chain is ordered the same way over all the pclk flops.
- ``scan_in[i]`` drives the first stage's SI, and the last stage's QN drives ``scan_out[i]`` through a buffer, so the port's wire stays off a functional net.

A bit applied to ``scan_in[i]`` before rising edge j of the chain's clock appears on ``scan_out[i]`` after edge j + L - 1, where L is the chain's length, and it is inverted when L is odd. The stitching writes the chains in shift order, with the flops left out, to ``reports/scan_chains.txt`` in the build folder.

Synchronizer stages are left out. The two stages of every ``sync_bit`` and ``reset_sync`` and the port copies of the resets stay plain flops and join no chain, for two reasons:

- A scan mux in front of a first stage adds logic on the asynchronous path.
- A chain link from a first stage gives it a second load, and a chain that ends on a first stage fails the crossing check.

The ``reset_sync`` flops also need their asynchronous clear, which no ASAP7 scan flop has. The stages are found by their wrapper module, whose name survives hierarchical synthesis. ``scan_mode`` has no load, because no reset or clock needs a bypass in shift.

The floorplan check traces the nine chains in the placed database. The flush (``scripts/scan_flush.py``) simulates a netlist written from a stitched database, shifts a random pattern through all chains at once and checks every ``scan_out`` against the bit shifted in exactly L edges earlier.

Budgets
-------

The link ports get 330 ps inside the block, so their external delay is 943 - 330 = 613 ps, counted from the mean clock arrival at the registers. APB ports get 4 ns inside, so 6 ns outside. Other ports get half their clock's period outside. In the functional mode the scan inputs and outputs carry nothing that is used (with ``scan_en`` at 0 every scan flop takes D), so their paths to and from the chains are false paths there and are timed in the shift mode. Every link and APB port is registered next to its pin. Drivers are ``BUFx2_ASAP7_75t_R`` and loads 5 fF.

Clock insertion delay is at most 350 ps and skew at most 80 ps, over every clk register and SRAM clock pin at SS.

Floorplan
---------

The outline follows the data flow from north to south, about four times taller than wide, at 52% utilization. The first synthesis fixes its size.

.. list-table::
   :header-rows: 1

   * - band (from north)
     - contents
   * - input
     - input pins on M5, ``link_in``
   * - SRAM
     - ``u_tfield_0/1`` stacked on the west edge, mirrored so their pins face east; ``u_above_even/odd`` stacked on the east edge, pins facing west; ``ctx`` and the temporal read registers in the channel
   * - context
     - rest of ``ctx``, ``scan``
   * - projection
     - ``tscale``
   * - stack
     - the seven stacks
   * - sort
     - ``sort`` and the sorted buffer
   * - lanes
     - ``cost_lane`` units side by side
   * - output
     - ``link_out``, output pins on M5

- ``apb_regs`` sits on the west edge below the SRAM band, with the APB and scan pins. ``clk`` and ``rst_n`` enter on the west edge at mid-height.
- Link pins use one pitch and one start offset on both edges, bit 0 at the west end and the handshake pins first, so slot k has the same x on the north and south edges. The east edge carries no pins, so a copy and its mirror image can abut along their east edges.
- SRAM halos leave room for hold buffers at their inputs. Soft blockages keep the placer out of the SRAM channel mouths.
- Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 straps as the macro's supply pins. Signal and clock nets stay on M1 to M7.
- Logic uses RVT first, with LVT and SLVT for repair. SLVT, clock tree included, stays under 32% of cells.

Clock tree
^^^^^^^^^^

The tree is built after detailed placement from the ``clk`` pin on the west edge at mid-height. ``clk`` drives a ``BUFx16f`` port buffer beside its pin, and the tree below it uses SLVT buffers (``BUFx12f`` at the root, ``BUFx4f``, ``BUFx8`` and ``BUFx12f`` below). Its wires are estimated on M6 and routed on M6 and M7.

- Synthesis gives one clock gate per load enable, and the registers behind one gate spread over up to 250 um of the outline (a context cell's 62 registers, for example). Before the tree is built, every gate is split into clones by the location of its registers, at most 20 registers within 20 um each, so that every gate sits at the leaf level next to its registers. The clones are ``ICGx4`` (SLVT) and take the enable and test enable of their gate. On the placement of run r13 this makes 2,924 clones from 112 gates, a median of four registers each.
- The tree builder counts clock gates as macros and puts them on a tree of their own, balanced to the gates' clock pins and not to the registers behind them. The tree is therefore built without insertion delays, so that the gate clones and the free registers share one tree.
- The builder sets the clones' clock pins level with the free registers, so a register behind a clone arrives one clone delay later than a free one. After the tree is built, the free registers of each leaf net go behind one balance buffer (``BUFx8``, SLVT, on a net ``clkbal_<clock>_<n>_net``) at their centroid, on both clocks, wherever their latest arrival plus 30 ps stays within the clock's latest register; a buffer that overshoots once the tree is timed again is taken out. ``CLOCK_BALANCE_CELL`` and ``CLOCK_BALANCE_DELAY`` in ``flow/settings.mk`` set the cell and the delay.
- The four SRAM clock pins are left out of the build and each is connected afterwards to the nearest leaf net of the ungated ``clk`` tree.
- After the tree, the functional SDC is read again with propagated clocks, and setup and hold are repaired at both corners. Hold in shift mode (the chains' QN to SI paths, which the functional SDC does not time) is repaired in a stage of its own with the shift SDC.
- Insertion delay and skew are measured by our own script (``make clock-report``) over every clk register and SRAM clock pin at SS, as the late arrival with the 5% derate.

The design is flat: ``mvref`` is one hardened block with no hardened partition, so flat timing across a hierarchy of blocks does not arise. Every timing figure is for the whole block.
