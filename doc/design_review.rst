mvref design review
===================

The plan was reviewed against the requirements by reading it, before any RTL existed, and again when the architecture changed. Each row gives the failing case, its severity, the fix now in the plan (doc/plan.rst) or the reason for none, and the bench run or flow run that shows it. Bench runs are named by their ``+test=`` argument; their directed cases carry the row's id as a comment in ``tests/cases/<run>/stim.hex``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - shown by
   * - R1
     - serious
     - Four 32x32 blocks in a superblock past the tile's first row and column. The bottom-right block's top-left cell belongs to the top-left block, but a history of the above row already holds the bottom-left block's record there, so the weight goes to the wrong entry.
     - The current superblock is kept at every 8x8 cell, with left and above windows around it, so every neighbor cell reads exactly what the full grid holds.
     - ``review`` (R1), ``trees``
   * - R2
     - serious
     - Write-backs sharing the single-port above SRAMs with per-descriptor reads cost 2.6 to 3.7 cycles a list, and a figure taken over back-to-back descriptors alone would hide it.
     - Write-backs go to flops; the above SRAMs see one window prefetch and one row write-back per superblock. Throughput is measured over encoder-like traffic.
     - ``workload`` (``cycles_per_list``), ``sb64`` (``cycles_per_list_sb64``, reported)
   * - R3
     - serious
     - With 19 temporal samples merged two a cycle and 17 outer candidates after them, the last seed leaves at cycle 24 or 25.
     - Both motion-field SRAMs serve the read bank, so the temporal section takes at most six cycles; the fixed schedule ends the stacks at cycle 16 and the first list leaves at cycle 22.
     - ``review`` (R3), latency assertion in every run
   * - R4
     - serious
     - With high precision off, a projected (9,-3) must merge with an above (8,-2) after lowering; lowering only in the lanes keeps two entries.
     - Precision is lowered in ``tscale``, before the merge.
     - ``review`` (R4), ``edges``, model test
   * - R5
     - serious
     - A second descriptor accepted into a skid buffer while the first still scans has a latency of 35 cycles.
     - Descriptors have their own registered ready and are admitted only when the schedule can start them in the next cycle.
     - latency assertion in every run; ``review`` (R5, back-to-back 8x8)
   * - R6
     - serious
     - Stacks busy through sort and extra search give 16 cycles for 7 lists.
     - Raw stacks are copied to a sorted-buffer bank at cycle 17; ranks, extra search and contexts are computed there.
     - ``review`` (R6), ``workload``
   * - R7
     - serious
     - A core reset during a pending commit was taken as the acknowledge, and an APB reset could fake or tear a commit.
     - Four-phase level handshake; each side's reset state crosses through a synchronizer; held registers are never reset, so a copy cannot be torn.
     - ``reset_core``, ``reset_apb``
   * - R8
     - serious
     - A commit between frames switched the single configuration copy under a block in flight.
     - A pending commit stops admission, the pipeline drains, then the core copies in one cycle; writes to held registers during a commit get ``apb_pslverr``.
     - ``commit``
   * - R9
     - serious
     - The planned band areas omitted the sort and the sorted buffer.
     - Sizes are taken from the first synthesis, per module.
     - first synthesis run record
   * - R10
     - serious
     - An RVT clock tree over a 320 um outline comes to about 365 ps of insertion against 350 ps.
     - Low-Vt clock buffers on M5 and M6 wires, root at mid-height on the west edge.
     - clock tree trial on the first placement
   * - R11
     - serious
     - A synchronous reset lets a port accept a beat at the first edge after ``rst_n`` falls.
     - ``in_ready``, ``in_desc_ready``, ``out_valid`` and ``apb_pready`` are gated by the reset synchronizers' outputs, which assert asynchronously.
     - bench check in every reset (``reset_core``, ``reset_apb``)
   * - R12
     - minor
     - A record with 14-bit components for both references and both sizes needs 67 bits.
     - 5-bit reference code, 13-bit components, NEWMV flag and size codes fit 64 bits; a candidate outside -4095..4095 costs 0xFFFF.
     - ``review`` (R12), ``edges``
   * - R13
     - minor
     - The locked ceiling of 100,000 cells lets synthesis reach 150,000.
     - None. The ceiling allows for synthesis settings; the planned size is corrected from the first synthesis.
     - first synthesis run record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - shown by
   * - I5.1
     - serious
     - A write-back of the chosen partition arrives one cycle after the last descriptor of a search, inside its area, and changes cells that the descriptor reads up to cycle 15.
     - Every context read of a descriptor happens in cycles 1 to 3; the outer candidates and the extra-search cells are held in registers. Write-backs and superblock starts wait in ``link_in`` until cycle 4.
     - ``review`` (I5.1)
   * - I5.2
     - serious
     - A partition search reads trial results of earlier sub-blocks, which a row and column history cannot hold or replace.
     - Records are kept per 8x8 cell of the superblock; trial write-backs are allowed and must precede the descriptors that depend on them.
     - ``review`` (I5.2), ``workload``
   * - I5.3
     - serious
     - A pre-merged local list cut at eight entries drops an outer candidate that equals a temporal entry, which then misses its added weight.
     - The pre-merge is gone. Outer candidates merge after the temporal section in exact AV1 order, which the faster temporal reads leave time for.
     - ``review`` (I5.3)
   * - I5.4
     - serious
     - One registered ``in_ready`` must admit write-backs while holding off descriptors, which it cannot know in time.
     - A second registered ready, ``in_desc_ready``, for descriptors; ``in_ready`` for every other kind.
     - ``review`` (I5.4), every run (kind checked against its ready)
   * - I5.5
     - serious
     - The stacks and a single sorted buffer are busy past the next descriptor's slot, and pipeline fill makes a whole-run figure exceed 2.0 even at perfect spacing.
     - The stacks are busy for exactly cycles 3 to 16; the sorted buffer has two banks; ``cycles_per_list`` is measured from the first list's handshake to the last, over the intervals between them.
     - ``review`` (I5.5), ``workload``
   * - I5.6
     - serious
     - ``rst_n`` alone after software has rewritten some held registers without a commit would load a half-written configuration.
     - The APB side keeps a dirty flag; after a core reset it re-commits by itself only with clean registers, otherwise descriptors wait for software's commit.
     - ``reset_core``

