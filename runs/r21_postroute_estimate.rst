r21: post-route repairs on global-route estimates
=================================================

r20 missed setup by 0.511 ns on the paths from the delineator's ``dl_data`` registers to the digest compactor's CRC partial sums (runs/r19_r20_closing_attempts.rst). Its post-route rounds repaired on the extraction, but each net that a repair changed was then estimated from placement. On the worst path the three long nets read 0.094, 0.095 and 0.155 pF from placement, 0.193, 0.194 and 0.251 pF from their global routes, and 0.262, 0.216 and 0.230 pF extracted. The register and two sg13g2_buf_2 drove them at 0.84, 0.69 and 0.73 ns of slew, so the path lost about 2.5 ns in three stages::

   3  261.7818    0.8404    0.9169    4.1319 ^ u_delineator/dl_data[93]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
   2  216.2924    0.6907    0.8065    4.9385 ^ fanout58342/X (sg13g2_buf_2)
   9  229.9193    0.7322    0.7990    5.7375 ^ fanout58440/X (sg13g2_buf_2)

The post-route stage now estimates the nets that it changes from their global routes. Trials p4 to p8 ran the stage on r20's ``7_route.odb``, which r21 reproduces, since the stages before it have the same inputs.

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
     - round 2 and 3 of p8 as r21 runs them: the global-route estimate in round 1 only, later rounds on the placement estimate with setup repair by sizing alone
     - see below
