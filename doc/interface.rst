mvref interface
===============

mvref takes block descriptors, write-backs and temporal motion-field loads on one input link, and returns seven candidate lists for every descriptor on the output link. Software configures it over APB. This note gives everything that is seen at the ports and registers. The function behind it (candidate order, weights, costs) is specified in the plan, section Function.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - west
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - clk
     - west
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``in_valid``
     - in
     - 1
     - clk
     - north
     - input beat valid
   * - ``in_ready``
     - out
     - 1
     - clk
     - north
     - a write-back, temporal load, swap or reserved beat is taken when ``in_valid`` and ``in_ready`` are high
   * - ``in_desc_ready``
     - out
     - 1
     - clk
     - north
     - a descriptor beat is taken when ``in_valid`` and ``in_desc_ready`` are high
   * - ``in_data``
     - in
     - 128
     - clk
     - north
     - input beat
   * - ``out_valid``
     - out
     - 1
     - clk
     - south
     - list valid
   * - ``out_ready``
     - in
     - 1
     - clk
     - south
     - list taken when ``out_valid`` and ``out_ready`` are high
   * - ``out_data``
     - out
     - 384
     - clk
     - south
     - one list of eight entries
   * - ``pclk``
     - in
     - 1
     - 
     - west
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - pclk
     - west
     - APB reset, active low, asserted asynchronously
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - west
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - west
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - west
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - west
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - west
     - low in reset and high from the third ``pclk`` edge after ``presetn`` rises, so every transfer from then on takes two cycles (section Resets)
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - west
     - error response
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - 
     - west
     - scan shift enable and scan mode, both 0 in functional use
   * - ``scan_in``
     - in
     - 9
     - clk, pclk
     - west
     - chain inputs, chain 8 in the pclk domain
   * - ``scan_out``
     - out
     - 9
     - clk, pclk
     - west
     - chain outputs, driven low until the chains are stitched

Both handshakes are registered outputs. The sender must present a descriptor only against ``in_desc_ready`` and any other beat only against ``in_ready``: a beat of one kind is never taken on the other kind's ready. ``in_valid`` and ``in_data`` may change freely while no transfer happens. The two readies never accept more than one beat per cycle, because the sender presents one beat at a time.

Input beats
-----------

The kind is in ``in_data[127:124]``. Fields not listed are ignored and should be zero. Positions are in 8x8 units relative to the tile: ``x8`` is the column (0 to 63) and ``y8`` the row (0 to 4095). Sizes are two 2-bit codes, 0 for 8, 1 for 16, 2 for 32 and 3 for 64 pixels. Every AV1 block size from 8x8 to 64x64 without a 4-pixel side is legal (14 sizes). The codes 8x64 and 64x8 are illegal.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - fields
   * - 1
     - descriptor
     - ``[69:64]`` x8, ``[81:70]`` y8, ``[83:82]`` height code, ``[85:84]`` width code, ``[86]`` top-right available
   * - 2
     - write-back
     - ``[57:0]`` record bits 57:0, ``[69:64]`` x8, ``[81:70]`` y8, ``[83:82]`` height code, ``[85:84]`` width code
   * - 3
     - temporal load
     - ``[123:0]`` four motion-field entries, entry i in ``[31i+30:31i]``
   * - 4
     - swap
     - none
   * - 5
     - superblock start
     - ``[69:64]`` x8, ``[81:70]`` y8 of the superblock's top-left cell (multiples of 8)
   * - 0, 6 to 15
     - reserved
     - taken on ``in_ready`` and ignored

A descriptor's block and a write-back's block must lie inside the tile and the frame, and be aligned to their own size. The top-right flag is the encoder's AV1 top-right availability for the block. Availability above and to the left follows from the position (``y8 > 0``, ``x8 > 0``).

Neighbor record
^^^^^^^^^^^^^^^

A record is the motion information of one coded block. The above store and the superblock context keep it in 64 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - reference code (below)
   * - 5
     - NEWMV flag: the block's mode coded a new MV (NEWMV, or a compound mode with a new MV)
   * - 18:6, 31:19
     - MV of the first reference, row and column, 13-bit two's complement, eighth pel
   * - 44:32, 57:45
     - MV of the second reference, row and column (zero for a single reference)
   * - 59:58, 61:60
     - width and height codes, taken from the write-back's size fields
   * - 63:62
     - zero

Every MV component in a write-back must lie in -4095 to 4095 and be at the frame's precision (even when high precision is off, a multiple of 8 when integer MVs are forced).