Found while planning
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - shown by
   * - P1
     - serious
     - A 16x32 block with all three extension samples needs seven reads when the SRAM is chosen by ``c[0] ^ c[2] ^ r[0] ^ r[1]``, since its three extension samples meet one SRAM.
     - ``r[2]`` joins the SRAM select, which splits rows 3 and 4 of a superblock.
     - ``edges``, ``trees`` (latency assertion)
   * - P2
     - serious
     - A superblock change found only when the first beat of the new superblock arrives cannot have its above window ready in time, and any bubble in the lanes misses the throughput figure.
     - A superblock start beat; the next window in raster order is prefetched, after the previous superblock's rows are written back.
     - ``workload``
   * - P3
     - minor
     - The descriptor tag of the first plan has no place in the 384-bit list.
     - Dropped; lists leave in descriptor order.
     - interface note

Found in implementation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - shown by
   * - M1
     - serious
     - Both modes hold ``scan_en`` by case analysis, so repair takes its 28,426-pin net for a constant and never buffers it, and global routing cannot clear its overflow.
     - The placement stage lifts the case analysis while it repairs (2,253 buffers).
     - run r05
   * - M2
     - serious
     - The registers behind one clock gate spread over up to 250 um, so the tree builder hangs a full tree under every gate and delays the free registers to match (505 ps of insertion).
     - Every gate is cloned per 20 registers by location, and only the clock pins' nets get a tree (401 ps).
     - runs r04, ``make clock-report``; the limit is still missed
   * - M3
     - serious
     - With one more costing stage (latency 23), an ``out_ready`` low only in the cycle before a descriptor's handshake would drop the list landing in cycle 0 with up to three in flight, and that descriptor's first list could take about 29 cycles.
     - The stage is in, for the r08 placed paths from the sort to the lanes (-557 ps). A list that meets a full output register now waits at the end of the lanes, and the lanes and the issue stall with it, so nothing is dropped or issued twice. Admission allows eight waiting lists, or nine when one of them is certain to issue in the deciding cycle (the plan's Timeline section).
     - ``stalls`` (short holds of ``out_ready``, latency at most 24), ``backpressure``, ``workload`` (latency at most 23, 2.000 cycles per list). A plain limit of nine waiting lists fails ``stalls`` with a latency of 26 and passes every other run.
   * - M4
     - serious
     - At 285,000 placed cells, detailed routing with 10 threads needs more than the machine's 47 GB.
     - None yet; the size must come down (see Size in the plan).
     - run r05
   * - M5
     - serious
     - The SRAM halo blockages reach 0.9 um past the east and west die edges, and the GDS carries them (layer 31/0), so an abutted copy would overlap them.
     - The floorplan clips them to the core.
     - runs r10 (``make abutment`` fails on them), ``scripts/check_floorplan.py`` (blockages inside the core), not yet on a new GDS
   * - M6
     - serious
     - The gate clones of the tree stage join the scan enable's nets after placement repair, and the tree stage's repair takes those nets for constants under the case analysis, so 1,430 SE pins are over the slew limit (5.1 ns at worst).
     - The tree stage repairs with the scan enable's case lifted.
     - run r10 (sign-off, electrical); not yet on a routed database
   * - M7
     - minor
     - Global placement at a target density of 0.60 on a core at 48% to 51% leaves strips 20 to 30 um wide along the edges almost empty and packs the middle to 55-70%, where most routing violations are.
     - Target density 0.55.
     - run r10 (density by tile of the final database); the placement of the current flow passes the floorplan check with a worst band density of 52%
