r05: first routing attempt on the r03 placement
===============================================

The first full pass was started on the tree of r04 (second build: gate clones, all clock nets built) with ``SETUP_REPAIR=0``, so that it would show every class of layout fault quickly. It did not reach a routed database: global routing first failed to converge, and detailed routing then ran out of memory. No GDS and no whole ``signoff run`` came of it.

Global route, first attempt
---------------------------

``flow/global_route.tcl`` spent 26 minutes in ``pin_access`` and then kept running extra iterations to remove overflow, about a minute each. It was stopped at the 15th. The router reported one net of 28,426 pins:

::

    [WARNING GRT-0281] Net scan_en has a large fanout of 28426 terminals.
    [INFO GRT-0002] Maximum degree: 28426

Both modes hold ``scan_en`` by case analysis, so ``repair_design`` takes its net for a constant and never builds its tree. The placement stage now lifts the case analysis while it repairs (``flow/place.tcl``). On this run's tree the same repair added 2,253 buffers to the net.

Global route, second attempt
----------------------------

With the scan enable buffered (a one-off script on the tree database, without pin access, with ``-allow_congestion``), global routing ended without overflow after 11 minutes. Only one gcell in ``ctx`` reached 22 of 21 tracks during the iterations.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1786852        681613           38.15%             0 /  0 /  0
    M3             2474382       1494384           60.39%             0 /  0 /  0
    M4             1888213        345887           18.32%             0 /  0 /  0
    M5             1857019        806929           43.45%             0 /  0 /  0
    M6             1205387         61986            5.14%             0 /  0 /  0
    M7             1225740        199811           16.30%             0 /  0 /  0
    Total         10437593       3590610           34.40%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2540596 um
    [INFO GRT-0014] Routed nets: 285240

Detailed route
--------------

Detailed routing (10 threads) finished pin access in 26 minutes and was killed by the kernel 6 minutes into its first iteration, at 10% of the die:

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:05:51, memory = 24011.77 (MB).
    Out of memory: Killed process 23469 (openroad.bin) total-vm:46572432kB, anon-rss:45813896kB

The machine has 47 GB. The router's memory grows with its threads, and at 285,000 placed cells (the specification plans about 50,000) ten threads do not fit. At the rate seen, the first iteration alone would take an hour.

What follows
------------

- The size of the design is the cause of both the routing time and the memory. The size item in ``signoff/pending`` stays the first open item.
- Until the RTL is smaller, detailed routing has to run alone on the machine with fewer threads, started at the beginning of a session.
- Global routing is judged on every run from now on; it passes here with 0 overflow.

Not run: detailed routing to the end, antenna repair, the ECO and finish stages, GDS, and the whole sign-off.
