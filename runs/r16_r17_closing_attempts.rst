r16 to r18: clean-checkout sign-off runs after the fanout split
===============================================================

Both runs are ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone with an empty build folder, 8 threads, on the same RTL as r15 (dfaee55). r16 ran 7e71638, which has the fanout split of the tree stage and the post-route stage under its new name. r17 ran a011e93, which adds the branch-group pass of the tree stage (runs/c2_clock_fanout_and_branches.rst). The two runs are equal up to the tree stage. r16 took 2 h 24 min, of which sign-off's DRC took 48 min, and r17 2 h 47 min beside other runs.

Verdicts
--------

::

  r16: SIGNOFF FAIL lemongrass_ddp (not signed off): 27 passed; failed: electrical;
       not applicable: lock, frozen, rebuilt, levels, faults, record
  r17: SIGNOFF FAIL lemongrass_ddp (not signed off): 27 passed; failed: slack;
       not applicable: lock, frozen, rebuilt, levels, faults, record

r16's one miss is a capacitance pin at slow, in func and shift alike::

  u_delineator/dl_data[80]$_DFF_P_/Q    300.000000  302.156891   -2.156885 (VIOLATED)

The post-route stage had left it so. Its second round rerouted that net and reported one capacitance pin still over, and the Makefile ran only two rounds. efbaaa1 adds a third round. A round that finds no miss changes nothing.

r17 went wrong in the second post-route round. repair_design there met five nets over the fanout limit, which OpenROAD counts with the antenna diodes on them, and put an sg13g2_buf_1 (``fanout56631``) on ``u_delineator/dl_data[88]``. Routed, that buffer drove 0.294 pF at 1.84 ns of slew, and the path into ``u_digest_compactor/partial1_7[20]`` missed by 1.05 ns::

  0.229    1.441    1.293    4.302 ^ u_delineator/dl_data[88]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
  0.294    1.843    1.687    6.000 ^ fanout56631/X (sg13g2_buf_1)
  ...
                                    -1.051   slack (VIOLATED)

No slew or capacitance limit was broken there, so no later step saw it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (56da761 + abfe037)
     - r16 (7e71638)
     - r17 (a011e93)
   * - setup WNS, func slow / typ / fast (ns)
     - +0.050 / +2.77 / +3.38
     - +0.053 / +2.86 / +3.38
     - -1.05 at slow
   * - setup WNS, shift slow (ns)
     - +0.744
     - +0.770
     -
   * - hold WNS, fast / typ / slow (ns)
     - +0.004 / +0.051 / +0.047
     - +0.021 / +0.074 / +0.112
     - +0.021 at fast
   * - slew, capacitance, fanout misses
     - 0 / 0 / 1 (clock root, 32 loads)
     - 0 / 1 / 0
     - 0 / 0 / 0
   * - core_clk insertion mean, slow / typ / fast (ns)
     - 2.871 / 1.833 / 1.257
     - 2.904 / 1.857 / 1.276
     - 2.899 / 1.853 / 1.273
   * - core_clk spread, slow / typ / fast (ns)
     - 0.755 / 0.517 / 0.402
     - 0.411 / 0.298 / 0.233
     - 0.525 / 0.323 / 0.219
   * - ring_clk spread, slow (ns)
     - 0.054
     - 0.047
     - 0.039
   * - clock-pin slew, port skew (ps, ns)
     - 119, 0.212
     - 123, 0.135
     - 109, 0.115
   * - tree-stage hold buffers
     - 1,913
     - 1,879
     - 1,901
   * - DRC, LVS
     - not run
     - pass (0 markers, 48 min), pass
     - pass, pass
   * - IR drop VDD, power
     - 0.18%, 78.6 mW
     - 0.157%, 79.7 mW
     - 0.147%, 80.3 mW

Insertion and spread come from ``make clock-figures`` (scripts/clock_figures.tcl, one corner a session, extracted), and shift reads the same as func at every corner. The rest are sign-off's figures of the run.

