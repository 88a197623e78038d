r22: the closing run of the base
================================

Run r22 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 4ea5997 on a fresh clone with an empty build folder, 8 threads, on a machine shared with ECO runs. It started at 12:57 UTC and ended at 17:22 (4 h 25 min), with ``make rc=0``. It is the first clean run of the reworked post-route stage (runs/p04_p13_postroute_estimate.rst).

Result
------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 208 s
   PASS  electrical   19 of 19 items passed, 200 s
   PASS  clocks       16 of 16 items passed, 424 s
   PASS  ir           2 of 2 items passed, 1023 s
   PASS  lvs          12 of 12 items passed, 1197 s
   PASS  rtl          7 of 7 items passed, 1368 s
   PASS  drc          3 of 3 items passed, 3675 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lemongrass_ddp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - took
   * - synthesis to scan stitching
     - 13:07
     - 11 min
   * - clock tree
     - 13:17
     - 10 min
   * - global route
     - 13:22
     - 5 min
   * - detailed route, with antenna passes
     - 14:50
     - 1 h 28 min
   * - post-route rounds 1, 2 and 3
     - 16:10
     - 29, 41 and 10 min
   * - final database, GDS, views and the project's checks
     - about 16:25
     - about 15 min
   * - sign-off
     - 17:22
     - about 61 min (DRC 3,675 s)

No input of the stages up to the route changed since r20, and ``7_route.odb`` is byte for byte r20's. The post-route stage then gave exactly the figures of the trials on r20's route, and ``7_postroute.odb`` and ``8_final.odb`` are byte for byte those of trial t13:

.. code-block:: text

   before round 1 (7_route.odb)
     setup slow  WNS  -0.811 ns  TNS  -13.964 ns    52 endpoints
     hold  fast  WNS  -0.140 ns  TNS   -1.875 ns    40 endpoints
     pins over at slow: slew 33, capacitance 29, fanout 29 (antenna diodes count)
   before round 2 (7_postroute.odb)
     setup slow  WNS  -0.364 ns  TNS   -1.859 ns    11 endpoints
     hold  fast  WNS  -0.039 ns  TNS   -0.093 ns     5 endpoints
   before round 3 (7_postroute.odb)
     setup slow  WNS  -0.192 ns  TNS   -0.462 ns     5 endpoints
     hold  fast  WNS   0.016 ns  TNS    0.000 ns     0 endpoints
   after round 3
     setup slow  WNS   0.166 ns  TNS    0.000 ns     0 endpoints
     hold  fast  WNS   0.016 ns  TNS    0.000 ns     0 endpoints
     hold  slow  WNS   0.032 ns  TNS    0.000 ns     0 endpoints
     pins over at slow: slew 0, capacitance 0, fanout 1 (antenna diodes count)

Round 1 found no net whose global route misses a pin, so its guard against RSZ-0074 did nothing here, as in trial p8.

Before and after, by class
--------------------------

From sign-off on extracted parasitics, and ``make clock-figures`` on the final database. r16 is on RTL dfaee55, r20 and r22 on RTL b129a35.

.. list-table::
   :header-rows: 1

   * - class
     - r16
     - r20
     - r22
   * - setup func, slow / typ / fast (ns)
     - +0.053 / +2.86 / +3.38
     - -0.511 / +2.97 / +3.33
     - +0.166 / +2.969 / +3.335
   * - hold func, fast / typ / slow (ns)
     - +0.021 / +0.074 / +0.112
     - +0.016 / +0.044 / +0.023
     - +0.016 / +0.050 / +0.032
   * - electrical (slew, capacitance, fanout)
     - 1 capacitance pin over
     - pass
     - pass (worst slew 0.558 of 0.595 ns, an SRAM data pin)
   * - core_clk insertion mean, slow / typ / fast (ns)
     - 2.904 / 1.857 / 1.276
     - 3.018 / 1.926 / 1.322
     - 3.015 / 1.925 / 1.322
   * - core_clk spread, slow / typ / fast (ns)
     - 0.411 / 0.298 / 0.233
     - 0.382 / 0.294 / 0.223
     - 0.371 / 0.291 / 0.221
   * - ring_clk insertion mean and spread at slow (ns)
     - 
     - 1.633, 0.484
     - 1.630, 0.460
   * - DRC (main and extra rules), LVS
     - pass, pass
     - pass (0 markers), pass
     - pass (862 rules, 0 markers), pass
   * - IR drop, worst rail
     - 0.157%
     - 0.141%
     - 0.142% (VSS), 0.116% (VDD)
   * - cells from synthesis (without buffers and ties)
     - 61,885 (53,048)
     - 62,708 (53,896)
     - 62,708 (53,896)

Worst setup slack through the revision B cones (``scripts/eco_cones.tcl`` on the same final database, slow, func):

.. code-block:: text

   eco_cone a task entry to accept decision            slack   0.479 ns
   eco_cone a offset registers to accept decision      slack   2.170 ns
   eco_cone a end update queue to accept decision      slack   0.600 ns
   eco_cone a task entry to expected-offset update     slack   6.080 ns
   eco_cone a task entry to AW address                 slack   2.093 ns
   eco_cone a AW address to port                       slack   2.929 ns
   eco_cone b marker pointer to section registers      slack   0.448 ns
   eco_cone b into section registers                   slack   0.253 ns
   eco_cone b section registers onward                 slack   0.713 ns
   eco_cone b into ring result                         slack   1.305 ns

Not covered
-----------

- The run's lock check is N/A, because the clone stands outside the folder that holds the locked files. ``signoff lock`` in the working repository at the same commit printed ``LOCK PASS``.
- ``make signoff`` at 4ea5997 builds only the base. The revisions are built by later commits of the Makefile and have not yet run in a clean ``make signoff``.
