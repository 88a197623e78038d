r23 and r24: the base with a clock tree sized for its loads
===========================================================

Measurement m01 showed that the clock network took 42 of the base's 79.7 mW, with an sg13g2_buf_16 at every one of its 3,188 nodes and 598 dummy loads, and that the tree stage put 2,141 hold buffers in on the placement estimate. Runs r23 and r24 rebuild the base from the tree stage onwards with the tree and hold repair reworked. The RTL, synthesis, floorplan and placement are unchanged: both start from the same ``5_stitch.odb`` as r22 and c9, whose inputs the stamps show unchanged.

Both ran with the Makefile (``make FLOW_BUILD=... postroute``, then ``make signoff-base``) at 8 threads, in a build folder that held c9's stages up to ``5_stitch.odb``.

What changed
------------

- **Buffer sizes.** The tree builder infers its sink and branch buffers from ``-buf_list`` by a derated capacitance limit, which picked sg13g2_buf_16 for both. It now gets sg13g2_buf_4 and sg13g2_buf_8, the root sg13g2_buf_8 and the sink buffer sg13g2_buf_4. The flow's own clock buffers take sg13g2_buf_4 in front of one pin and sg13g2_buf_8 on branch splits. A buffer whose loads miss 0.15 ns at clock pins, or 0.25 ns at buffer inputs, at slow on the global routes goes up one size (53 did in r23).
- **Buffer spacing.** The wires from the roots get a buffer every 400 um in place of 200 um.
- **Leaves.** Leaves take up to 8 sinks, the fanout limit. The leaves of the revision B target registers are brought back to 6 by moving their other registers to a peer leaf (below the same gate, within 0.1 ns and 120 um), by a new leaf, or last by moving a target register. In r23, 201 target registers lay on 55 leaves, 39 registers moved, 8 new leaves were made, and none stayed above 6.
- **Dummy loads.** None. The gated groups are balanced on the global routes as before.
- **Hold.** The tree stage repairs hold once, on the parasitics of a global route of the whole design, written to SPEF and read back over the placement estimate, with 0.03 ns of margin. Repair with the global routes as the resizer's own source rerouted after each buffer and had done no endpoint in 11 minutes (trial t1b).
- **Post-route clock slew.** A slow clock net whose driver is below sg13g2_buf_16 gets the next size, after the first electrical repair of a round. Sized at the start of round 2, it stopped r23's first post-route attempt with ``[ERROR EST-0104] inconsistent parasitics state``.
- **Gated groups after routing (r24 only).** Each post-route round puts sg13g2_buf_4 in front of a clock gate whose registers lie more than 0.2 ns before core_clk's mean at slow on the extraction, one at a time while they stay 0.1 ns early.

Trials of the tree builder alone
--------------------------------

On c9's ``5_stitch.odb``, the builder alone with the placement estimate. Buffers count the tree's buffers and area, without dummy loads. Insertion is core_clk's at slow.

