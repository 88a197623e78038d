r19 and r20: first routes of the fixed RTL, and the post-route estimate
====================================================================

Runs r19 (76bce5b) and r20 (4980a0d) are ``make signoff SIGNOFF_FLAGS=--record`` on fresh clones with empty build folders, 8 threads, on the RTL with the end update queue fix (b129a35). They differ only in the post-route stage: r20 adds a third round that sizes up the drivers of pins over or within 5% of their slew or capacitance limit (trial p3 below). Their databases up to ``7_route.odb`` are byte for byte the same.

r19 was stopped in its first post-route round, so that r20 had the cores. r20's sign-off fails setup by 0.511 ns and passes every other check.

The fixed RTL through the route
-------------------------------

.. list-table::
   :header-rows: 1

   * - measure
     - r16 (RTL dfaee55)
     - r19 and r20 (RTL b129a35)
   * - cells from synthesis (without buffers and ties)
     - 61,885 (53,048)
     - 62,708 (53,896)
   * - placed WNS, then after placed setup repair (ns)
     -
     - -2.76, then 0.00
   * - after the tree stage, setup / hold WNS (ns)
     -
     - -0.00 / -0.02
   * - after the route, on extracted parasitics: setup / hold at fast (ns)
     - -0.52 / -0.10 (trial p2's first round)
     - -0.811 / -0.140
   * - router violations
     - 0
     - 0

Post-route rounds in r20
------------------------

.. code-block:: text

   before round 1 (7_route.odb)
     setup slow  WNS  -0.811 ns  TNS  -13.964 ns    52 endpoints
     hold  fast  WNS  -0.140 ns  TNS   -1.875 ns    40 endpoints
     pins over at slow: slew 33, capacitance 29, fanout 29 (antenna diodes count)
   before round 2 (7_postroute.odb)
     setup slow  WNS  -0.419 ns  TNS   -3.894 ns    22 endpoints
     hold  fast  WNS  -0.002 ns  TNS   -0.002 ns     1 endpoints
     pins over at slow: slew 0, capacitance 4, fanout 10 (antenna diodes count)
   before round 3 (7_postroute.odb)
     setup slow  WNS  -0.511 ns  TNS   -3.951 ns    20 endpoints
     hold  fast  WNS   0.016 ns  TNS    0.000 ns     0 endpoints
     pins over at slow: slew 0, capacitance 1, fanout 5 (antenna diodes count)

   after round 3
     setup slow  WNS  -0.511 ns  TNS   -3.956 ns    20 endpoints
     hold  fast  WNS   0.016 ns  TNS    0.000 ns     0 endpoints
     pins over at slow: slew 0, capacitance 0, fanout 5 (antenna diodes count)
     clock nets with a register pin over 0.16 ns at slow: 1

Round 1 took 57 minutes, 35 of them in three antenna passes of the detailed router, round 2 25 minutes and round 3 13 minutes. The third round took the last capacitance pin to 0 and left timing as it was, so r20 does not meet setup.

On r20's final database with its extraction, ``make clock-figures`` reads core_clk at 3.018 / 1.926 / 1.322 ns mean insertion and 0.382 / 0.294 / 0.223 ns spread at slow / typical / fast (r16: 2.904 and 0.411 at slow). ring_clk spreads 0.484 ns at slow against 0.047 in r16: one of its 126 registers arrives at 2.074 ns against a mean of 1.633, which points at a post-route clock split on that tree and is not yet traced. ``make eco-cones`` printed only two of its cones (task entry to the accept decision +0.372 ns, offset registers to it +2.196 ns): its queries of the end update queue still use the names from before the fix.

r20's sign-off
--------------

The verdict is ``SIGNOFF FAIL lemongrass_ddp (not signed off): 27 passed; failed: slack``. The whole run took 4 h 59 min on a machine shared with other runs. runs/signoff.csv now holds r20's figures.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 127 s
   PASS  electrical   19 of 19 items passed, 171 s
   FAIL  slack        38 of 39 items passed, 173 s
           fail setup/func/slow_1p08V_125C: -0.5109 ns (at least 0), u_delineator/dl_data[93]$_DFF_P_/Q to u_digest_compactor/partial2_7[11]$_DFF_P_/D; 20 of 22077 endpoints miss, by 3.956 ns in all
   PASS  clocks       16 of 16 items passed, 352 s
   PASS  gatesim      24 of 24 items passed, 550 s
   PASS  routing      6 of 6 items passed, 644 s
   PASS  ir           2 of 2 items passed, 780 s
   PASS  lvs          12 of 12 items passed, 986 s
   PASS  rtl          7 of 7 items passed, 1132 s
   PASS  drc          3 of 3 items passed, 3117 s

Other figures: setup +2.97 ns at typical and +3.33 at fast (func), +0.987 at slow in shift; hold +0.016 ns at fast, +0.044 typical, +0.023 slow; clock-pin slew 117.5 ps; port skew 0.162 ns; IR drop 0.141% at 79.7 mW; 90,536 placed instances; 0 DRC markers.

The electrical check passes, so the third post-route round did what it was for: r16's one miss was a capacitance pin. bench, coverage, mutants, structure, crossings, grid, antenna, power and the project's own checks (reset, scan shift through 10,576 flops on 17 chains, keep-out, floorplan, ECO leaves) pass as well.

Cause
-----

Every failing endpoint after round 2 is a register of the digest compactor's CRC partial sums (``partial1_7``, ``partial2_7``), and every path starts at a ``dl_data`` register of the delineator, whose bus crosses the die to the compactor. The worst path, read on round 2's database with its own extraction:

.. code-block:: text

   Fanout  Cap    Slew   Delay  Time
        3  0.262  0.840  0.917  4.132 ^ u_delineator/dl_data[93]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        2  0.216  0.691  0.807  4.938 ^ fanout58342/X (sg13g2_buf_2)
        9  0.230  0.732  0.799  5.737 ^ fanout58440/X (sg13g2_buf_2)
   ...
   -0.511   slack (VIOLATED)

The rounds repair on the extraction, but each net that a repair changes is then estimated from placement, as the stage's comment said. On these nets the placement estimate reads a third of the extracted load. The same database, with the same path, read three ways:

.. list-table::
   :header-rows: 1

   * - parasitics
     - dl_data[93] Q (pF)
     - fanout58342 (pF)
     - fanout58440 (pF)
     - slack (ns)
   * - placement estimate
     - 0.094
     - 0.095
     - 0.155
     - +0.613
   * - global routes (``estimate_parasitics -global_routing`` after ``global_route -start_incremental``)
     - 0.193
     - 0.194
     - 0.251
     - -0.368
   * - extraction
     - 0.262
     - 0.216
     - 0.230
     - -0.511

Round 2 sized the register up and put a second sg13g2_buf_2 into the net, which the estimate showed as a gain, and the extraction after routing read the path 0.09 ns worse than before the round.

Fix under trial
---------------

Branch ``postroute-grt`` (trial p4) estimates the changed nets from their global routes: after ``global_route -start_incremental`` the round runs ``estimate_parasitics -global_routing`` and reads the extraction again over it, so unchanged nets keep their extracted values. p4 runs the three rounds on r20's ``7_route.odb`` with 8 threads. It had not finished when this record was written.

Trial p3: a third round that only sizes up
------------------------------------------

On p2's database (70cbaf9 on r16's route, one slew pin left after two rounds), a third round with ``POSTROUTE_ROUND=3`` of 4980a0d sized up 13 drivers and buffered one net whose driver had no larger size:

.. code-block:: text

   before round 3 (7_postroute.odb)
     setup slow  WNS   0.054 ns  TNS    0.000 ns     0 endpoints
     hold  fast  WNS   0.021 ns  TNS    0.000 ns     0 endpoints
     pins over at slow: slew 1, capacitance 0, fanout 0 (antenna diodes count)
   after round 3
     setup slow  WNS   0.054 ns  TNS    0.000 ns     0 endpoints
     hold  fast  WNS   0.021 ns  TNS    0.000 ns     0 endpoints
     pins over at slow: slew 0, capacitance 0, fanout 1 (antenna diodes count)
   round 3: 38 min

The fanout pin is ``dl_data[80]``, whose count includes antenna diodes that sign-off does not count. Sign-off did not run on p3.

Not run
-------

- Sign-off on r19 and p3. r20's sign-off had not started when this record was written.
- The estimate comparison above covers one path. Whether the global-route estimate tracks extraction on the other failing nets is what p4 shows.
