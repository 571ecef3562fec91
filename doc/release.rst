mvref release 1.0
=================

State of the release
--------------------

Release 1.0 has not been made. Its release run, one ``make signoff`` from a clean checkout at the release commit with ``runs/signoff.csv`` recorded from it, does not fit one working session on the project's machine (15 cores, 48 GB): the flow takes at least 5 h 20 min to the GDS (r21's stage times; in r22 the ECO's repair under its setup margin took over an hour more) and the sign-off about 2 h 40 min (README, section Status). Run r24 (``runs/r24_closing.rst``) takes the RTL with the fix of commit 4d0909b and the shift-mode constraints of commit a19a4eb through the flow from synthesis; r23's build folder, with its unfinished ECO, went with its machine. The best routed database so far is that of run r21 (``runs/r21_closing.rst``), which predates both changes and is not signed off. The figures below are r21's. No release commit has been chosen and no tag ``v1.0`` has been set.

What 1.0 contains
-----------------

- The specification (``doc/plan.rst``), the interface note (``doc/interface.rst``), the review table (``doc/design_review.rst``), the test plan (``doc/testplan.rst``) and the integration notes (``doc/integration.rst``).
- The reference model (``model/``), the generated bench cases (``tests/cases/``) and the bench (``tb/``).
- The RTL of the block (``rtl/``), frozen at commit 6209cb3, with the fix of commit 4d0909b (a window prefetched before a restart of the tile).
- The constraints of both modes (``constraints/mvref_func.sdc``, ``constraints/mvref_shift.sdc``), the flow (``flow/``), the own checks (``scripts/``) and the sign-off configuration (``signoff/``).
- The hand-off views, built from the final database by ``make views`` (README, section Hand-off views): GDS, LEF, a late and an early Liberty model of each mode and a SPEF for SS, TT and FF, the netlist with and without physical cells, and an SDC for each mode. They are build outputs and are not committed.

Figures of the best routed database (run r21)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - r21
     - source
   * - setup at SS, func
     - 0
     - -13.251 ps on 86 of 64,998 endpoints
     - sign-off, slack
   * - hold, every corner and mode
     - 0
     - met
     - sign-off, slack
   * - pins over their slew limit
     - 0
     - 260 at SS, 232 at TT, 256 at FF
     - sign-off, electrical
   * - clock insertion delay, skew (SS)
     - 350 ps, 80 ps
     - 352.9 ps, 72.4 ps
     - ``make clock-report``
   * - IR drop at TT
     - 2% per rail
     - VDD 0.96%, VSS 1.03%
     - sign-off, ir
   * - die
     - at most 72,400 um2, about 4:1
     - 134.460 x 530.820 um, 71,373 um2
     - ``make floorplan-final``
   * - utilization
     - 52%
     - 53.1%
     - ``make floorplan-final``
   * - SLVT share
     - at most 32%
     - 24.52% of 224,494 cells
     - ``make vt-share``
   * - Liberty models against the routed macro
     - 10 ps
     - within 0.01 ps at SS, TT and FF
     - ``make views-check``
   * - abutment with the mirror image
     - no short, no new marker
     - no short, no new marker
     - ``make abutment``
   * - throughput, latency
     - 2.0 cycles per list, 24 cycles
     - 2.000, 24 at worst
     - bench

Open items
----------

Each stands in ``signoff/pending`` with its figure.

- Setup at SS: -13.25 ps after r21's ECO, on the enable of the context's activation-gate clones (a structural path).
- Electrical: r21's slew misses; the repair that should catch them is fixed in the flow of commit 1720fa4 and not yet routed.
- Clock insertion delay: 2.9 ps over the specification in r21.
- Router memory: the detailed route swaps on the 48 GB machine.
- The sign-off's routing, clocks, sdc, exceptions, constrained and goals checks have not reported on a complete route; r21's sign-off stopped with its machine before they did.

Known limits
------------

- The SRAM macro ``fakeram_256x64`` has a single typical view. Every timing model and every SS and FF figure that involves the SRAMs uses it at all three corners, so they are estimates, and each model's header says so. The power and IR figures count each SRAM at the specification's 3.0 mW.
- The sign-off's DRC judges a sample of windows of the die (152 of 756 on r21), not the whole die, and leaves aside the markers in the rules that the stock cells break (88,285 in 17 rules on r21).
- The kit has no antenna rules that the sign-off judges.
- Global routing does not repeat from run to run on the same database, so two runs of one commit can end a few picoseconds apart.
- The release run cannot be made in one working session on the project's machine.