The branch-group pass did not pay off after extraction. r17's spread at slow is 0.525 ns against r16's 0.411 ns, although its latest register is earlier (3.056 against 3.155 ns). The earliest registers of r17 are 23 registers under ``clkbuf_4_0__f_u_delineator/word_clk``, at 2.531 ns. That group was 0.30 ns late on the global route of the stage, and the pass moved its branch buffer up three levels, which cut its insertion by about 0.6 ns, twice the estimate. Between the first and the 99th percentile r17 spreads 0.26 ns, and r16 0.32 ns.

r18 and p1: the post-route rounds
---------------------------------

r18 ran efbaaa1 from a clean clone: r17's tree with a third post-route round. It is equal to r17 up to the end of the second round, and the third round made setup worse. The run was stopped there, before its final stage and sign-off.

p1 reruns the post-route stage on r17's routed database with sg13g2_buf_1 kept out of its repairs (4 threads, an uncommitted change of flow/postroute.tcl).

.. list-table::
   :header-rows: 1

   * - setup WNS at slow, post-route stage's own extraction (ns)
     - r17 / r18
     - p1
   * - before round 1
     - -0.459 (28 endpoints)
     - -0.459
   * - after round 1
     - -0.101 (6)
     - -0.020 (1)
   * - after round 2
     - -1.051 (87)
     - -0.291 (4)
   * - after round 3 (r18, p1)
     - -1.794 (96)
     - -0.549 (21)

The rounds do not converge. In each round repair_design counts the antenna diodes as loads and finds a few nets over the fanout limit of 8 (five in r17's second round). It splits each with a new buffer, sized on the placement estimate of the new net. r18's third round sized the ``dl_data[88]`` flop up and then put a second sg13g2_buf_1 (``fanout56639``) behind the first, which drove 0.287 pF at 1.80 ns of slew::

  0.229    0.737    0.843    3.854 ^ u_delineator/dl_data[88]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
  0.218    1.373    1.231    5.096 ^ fanout56631/X (sg13g2_buf_1)
  0.287    1.801    1.636    6.737 ^ fanout56639/X (sg13g2_buf_1)
                                    -1.794   slack (VIOLATED)

Sign-off does not count the diodes: r17's nets that the stage still counted over the limit pass its electrical check. Without sg13g2_buf_1 (p1) each round's damage is smaller, but the rounds still diverge, since the rerouted nets come back longer than their estimate. Only r16's second round improved on its first.

p2 reruns the post-route stage on r16's routed database with the change of 70cbaf9: no sg13g2_buf_1 and a fanout limit of 16 for its repairs (4 threads). After its first round, setup read +0.034 ns at slow with no failing endpoint, against -0.006 ns after r16's first round. Hold read -0.014 ns at fast on 4 endpoints, with one capacitance pin over. After its second round it read +0.054 ns setup, +0.021 ns hold at fast and +0.113 ns at slow, with one slew pin over at slow in the stage's own check, where r16's second round had left one capacitance pin. Its third round stopped in repair_design with ``RSZ-0074 Failed to build tree from global routes for pin 'u_digest_compactor/_32176_/X'``, which in ``make`` would stop the flow. The Makefile therefore runs two rounds again.

The README's picture, doc/img/routed.png, is r16's GDS drawn by ``make picture``.

What remains
------------

- The branch-group pass needs a limit of one level a group, or an estimate of the move from the global route, before it helps after extraction.
- 70cbaf9 stops the post-route stage from splitting nets for a fanout that counts antenna diodes and keeps sg13g2_buf_1 out of its repairs. With it, p2's second round improved on its first. The slew pin that p2's second round left, and a last round that only sizes without new nets, are open.
- r16's tree (7e71638, and again at bbe64c1) with those post-route changes is the next closing run, on the RTL with the end update queue fix.
