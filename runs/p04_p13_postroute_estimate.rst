p4 to p13: post-route repairs on global-route estimates and on the extraction
===========================================================================

r20 missed setup by 0.511 ns on the paths from the delineator's ``dl_data`` registers to the digest compactor's CRC partial sums (runs/r19_r20_closing_attempts.rst). Its post-route rounds repaired on the extraction, but each net that a repair changed was then estimated from placement. On the worst path the three long nets read 0.094, 0.095 and 0.155 pF from placement, 0.193, 0.194 and 0.251 pF from their global routes, and 0.262, 0.216 and 0.230 pF extracted. The register and two sg13g2_buf_2 drove them at 0.84, 0.69 and 0.73 ns of slew, so the path lost about 2.5 ns in three stages::

   3  261.7818    0.8404    0.9169    4.1319 ^ u_delineator/dl_data[93]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
   2  216.2924    0.6907    0.8065    4.9385 ^ fanout58342/X (sg13g2_buf_2)
   9  229.9193    0.7322    0.7990    5.7375 ^ fanout58440/X (sg13g2_buf_2)

The post-route stage now estimates the first round's changes from their global routes, and its last round sizes cells on the extraction itself. Trials p4 to p13 ran the stage on r20's ``7_route.odb``. A clean run of the current commit reproduces that database, since no input of the stages before the post-route stage has changed since r20 (r19's and r20's were byte for byte the same).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - outcome
   * - p4
     - after ``global_route -start_incremental``: every cell locked, ``detailed_placement`` (builds the detailed placer's grid), ``estimate_parasitics -global_routing``, the extraction read again
     - first attempt without the grid: SIGFPE in ``insert_buffer`` (``pointOffMacro``). With it, setup repair reached +0.052 ns on its estimate, then ``global_route -end_incremental`` stopped with GRT-0116 (overflow)
   * - p5
     - ``-allow_congestion`` at the end of the incremental route, setup margin 0.15 ns
     - repair reached +0.054 ns on its estimate, the detailed route of 1,585 changed nets ended with 0 violations, then antenna repair inserted 55 diodes and the detailed router refused the guides (DRT-0352, "Input route guides are congested")
   * - p6
     - placement estimate with doubled signal wire values instead
     - setup repair made its own figure worse, -0.735 to -1.140 ns with 228 buffers, because every net it touched jumped from its extraction to a doubled estimate. Stopped
   * - p7
     - as p5, with the router's capacity reserves halved
     - still GRT-0115 (overflow allowed), detailed route clean, DRT-0352 again after 53 antenna diodes
   * - p8
     - as p5, with the congested marks taken off the guides after antenna repair (887 guides)
     - round 1 routed clean with 55 diodes in 34 minutes and read -0.364 ns setup and -0.039 ns hold at fast after extraction (r20's round 1: -0.419 and -0.002). Round 2 stopped when the resizer buffered a net whose global route missed a pin (RSZ-0074, "found route to 5 pins, expected 6")
   * - p9
     - round 2 of p8 after a full global route of every net
     - the same net, same stop: its route still missed the pin (EST-0026 warned for 38 nets)
   * - p10
     - round 2 of p8 with the nets that EST-0026 names kept out of the repairs (36 nets)
     - stopped on a hold buffer's two-pin net from round 1 that EST-0026 had not named (RSZ-0074, "found route to 1 pins, expected 2")
   * - p11
     - p10 with a full global route first
     - the same stop
   * - p12
     - rounds 2 and 3 of p8 with the global-route estimate in round 1 only, and later rounds on the placement estimate with setup repair by sizing alone (d3f685b)
     - round 2 resized 6 cells, buffered 12 nets for capacitance and added 5 hold buffers, and needed three antenna passes (14 diodes, 83 minutes on the loaded machine). After it: -0.192 ns setup on 5 endpoints, hold +0.016 ns at fast, no slew or capacitance miss. Round 3 (drivers near their limits only) changed nothing
   * - p13
     - round 3 of p12 with setup sizing on the extraction (ad63502)
     - see below

Sizing on the extraction
------------------------

p12's worst path after round 2 ran from ``u_delineator/ctx_read[41]`` to ``dl_section[1]`` through gates of drive strength 1 and 2 on nets of 0.10 to 0.14 pF::

   6    0.144    0.748    0.865    3.943 v u_delineator/ctx_read[41]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   2    0.110    0.573    0.797    4.740 v u_delineator/_07013_/X (sg13g2_or2_1)
   ...
                                    -0.192   slack (VIOLATED)

The resizer's sizing had found 6 swaps in round 2 and read +0.150 ns, because each net that it touches is estimated again from placement. ``replace_cell`` keeps a net's extracted parasitics: with the extraction loaded, swapping ``_07013_`` to sg13g2_or2_2 read -0.020 ns, and the net kept its 0.1025 pF of wire. The third round now runs ``size_up_paths`` before it sizes drivers near their slew and capacitance limits. It takes the worst path below the margin of 0.15 ns, tries the next size up for the six stages with the longest delays, and keeps the swap that gains most, provided total negative slack does not fall and no hold miss appears at either corner.

Trial p13, round 3 on p12's database after round 2:

.. code-block:: text

   setup sizing: 2 cells sized up, worst slack 0.166 ns, 0 endpoints left as they were
   before round 3 (7_postroute.odb): 6 nets changed, 6 of them routed before
   after round 3
     setup slow  WNS   0.166 ns  TNS    0.000 ns     0 endpoints
     hold  fast  WNS   0.016 ns  TNS    0.000 ns     0 endpoints
     hold  slow  WNS   0.032 ns  TNS    0.000 ns     0 endpoints
     pins over at slow: slew 0, capacitance 0, fanout 1 (antenna diodes count)
   round 3: 12 min

.. list-table::
   :header-rows: 1

   * - after extraction (slow setup / fast hold, ns)
     - r20
     - p8, p12, p13
   * - before round 1
     - -0.811 / -0.140
     - -0.811 / -0.140
   * - after round 1
     - -0.419 / -0.002
     - -0.364 / -0.039
   * - after round 2
     - -0.511 / +0.016
     - -0.192 / +0.016
   * - after round 3
     - -0.511 / +0.016
     - +0.166 / +0.016

The chain p8, p12, p13 is not one commit's run: p8's first round kept no nets out of the repairs, which the stage now does for the nets whose global route misses a pin (36 to 39 nets).

Trial sign-off t13
------------------

Trial t13 took p13's database through the final stage (``flow/finish.tcl``), the GDS and a whole ``signoff run signoff/lemongrass_ddp.toml`` at ad63502, in a copy of r20's build folder:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 200 s
   PASS  electrical   19 of 19 items passed, 179 s
   PASS  clocks       16 of 16 items passed, 493 s
   PASS  lvs          12 of 12 items passed, 1145 s
   PASS  rtl          7 of 7 items passed, 1337 s
   PASS  drc          3 of 3 items passed, 3326 s
   FAIL  record       20 of 21 items passed, 0 s
           fail setup_slack_ns: 0.16595, recorded as -0.5109 (within 0.17)
   SIGNOFF FAIL lemongrass_ddp (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The record check compares the figures with runs/signoff.csv, which holds r20's, and a trial does not renew it. From sign-off's timing: setup +0.166 / +2.969 / +3.335 ns at slow / typical / fast in func, hold +0.016 / +0.050 / +0.032 ns at fast / typical / slow. Clock-pin slew 121 ps, port skew 0.123 ns on core_clk and 0.155 ns on ring_clk, IR drop 0.142% on VSS and 0.116% on VDD at 79.7 mW, 0 DRC markers. The lock check is not applicable in a folder outside the project's tree.

Clean runs
----------

A clean run at each change (r21) was started and stopped four times while the trials went on, the last at d3f685b during its route, because none of them could finish inside the working session and each was superseded by the next trial. No clean run of ad63502 or later has been made.

Open
----

- No clean-checkout run of the current post-route stage yet.
- Each antenna pass reruns the detailed router's pin access and first iterations (about 12 minutes a pass on the loaded machine), and round 2 of p12 needed three.
- A fanout "miss" that counts antenna diodes stays in the stage's own report. Sign-off does not count diodes and passed electrical on r20.