.. list-table::
   :header-rows: 1

   * - trial
     - buffer list, root, sink, spacing
     - buffers
     - area (um2)
     - insertion min / mean / max (ns)
   * - v0 (r22's settings)
     - 4, 8, 16; 16; 16; 200 um; clusters of 6, dummy loads
     - 3,056
     - 138,620
     - 3.012 / 3.292 / 3.602
   * - v1
     - 4, 8; 16; 4; 200 um
     - 2,934
     - 90,069
     - 3.212 / 3.638 / 4.032
   * - v4
     - 4, 8; 8; 4; 200 um
     - 2,931
     - 62,020
     - 3.162 / 3.654 / 4.151
   * - v8
     - 8; 8; 8; 200 um
     - 2,922
     - 68,965
     - 3.092 / 3.465 / 3.980
   * - v9
     - 4, 16; 16; 4; 200 um
     - 2,931
     - 108,614
     - 3.057 / 3.512 / 3.888
   * - v10 (taken)
     - 4, 8; 8; 4; 400 um
     - 2,558
     - 53,222
     - 2.813 / 3.345 / 3.757
   * - v11
     - 4, 8; 8; 4; 600 um
     - 2,359
     - 48,528
     - 2.651 / 3.231 / 3.731

The ungated registers spread over 0.55 to 0.6 ns in every trial up to 400 um, and 0.73 ns at 600 um. The gated groups' offsets are what the balance on global routes removes.

Run r23
-------

- Tree stage: 7 min. After the balance on global routes, core_clk ran from 3.017 to 3.608 ns at slow (c9: 2.942 to 3.436). Hold on the global routes read ``wns min -0.67``, and the repair left ``0.030``. The stage's database holds 1,364 hold buffers (c9: 2,141).
- Global route: 3 min, no overflow, 8,277,400 um of wire (c9: 8,390,174 um). ``wns max -0.15``, ``wns min -0.19`` on the global routes (c9: -0.12 and -0.26).
- Detailed route: 33 min, 0 violations (r22: 1 h 28 min).
- Post-route: rounds of 14, 20 and 7 min, after the first attempt stopped in round 2 (above).

.. code-block:: text

   before round 1 (7_route.odb)
     setup slow  WNS  -0.182 ns  TNS   -0.945 ns    17 endpoints
     hold  fast  WNS  -0.112 ns  TNS   -7.958 ns   186 endpoints
     hold  slow  WNS  -0.354 ns  TNS  -28.293 ns   189 endpoints
   after round 3
     setup slow  WNS   0.158 ns  TNS    0.000 ns     0 endpoints
     hold  fast  WNS   0.017 ns  TNS    0.000 ns     0 endpoints
     hold  slow  WNS   0.017 ns  TNS    0.000 ns     0 endpoints

The project's checks all passed on r23's final database, ECO leaves among them (``leaves over 6 sinks: none`` for each group, slew 0.095 ns with two more sinks). Sign-off failed on one item, and was stopped after it:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 271 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.56724 ns (at most 0.5), u_placer/hb_data[33]$_DFF_P_/CLK at 2.636, mean 3.203; 2 of 882 port registers over

The 133 registers behind ``u_placer/u_align_gate`` came 0.5 ns before the mean once extracted, although the balance on global routes had placed them. The gate hangs on a leaf of the SRAMs' tree (``clkbuf_leaf_4_core_clk``), and the tree stage's next step moves SRAM clock pins up that tree, which changes that leaf's load after the balance. r24 adds the gated-group step to the post-route rounds. The better fix, a balance after the SRAM pins move, is for the tree stage's next run.

r23's power, from ``signoff run --only power,clocks,ir`` on its files (``make power-groups`` for the groups):

.. code-block:: text

   power_mw 55.407   clock_power_mw 18.022   sequential_power_mw 27.287   combinational 4.753   macro 5.346
   group            cells    area_um2  internal_mW  switching_mW  leakage_mW  total_mW  share
   register         10576      671811        26.30          0.98       0.007     27.29  49.2%
   clock_buffer      2772       57649         8.45          9.39       0.002     17.85  32.2%
   sram                 9     1153886         5.32          0.02       0.003      5.35   9.6%
   logic            60964      663820         1.55          3.02       0.010      4.58   8.3%
   hold_buffer      1589       25948         0.13          0.04       0.001      0.18   0.3%
   clock_gate          76        2344         0.16          0.02       0.000      0.17   0.3%

Run r24
-------

r24 is r23 with the gated-group step in the post-route rounds, from r23's ``7_route.odb``, at commit 2b9e5fc. Round 1 found the align gate's registers 0.506 ns early at slow on the extraction and put four sg13g2_buf_4 in front of the gate, which left them 0.007 ns from the mean. The rounds took 20, 37 and 7 min.

.. code-block:: text

   u_placer/u_align_gate/u_gate: registers 0.506 ns early at slow, 4 buffers in front, now 0.007 ns
   before round 2 (7_postroute.odb)
     setup slow  WNS   0.122 ns  TNS    0.000 ns     0 endpoints
     hold  fast  WNS  -0.036 ns  TNS   -0.093 ns    10 endpoints
   after round 3
     setup slow  WNS   0.155 ns  TNS    0.000 ns     0 endpoints
     hold  fast  WNS   0.003 ns  TNS    0.000 ns     0 endpoints
     hold  slow  WNS   0.021 ns  TNS    0.000 ns     0 endpoints

``make signoff-base SIGNOFF_FLAGS=--record`` then ran in a clone of 2b9e5fc whose build folder held r24's stages, from 20:32 UTC. The project's checks passed, ECO leaves among them (slew 0.095 ns on 54 leaves with two more sinks). Sign-off gave:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 127 s
   PASS  clocks       16 of 16 items passed, 270 s
   PASS  power        4 of 4 items passed, 392 s
   PASS  ir           2 of 2 items passed, 520 s
   PASS  lvs          12 of 12 items passed, 675 s
   PASS  rtl          7 of 7 items passed, 857 s
   PASS  drc          3 of 3 items passed, 2462 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lemongrass_ddp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It ended at 21:24 UTC. Its ``--record`` renewed the base's rows of runs/signoff.csv. Setup at slow is 0.011 ns below r22's +0.166 ns, which is the cost of the later, smaller clock and the thinner hold repair. The post-route rounds closed at +0.155 ns and did not size further for it.

Before and after
----------------

r22's figures are c9's, whose base equals r22's. Power is sign-off's on the workload at the typical corner, split by ``make power-groups``. Slack is sign-off's, and clock figures come from ``make clock-figures`` on the extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - r22 (release 1.1)
     - r24
   * - power, total
     - 79.71 mW
     - 55.43 mW (-30.5%)
   * - clock buffers / dummy loads / clock gates
     - 40.51 / 1.33 / 0.19 mW
     - 17.88 / 0 / 0.17 mW
   * - registers / logic / SRAMs / hold buffers
     - 27.48 / 4.58 / 5.34 / 0.26 mW
     - 27.29 / 4.58 / 5.35 / 0.16 mW
   * - leakage
     - 0.026 mW
     - 0.022 mW
   * - standard-cell area without fill, taps and diodes
     - 1,526,362 um2
     - 1,419,659 um2 (-7.0%)
   * - sign-off's cell area
     - 1,616,935 um2
     - 1,510,270 um2
   * - clock buffers
     - 3,188 sg13g2_buf_16, 144,608 um2
     - 2,776 (979 sg13g2_buf_4, 1,747 sg13g2_buf_8, 50 sg13g2_buf_16), 57,685 um2 (-60.1%)
   * - dummy loads
     - 598, 6,909 um2
     - none
   * - hold buffers: tree stage / post-route / in all
     - 2,141 / 106 / 2,247
     - 1,364 / 119 / 1,483
   * - setup func, slow / typ / fast
     - +0.166 / +2.969 / +3.335 ns
     - +0.155 / +2.626 / +3.118 ns
   * - setup shift, slow / typ / fast
     - +0.991 / +3.844 / +5.455 ns
     - +0.262 / +3.443 / +5.255 ns
   * - hold func, fast / typ / slow
     - +0.016 / +0.050 / +0.032 ns
     - +0.016 / +0.036 / +0.021 ns
   * - hold shift, fast / typ / slow
     - +0.016 / +0.050 / +0.032 ns
     - +0.016 / +0.036 / +0.021 ns
   * - core_clk insertion mean, slow / typ / fast
     - 3.015 / 1.925 / 1.322 ns
     - 3.212 / 1.994 / 1.311 ns
   * - core_clk spread, slow / typ / fast
     - 0.371 / 0.291 / 0.221 ns
     - 0.387 / 0.254 / 0.187 ns
   * - ring_clk spread at slow
     - 0.460 ns
     - 0.369 ns
   * - clock-pin slew at typ; core_clk port skew at slow
     - 121.2 ps; 0.123 ns
     - 120.1 ps; 0.165 ns
   * - IR drop
     - 0.142%
     - 0.101%
   * - cells added / moved, ECO a, ECO b, revision B
     - 1,209 / 31, 298 / 0, 1,508 / 31 (c9)
     - not rebuilt

The aims were 20% less power and half the clock buffer area: r24 gives 30.5% and 60%. The clock network's own power fell from 42.0 mW to 18.1 mW by sign-off's split. The registers' 27.3 mW is now half of the block's power, and the smallest scan flop already sets it.

Not done here
-------------

- Revision B was not rebuilt on the new base: ECO a, ECO b and revision B take about 4 h with the Makefile's two job slots and were started and stopped.
- Sizing recovery of the logic on the extraction was not tried. The logic takes 4.6 mW in all (m01), so it could give little of the aim.
- core_clk's insertion did not come down at slow: its mean is 0.197 ns higher than r22's, because the smaller buffers are slower and the tree still has up to 20 levels. At fast it is 0.011 ns lower.
- The tree stage still balances the gated groups before it moves the SRAM clock pins up their tree, which is what put the align gate's group early in r23. The post-route step catches it, but the balance belongs after that move.
- The hold margin of 0.03 ns on the global routes was not derived from a correlation study. Its effect is what the post-route rounds had to add: 119 hold buffers in r24 against 106 in r22, with 777 fewer at the tree stage.