.. list-table::
   :header-rows: 1

   * - code
     - references
   * - 0
     - intra
   * - 1 to 7
     - single: LAST, LAST2, LAST3, GOLDEN, BWDREF, ALTREF2, ALTREF
   * - 8 + 3(f-1) + (b-5)
     - compound of forward f (1 to 4) and backward b (5 to 7), codes 8 to 19
   * - 20, 21, 22, 23
     - compound LAST+LAST2, LAST+LAST3, LAST+GOLDEN, BWDREF+ALTREF
   * - 24 to 31
     - must not be written

Motion-field entry
^^^^^^^^^^^^^^^^^^

An entry is the projected motion of one 8x8 block of the collocated field, as produced by the AV1 motion field estimation. It has 31 bits: ``[12:0]`` MV row, ``[25:13]`` MV column (13-bit two's complement, within -4095 to 4095), and ``[30:26]`` the reference offset (1 to 31). Offset 0 marks an invalid entry. The loads after a swap fill the idle bank in order: load n (0 to 127) carries row ``n >> 4`` of the superblock row and the 8x8 columns ``4(n & 15)`` to ``4(n & 15) + 3``, entry i in column ``4(n & 15) + i``. A 129th load before the next swap starts again at load 0.

Output lists
------------

For each descriptor seven lists leave in reference order, LAST first, and descriptors leave in the order they were taken. A list has eight entries. Entry e is ``out_data[48e+47:48e]``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - MV row, two's complement, eighth pel, clamped as AV1 clamps stack MVs
   * - 31:16
     - MV column
   * - 47:32
     - cost: the lambda-scaled rate, at most 0xFFFE; 0xFFFF for an entry beyond the stack's count or with a component outside -4095 to 4095

An entry beyond the stack's count has a zero MV. ``out_data`` holds its value while ``out_valid`` is high and ``out_ready`` is low. After each taken list ``out_valid`` is low for at least one cycle, so lists leave at most every two cycles.

Throughput and latency
----------------------

The first list of a descriptor is presented on the output at most 24 cycles after the descriptor's handshake (counted in rising edges from the handshake edge to the edge that takes the list with ``out_ready`` high). With ``out_ready`` high, descriptors are taken every 14 cycles and lists leave every 2 cycles. With ``out_ready`` low, lists wait inside the block and nothing is dropped, and admission stops once the waiting lists would make a new descriptor's first list late.

Admission
^^^^^^^^^

``in_desc_ready`` is a register, so admission in cycle 0 is decided in cycle -1. It is high in cycle 0, and a descriptor presented then is taken at the end of cycle 0, exactly when every term below holds:

.. list-table::
   :header-rows: 1

   * - term
     - condition
   * - spacing
     - the last descriptor was taken at the end of cycle -14 or earlier
   * - ordering
     - every write-back, swap and superblock start taken before cycle 0 has taken effect by cycle -2 (so none was taken in cycles -3 to -1)
   * - configuration
     - the core holds a configuration, and in cycle -1 no commit that the core has seen waits for its copy
   * - above window
     - the above window of the current superblock is loaded
   * - backlog
     - at most eight lists are waiting at the start of cycle -1, or nine when cycle -1 is a lane cycle and the lane cycle before it issued no list

Loads and reserved beats never hold admission back. The backlog term is seen at the ports as follows:

- A cycle is a stall when a list is at the end of the lanes and ``out_valid`` is high, whether or not ``out_ready`` takes the list in the register. Every stage of the lanes holds in a stall and no list is issued. Every other cycle is a lane cycle.
- A descriptor's seven lists are issued in order, from its own cycle 17 on (cycle 0 being that of its handshake). A list is issued in the first lane cycle in which all earlier lists have been issued and the previous lane cycle issued none.
- A list issued in cycle c reaches the end of the lanes after the next four lane cycles. It is written into the output register at the end of the lane cycle after that, so ``out_valid`` rises at the end of the fifth lane cycle after the issue.
- The lists waiting at the start of cycle -1 are seven for every descriptor taken before it, less those issued up to the end of cycle -2.

Write-backs, loads, swaps and superblock starts take effect in the order they are taken, at most one a cycle and two cycles after the handshake at the earliest. A write-back or superblock start waits while a descriptor reads the context (its cycles 1 to 3). A load waits while the motion field is read (at most a descriptor's cycles 1 to 6), and so does a swap when temporal MVs are used. A superblock start also waits until the records of the superblock before it are written to the above store.

Three terms are not fixed to the cycle by the ports alone:

- A commit request crosses from ``pclk`` through a two-stage synchronizer, so the core sees it two or three ``clk`` cycles after the ``pclk`` edge that ends the ``COMMIT`` write. The copy is made in the first cycle in which the core sees the request and every list of earlier descriptors has been written into the output register, and admission can resume in the second cycle after the copy.
- After ``rst_n``, the configuration comes with the next commit, either software's or the one the APB side starts by itself (section Resets).
- The above window is loaded when the superblock start takes effect if it was prefetched, and at most 44 cycles after the start takes effect otherwise (section Ordering).

Registers
---------

All registers are 32 bits wide at word addresses. Unmapped addresses read as zero and give ``apb_pslverr``. Writes to read-only registers give ``apb_pslverr`` and change nothing. The configuration registers (marked held) are copied into the core only by a commit. Bits outside the listed fields read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D56_5246
   * - 0x004
     - ``COMMIT``
     - W
     - write 1 in bit 0 to request a commit; reads as ``STATUS``
   * - 0x008
     - ``STATUS``
     - RO
     - ``[0]`` commit pending, ``[1]`` core in reset, ``[2]`` held registers written since the last commit started (dirty), ``[3]`` a commit has completed since ``presetn``
   * - 0x010
     - ``FRAME``
     - held
     - ``[0]`` allow high-precision MVs, ``[1]`` force integer MVs, ``[2]`` use temporal MVs, ``[14:8]`` tile width in 8x8 columns (1 to 64)
   * - 0x014
     - ``GEOMETRY``
     - held
     - ``[8:0]`` tile's first 8x8 column in the frame, ``[24:16]`` frame width in 8x8 columns
   * - 0x018
     - ``ROWS``
     - held
     - ``[11:0]`` frame height in 8x8 rows (the tile spans the frame's height)
   * - 0x01C
     - ``LAMBDA``
     - held
     - ``[15:0]`` lambda
   * - 0x020 + 4r
     - ``REF[r]``, r = 0 to 6
     - held
     - ``[5:0]`` signed distance d of reference r+1, the current frame's order hint minus the reference's (AV1's ``get_relative_dist``, positive for a reference in the past), -31 to 31, ``[8]`` sign bias of reference r+1
   * - 0x100 + 4i
     - ``RATE[i]``, i = 0 to 49
     - held
     - ``[11:0]`` rate in 1/512 bit

The rate table:

.. list-table::
   :header-rows: 1

   * - index
     - rate of
   * - 2c + b, c = 0 to 5
     - NEWMV flag b under NEWMV context c (b = 0 codes NEWMV)
   * - 12 + 2c + b, c = 0 to 1
     - GLOBALMV flag b under zero-MV context c (b = 0 codes GLOBALMV)
   * - 16 + 2c + b, c = 0 to 5
     - reference-MV flag b under reference context c (b = 0 codes NEARESTMV)
   * - 28 + 2c + b, c = 0 to 2
     - DRL bit b under DRL context c (b = 1 moves to the next index)
   * - 34 + k, k = 0 to 15
     - one MV difference component of magnitude class k (class 0 for zero, else 1 + floor(log2 of the magnitude))

Held registers are not reset. Software must write all of them before the first commit.

Commit
------

Software writes the held registers and then ``COMMIT``. Once the core sees the request, it admits no descriptor, lets every admitted descriptor finish, copies all held registers in one cycle and acknowledges (section Admission gives the cycles). ``STATUS[0]`` is high from the ``pclk`` edge that ends the ``COMMIT`` write until the acknowledgement has crossed back to ``pclk``, so descriptors can be admitted again while it still reads 1. Every list is costed with exactly one configuration. Write-backs, loads, swaps and superblock starts are still taken during a commit.

The tables below give the outcome wherever two requests meet on one register, memory or port. The last column names the run of the testbench (``+test=<run>``) that checks it.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - meeting
     - outcome
     - run
   * - write to a held register while ``STATUS[0]`` is high
     - ``apb_pslverr``, nothing changes. The error is decided in the setup phase, so a write whose setup phase follows the ``COMMIT`` write is always refused.
     - ``commit``
   * - write to ``COMMIT`` while ``STATUS[0]`` is high
     - no effect, no error
     - ``commit``
   * - read of a held register while ``STATUS[0]`` is high
     - the value written before the commit
     - ``commit``
   * - commit while descriptors are in flight
     - the copy waits until every list of every earlier descriptor has been written into the output register, so those lists use the old configuration and later descriptors the new one
     - ``commit``
   * - commit while ``out_ready`` is low
     - the same. The copy waits until ``out_ready`` has taken all but the last of those lists, which may still wait in the output register.
     - ``commit``
   * - descriptor taken as the core sees the request
     - The core sees the request in the cycle after the second ``clk`` edge that follows the ``pclk`` edge ending the ``COMMIT`` write (the third edge if the synchronizer goes metastable). A descriptor taken at the end of that cycle uses the new configuration if every list of earlier descriptors is in the output register by then, and the old one otherwise. Descriptors taken earlier use the old configuration. ``in_desc_ready`` is low in the next cycle and stays low until the second cycle after the copy.
     - none, see below
   * - held write against the automatic commit after ``rst_n``
     - The APB side starts the automatic commit at a ``pclk`` edge with no write to a held register in its setup or access phase, and ``STATUS[0]`` is high from that edge as for software's commit. A held write whose setup phase follows gets ``apb_pslverr`` and changes nothing. A held write that is on the bus first completes, sets ``STATUS[2]`` and so cancels the automatic commit, and the core then waits for software's commit.
     - ``reset_core`` (the refused write)

No run takes a descriptor in the cycle in which the core first sees a commit request, because the testbench sends no beat while a ``COMMIT`` write is on the bus and waits four ``clk`` cycles after it.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer. The handshake outputs take their reset from port copies, which are flops placed beside the ports. A copy is cleared by the raw reset and loaded from the last synchronizer stage, so the handshakes fall as soon as the reset is asserted and rise exactly one clock edge after the logic behind them leaves reset. A metastable first stage can delay the whole release by one edge, but the copies still follow the logic by exactly one edge, so no port is ready while the logic behind it is still in reset. Below, edge n after a release is the n-th rising edge of the domain's clock after the reset input rises.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - event
     - outcome
     - run
   * - ``rst_n`` low in mid-traffic
     - ``in_ready``, ``in_desc_ready`` and ``out_valid`` fall at once. All core state is cleared: lists in flight, the beat queue, the superblock context, the temporal bank selection and load count, and the core's configuration copy. The above store and the motion-field memories keep their contents but are not read before being rewritten by the protocol (new superblock row, new loads). The APB side keeps running.
     - ``reset_core``
   * - ``rst_n`` low while a commit is pending
     - the commit completes after release with the held values, which software cannot change while it is pending
     - ``reset_core``
   * - ``rst_n`` released
     - The core leaves reset at edge 2 and ``in_ready`` rises at edge 3, so a beat is taken at edge 4 at the earliest. ``in_desc_ready`` stays low until the core holds a configuration. If the held registers are clean (``STATUS[2]`` low) and a commit has completed since ``presetn`` (``STATUS[3]``), the APB side starts a commit by itself and the core takes the configuration again. Otherwise the core waits for software's next commit.
     - ``reset_core``
   * - ``in_valid`` high during ``rst_n`` and from the first cycle after release
     - nothing is taken before ``in_ready`` rises, and the beat is taken at edge 4
     - ``reset_core``
   * - ``presetn`` low in mid-traffic
     - ``apb_pready`` falls at once. The commit state is cleared on both sides: a pending commit is dropped and ``STATUS[0]``, ``STATUS[2]`` and ``STATUS[3]`` clear. The held registers keep their values. The core keeps its configuration copy, keeps taking beats and sends its lists. A copy is one core cycle and reads held registers that ``presetn`` does not change, so it is never torn.
     - ``reset_apb``
   * - ``presetn`` low while a commit is pending
     - The core drops the request two ``clk`` edges after ``presetn`` falls. If it makes its copy at one of those two edges, it takes the new configuration although ``STATUS`` reports no commit. Otherwise it keeps the old one.
     - ``reset_apb`` (dropped)
   * - ``presetn`` released
     - The APB registers leave reset at edge 2 and ``apb_pready`` rises at edge 3. A transfer whose setup phase is at edge 3 or later completes without wait states.
     - ``reset_apb``
   * - APB transfer whose setup phase is at edge 1 or 2
     - ``apb_pready`` is low in the access phase until edge 3, so the transfer completes at edge 4 (two wait states from edge 1, one from edge 2). Otherwise it behaves like any later transfer. Reads return the register's value, writes to held registers and ``COMMIT`` take effect, and an unmapped address or a write to ``ID`` or ``STATUS`` completes with ``apb_pslverr`` high. A ``COMMIT`` in such a transfer takes effect at edge 3, its last wait state, so ``STATUS[0]`` rises and the core's count of two ``clk`` edges starts there. Because the registers are still in reset in the setup phase, the error response is decided again at edge 3, in the last wait state.
     - ``reset_apb`` (edge 1)

The APB master is reset with ``presetn``, so no transfer is in progress when it falls.

After ``rst_n`` alone, the encoder restarts the tile from its first superblock: 128 loads and a swap (when temporal MVs are used), then the superblock start of the tile's first superblock. Lists of descriptors taken before the reset that had not left the block are lost, and nothing from before the reset is output afterwards.

Ordering
--------

Write-backs, loads, swaps and superblock starts wait in a queue of four entries and take effect in the order they are taken. ``in_ready`` falls while the queue cannot take two more beats.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - meeting
     - outcome
     - run
   * - write-back before a descriptor
     - the descriptor sees it, even when presented in the next cycle (admission waits for it)
     - every run
   * - write-back after a descriptor, on the context in the same cycle as the descriptor's reads
     - The write-back waits while the descriptor reads the context (its cycles 1 to 3), so the descriptor never sees it. A record is never written and read in the same cycle.
     - ``trees``
   * - two write-backs to one cell, such as a trial record and the final one
     - the later one replaces the earlier; trial write-backs during a partition search must precede the descriptors that depend on them
     - ``workload``
   * - load while the motion field is read
     - the load waits for a cycle without reads (at most a descriptor's cycles 1 to 6) and goes to the idle bank
     - ``workload``
   * - swap after a descriptor
     - with temporal MVs on, the swap waits until no read of the descriptor remains, so the descriptor reads the old bank only
     - ``review``
   * - 129th load after a swap
     - goes to load 0 again
     - none
   * - superblock start
     - the previous superblock is complete and its records move to the above store and the left window; every later descriptor and write-back must lie in the new superblock until the next superblock start
     - every run
   * - superblock start while a descriptor reads the context
     - waits, and takes effect at the end of the descriptor's cycle 4 at the earliest
     - ``review``
   * - superblock start while the previous superblock drains
     - takes effect from the last descriptor's cycle 4 on, while its lists are still being formed; those lists are not changed, because they use no context after cycle 3
     - ``workload``
   * - superblock starts back to back
     - A start waits, and every beat behind it in the queue, until the records of the superblock before the previous start have been written to the above store. It takes effect 14 to 28 cycles after the previous start (28 when a window fetch was running), or in the next cycle when the previous start is the first since ``rst_n``.
     - ``review``
   * - superblock start while its above window is being fetched
     - the window is made active when the fetch ends, and descriptors wait for it
     - ``sb64``
   * - superblocks out of raster order
     - allowed only for the tile's first superblock (a new tile or frame); any other order gives undefined lists
     - ``edges``, ``restart``
   * - descriptor right after a superblock start
     - admitted once the superblock's above window is loaded; in raster order it was prefetched during the previous superblock, so no cycle is lost when its start takes effect at least 29 cycles after the previous start took effect and at least 26 cycles after the previous superblock's first descriptor was taken, except at a new superblock row of a tile under three superblocks wide
     - ``sb64``, ``edges``

Output stalls
-------------

The stacks hand each finished descriptor to one of two banks of the sorted buffer, from which its seven lists are issued to the lanes. A bank is released when its seventh list is written into the output register. A list that reaches the end of the lanes while the output register is full waits there, and every stage of the lanes holds (a stall). At the ports this means that lists leave in order with none lost or repeated, ``out_data`` is held while ``out_ready`` is low, and admission follows the backlog term of section Admission.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - meeting
     - outcome
     - run
   * - copy into one bank while the lanes read the other
     - the banks are independent, and the copy never goes to a bank whose lists have not all been written to the output register
     - every run
   * - copy in the cycle in which LAST's list of the same descriptor is issued
     - that list is taken from the stacks directly, so it loses no cycle
     - every run
   * - descriptor finished while both banks hold lists
     - it waits in the stacks and is copied in the cycle after a bank is released; the backlog term has stopped admission, so the stacks are not overwritten
     - ``backpressure``, ``commit``
   * - result stall
     - The list at the end of the lanes is written into the output register in the cycle after ``out_ready`` takes the one there, so ``out_valid`` is low for exactly one cycle. Lists are issued only in lane cycles, while a copy into a free bank goes on during the stall.
     - ``stalls``, ``backpressure``
   * - ``out_ready`` low for a long time
     - lists wait in the block and admission stops once the block is full; no list is lost or reordered
     - ``backpressure``
