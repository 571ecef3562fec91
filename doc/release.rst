mvref release 1.0
=================

State of the release
--------------------

Release 1.0 has not been made. Its release run, one ``make signoff`` from a clean checkout at the release commit with ``runs/signoff.csv`` recorded from it, does not fit one working session on the project's machine (15 cores, 48 GB): the flow took about 5 h 20 min to the GDS in r24 and the sign-off 2 h 24 min (README, section Status). The best routed database so far is that of run r24 (``runs/r24_closing.rst``), which carries the RTL with the fix of commit 4d0909b and the shift-mode constraints of commit a19a4eb. ``make signoff`` judged it in a later session with the build folder kept, and it is not signed off: the run at commit 27cffba ended in SIGNOFF OPEN (setup at SS and slew on one net are open). The figures below are r24's. No release commit has been chosen and no tag ``v1.0`` has been set.

What 1.0 contains
-----------------

- The specification (``doc/plan.rst``), the interface note (``doc/interface.rst``), the review table (``doc/design_review.rst``), the test plan (``doc/testplan.rst``) and the integration notes (``doc/integration.rst``).
- The reference model (``model/``), the generated bench cases (``tests/cases/``) and the bench (``tb/``).
- The RTL of the block (``rtl/``), frozen at commit 6209cb3, with the fix of commit 4d0909b (a window prefetched before a restart of the tile).
- The constraints of both modes (``constraints/mvref_func.sdc``, ``constraints/mvref_shift.sdc``), the flow (``flow/``), the own checks (``scripts/``) and the sign-off configuration (``signoff/``).
- The hand-off views, built from the final database by ``make views`` (README, section Hand-off views): GDS, LEF, a late and an early Liberty model of each mode and a SPEF for SS, TT and FF, the netlist with and without physical cells, and an SDC for each mode. They are build outputs and are not committed.

Figures of the best routed database (run r24)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - r24
     - source
   * - setup at SS, func
     - 0
     - -3.047 ps on 2 of 64,710 endpoints
     - sign-off, slack
   * - hold, every corner and mode
     - 0
     - met (+3.0 ps at FF)
     - sign-off, slack
   * - pins over their slew limit
     - 0
     - 46 at SS and TT, 47 at FF, on one net
     - sign-off, electrical
   * - clock insertion delay, skew (SS)
     - 350 ps, 80 ps
     - 347.8 ps, 83.5 ps
     - ``make clock-report``
   * - IR drop at TT
     - 2% per rail
     - VDD 0.97%, VSS 0.69%
     - sign-off, ir
   * - die
     - at most 72,400 um2, about 4:1
     - 134.460 x 531.360 um, 71,447 um2
     - ``make floorplan-final``
   * - utilization
     - 52%
     - 52.5%
     - ``make floorplan-final``
   * - SLVT share
     - at most 32%
     - 24.45% of 222,085 cells
     - ``make vt-share``
   * - Liberty models against the routed macro
     - 10 ps
     - within 0.01 ps at SS, TT and FF, functional and shift models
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

- Setup at SS: -3.047 ps on two endpoints of r24's final database (one in the sort, one from a link input).
- Electrical: 46 to 47 pins over their slew limit on one net of the context's clock-gate SE pins in r24.
- Clock skew: 3.5 ps over the specification in r24 (own check, ``make clock-report``).
- Router memory: the detailed route swaps on the 48 GB machine.

Known limits
------------

- The SRAM macro ``fakeram_256x64`` has a single typical view. Every timing model and every SS and FF figure that involves the SRAMs uses it at all three corners, so they are estimates, and each model's header says so. The power and IR figures count each SRAM at the specification's 3.0 mW.
- The sign-off's DRC judges a sample of windows of the die (152 of 756 on r24), not the whole die, and leaves aside the markers in the rules that the stock cells break (85,975 in 18 rules on r24).
- The kit has no antenna rules that the sign-off judges.
- Global routing does not repeat from run to run on the same database, so two runs of one commit can end a few picoseconds apart.
- The release run cannot be made in one working session on the project's machine.
