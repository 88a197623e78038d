run,commit,stage reached,die (um),WNS func slow (ns),TNS (ns),hold (ns),overflow,DRC,std-cell area (mm2),note
r01,3ada215,global placement (failed),2000 x 1333,,,,,,1.165 (synthesis without buffers),GPL-0301 utilization 185%; 72540 cells and 12373 flops at WINDOW_BYTES 32
r02,88edcf3,detailed placement,2595 x 1730,-54.44,-34106,,,,1.49 (placed),serial CRC chain of 62 ns in the digest compactor
r03,779c5ef,detailed placement and timing repair,2400 x 1600,-10.12,-12315,,,,1.21 (placed),every unit misses; window of the digest compactor worst; utilization 49.2%
r04,779c5ef,detailed placement (ABC delay script),2400 x 1600,-24.56,-15441,,,,1.18 (placed),ABC_AREA 0: 50618 cells against 62610; taken
r05,2eb96ee,placed setup repair (flat synthesis),2400 x 1600,-6.17,-5512,,,,1.28 (placed),repair_timing stage: 5.4 minutes
r06,2eb96ee,placed setup repair (hierarchical synthesis),2400 x 1600,-4.76,-3865,,,,1.31 (placed),no registers merged across units; taken
r07,59c59c9,placed setup repair,2400 x 1600,-3.14,-3033,,,,1.32 (placed),utilization 53.1% at placement: outside the 41-51% band
r08,1636fc7,placed setup repair,2520 x 1680,-3.54,-3467,-0.28 (fast; ideal clocks; no hold repair),,,1.31 (placed),utilization 45.9%; floorplan check 23 of 23
e1,1636fc7,placed setup repair (timing-driven placement trial),2520 x 1680,-1.00,-256,,,,1.31 (synthesis),timing-driven global placement on the r08 netlist
r09,3987356,placed setup repair,2520 x 1680,-0.81,-255,,,,1.44 (placed),timing-driven placement and ECO padding; utilization 50.3%
r10,aabc956,placed setup repair,2520 x 1680,0.00,0.00,,,,1.35 (placed),placement -0.25 ns before setup repair; utilization 47.1%; 52826 cells without buffers
r11,bb38e30,routed and signed off (full run),2520 x 1680,-1.09,-53.4,-0.075,0,0 router (58 antenna nets),1.53 (routed),first pass to GDS; signoff fails slack clocks electrical antenna rtl; IR 0.16%
r12,bb38e30 (flow 60d8c92),routed (r11 tree; repair on global routes; antenna rounds),2520 x 1680,-0.92,-41.4,-0.02,0,0 router (0 antenna nets),,extracted figures from the flow; sign-off not run in full
r12e,bb38e30 (flow 0612560),routed and repaired on extracted parasitics (r12 route; two ECO rounds),2520 x 1680,-0.136,-0.44,0.014,0,0 router (0 antenna nets),,sign-off slack electrical clocks antenna routing only; 3 SRAM output capacitance pins over
r13,72eeb8d,make signoff from a clean checkout (full sign-off with --record),2520 x 1680,-0.841,-16.4,-0.057,0,0 (DRC and LVS pass),1.575 (final),estimates follow sign-off's extraction; no repair on extracted parasitics; signoff misses slack electrical clocks rtl
r14,a60782e,global route (stopped in hold repair),2520 x 1680,-0.235 (global route),-2.9 (global route),,0,,1.36 (placed),channels 160 and 200 um and no west-strip rows; placement -0.72 against -1.38 in r13; stopped for r15
r13e,dfaee55 (flow abfe037 on r13's route),eco stage on r13 (two rounds),2520 x 1680,-1.187,-54.6,0.023,0,0 router (0 antenna nets),,narrow channels: setup worse after each round's reroutes; hold slew and clock slew cleared
r15,dfaee55 (flow 56da761 with abfe037's eco stage),routed with eco stage; sign-off without DRC and LVS,2520 x 1680,0.050,0.00,0.004,0,0 router (0 antenna nets),1.568 (final),setup and hold met in both modes at every corner; 1 clock fanout pin (32 loads); rtl passes
c2-c4,869241c / a011e93 (trials on r15's stitched database),tree stage and a fresh global route,2520 x 1680,,,,,,,fanout split (no clock net above 8 loads); branch-group pass: spread on the stage's route 0.499 to 0.345 ns at slow; repeated passes diverged
r16,7e71638 (clean clone; RTL dfaee55),make signoff --record,2520 x 1680,0.053,0.00,0.021,0,0 (DRC pass; LVS pass),1.569 (final),SIGNOFF FAIL: 27 passed; failed electrical (1 capacitance pin 302.2 fF against 300 at slow); core_clk spread 0.411 ns at slow after extraction
r17,a011e93 (clean clone; RTL dfaee55),make signoff --record,2520 x 1680,-1.051,,0.021,0,0 (DRC pass; LVS pass),1.572 (final),SIGNOFF FAIL: 27 passed; failed slack; a buf_1 from the second post-route round on dl_data[88]; spread 0.525 ns
r18,efbaaa1 (clean clone; RTL dfaee55),post-route round 3 (stopped before final),2520 x 1680,-1.794 (post-route extraction),-100.2,0.021,0,,,third post-route round made setup worse: a second buf_1 fanout buffer behind the first on dl_data[88]
p1,efbaaa1 with sg13g2_buf_1 kept out of post-route repairs (trial on r17's route),post-route rounds 1 to 3,2520 x 1680,-0.549 (post-route extraction),-2.98,0.020,0,,,setup -0.020 after round 1; -0.291 after round 2; -0.549 after round 3
p2,70cbaf9 post-route stage (trial on r16's route),post-route rounds 1 to 3 (round 3 stopped with RSZ-0074),2520 x 1680,0.054 (post-route extraction after round 2),0.00,0.021,0,,,no buf_1 and a fanout limit of 16 in the post-route repairs; +0.034 after round 1 (r16: -0.006); one slew pin after round 2
e01,f3fd305 (ECO b on r15's final database),ECO b routed and extracted,2520 x 1680,-0.859,-5.12,0.002,,0 router (0 antenna nets),,317 cells added (293 logic 10 buffers 14 diodes) against 300; 0 moved; 43 resized
e02.5,bc86f17 (ECO b on r16's final database),ECO b routed and extracted,2520 x 1680,-0.493,-0.493,0.015,,0 router (0 antenna nets),,300 cells added (288 logic 3 buffers 9 diodes) against 300; 0 moved; 36 resized
e02.8,8b3c83f (ECO b on r16's final database),ECO b routed and extracted,2520 x 1680,-0.077,-0.077,0.015,,0 router (0 antenna nets),,304 cells added (288 logic 4 buffers 12 diodes) against 300; 0 moved; 35 resized
p3,4980a0d post-route third round (trial on p2's database),post-route round 3 (size-up only),2520 x 1680,0.054 (post-route extraction after round 3),0.00,0.021,0,,,13 drivers sized up and 1 net buffered for pins over or within 5% of their limit; slew and capacitance misses 1 to 0; 38 min
r19,76bce5b (clean clone; RTL b129a35),post-route round 1 (stopped),2520 x 1680,-0.811 (extraction of the routed database),-13.96,-0.140,0,0 router,,first route of the fixed RTL; stopped during post-route round 1 to free the cores for r20; its route equals r20's
r20,4980a0d (clean clone; RTL b129a35),make signoff --record (rtl drc lvs still running when recorded),2520 x 1680,-0.511,-3.96,0.016,0,0 router,,sign-off fails slack (20 endpoints dl_data to CRC partial sums); electrical clocks equiv routing ir pass; post-route round 2 made setup worse: changed nets estimated from placement at a third of their extracted load; fix under trial p4 (branch postroute-grt)
e03,3e08355 and the net removal after routing (ECO a on r19's 7_route.odb),ECO a routed and extracted,2520 x 1680,-2.433,-43.869,-0.139,,0 router (0 antenna nets),,2191 cells added (1765 logic 400 buffers 26 diodes) against 300; 394 freed cells reused; 2655 removed; 0 moved; 43 resized
e04.1,85fbfd1 (ECO b on r20's final database),ECO b routed and extracted,2520 x 1680,-1.096,-4.861,-0.616,,0 router (0 antenna nets),,305 cells added (290 logic 12 buffers 3 diodes); sign-off 302 against 300 and 25 moved; 38 resized; equiv: 6 countdown registers differ
e04.3,17cda77 (ECO b on r20's final database),ECO b routed and extracted,2520 x 1680,-0.530,-4.669,0.013,,0 router (0 antenna nets),,297 cells added (287 logic 8 buffers 2 diodes); sign-off 295 against 300 and 0 moved; ev_marker_mismatch -0.042 ns; other misses are the base's digest compactor
e04.4,17cda77 with the copy choice by slack less distance and setup repair aiming 0.5 ns (ECO b on r20's final database; not kept),ECO b routed and extracted,2520 x 1680,-0.522,-4.114,0.015,,0 router (0 antenna nets),,296 cells added (287 logic 8 buffers 1 diode); sign-off 295 against 300 and 0 moved; ev_marker_mismatch -0.085 ns
p8,4e3e269 post-route round 1 (trial on r20's 7_route.odb),post-route round 1,2520 x 1680,-0.364 (extraction after round 1),-1.859,-0.039,allowed (GRT-0115),0 router,,changed nets estimated from global routes; 887 congested guide marks taken off after antenna repair (55 diodes); round 2 stopped with RSZ-0074
p12,d3f685b post-route rounds 2 and 3 (trial on p8's database),post-route round 3,2520 x 1680,-0.192 (extraction after round 2),-0.462,0.016,,0 router,,round 2 on placement estimates with setup sizing only; 14 antenna diodes in three passes; round 3 (drivers near limits) changed nothing
p13,ad63502 post-route round 3 (trial on p12's database after round 2),post-route round 3,2520 x 1680,0.166 (extraction after round 3),0.00,0.016,,0 router,,2 cells sized up on the worst paths with replace_cell on the extraction; 6 nets rerouted
e05.2,b35e668 (ECO a lean script on r20's 8_final.odb),ECO a routed and extracted,2520 x 1680,-10.176,-732.006,-0.153,,0 router (0 antenna nets),,650 cells added (239 logic 48 flops 305 buffers 10 hold cells 48 diodes; sign-off 636) against 300; 1246 freed cells reused; 0 moved; 113 resized; equiv and frozen pass
t13,ad63502 final stage and sign-off on p13's database (trial; r20's route with rounds p8 p12 p13),signoff run (whole),2520 x 1680,0.166,0.00,0.016,,0 (DRC 0 markers),1.617 (sign-off cell area),SIGNOFF FAIL 28 passed; failed: record only (runs/signoff.csv holds r20's setup slack); slack electrical clocks equiv rtl drc lvs ir gatesim pass
t04.4,11a0937 (ECO a third form on t13's 8_final.odb; stopped before routing),ECO a placed and repaired (placement estimate),2520 x 1680,-2.79,-13.93,-0.21,,,,625 cells added (235 logic 107 flops 272 repair buffers 11 hold cells; diodes not placed) against 300 at 200 um reuse; count path -2.79 ns
t04.3,11a0937 (ECO a third form on t13's 8_final.odb; stopped before routing),ECO a placed and repaired (placement estimate),2520 x 1680,-0.59,-0.61,-0.17,,,,1161 cells added (785 logic 107 flops 258 repair buffers 11 hold cells) against 300 at 20 um reuse; count path -0.39 ns
e06.1,9e843b0 (ECO b on t13's final database),ECO b routed and extracted,2520 x 1680,-0.004,-0.004,0.015,,0 router (0 antenna nets),,312 cells added (287 logic 11 buffers 14 diodes); sign-off 298 against 300 and 0 moved; branch buffers on the three end-lane decodes; ev_marker_mismatch -0.004 ns from a dl_count copy; electrical fails on place45533 (303.1 fF against 300)
e06.2,7ca3814 (post-route round on e06.1's routed database),ECO b post-route round routed and extracted,2520 x 1680,0.009,0.00,0.015,,0 router (0 antenna nets); sign-off DRC pass,1.622 (sign-off cell area),298 cells added by sign-off (312 with 14 diodes) against 300; 1 resized (place45533 to buf_2); 0 moved; eco_b_123 to nor4_2; whole signoff run 29 passed and failed record only (no row for the revision in runs/signoff.csv; recorded since)
r22,4ea5997 (make signoff SIGNOFF_FLAGS=--record on a fresh clone),signoff run (whole),2520 x 1680,0.166,0.00,0.016,,0 (DRC 0 markers),1.617 (sign-off cell area),SIGNOFF PASS lemongrass_ddp: 28 passed; not applicable: lock frozen rebuilt levels faults record; 4 h 25 min; 7_route.odb equal to r20's and 8_final.odb equal to t13's byte for byte
e06.2s,f7b0a05 (whole sign-off on e06.2's files),signoff run (whole),2520 x 1680,0.009,0.00,0.015,,0 (DRC pass),1.622 (sign-off cell area),SIGNOFF PASS lemongrass_ddp_eco_b: 30 passed; not applicable: lock rebuilt levels faults; cells_moved_pct recorded before it
rel-base,f7b0a05 (signoff run --release on r22's files),signoff run --release (whole),2520 x 1680,0.166,0.00,0.016,,0 (DRC pass),1.617 (sign-off cell area),SIGNOFF PASS lemongrass_ddp: 30 passed; not applicable: frozen rebuilt levels faults; lock compared
e08.1,ECO a third form on t13's 8_final.odb (reuse within 20 um),ECO a routed and extracted,2520 x 1680,-5.337,,,,0 router,,1166 cells added by the script (914 logic 248 buffers 4 diodes); estimate -0.15 ns; a21oi_1 drives 0.429 pF through a route round u_task_hi; -3.853 ns after the sizing round
e08.2,ECO a third form with setup repair by sizing pin swaps and buffers,ECO a placed and repaired (global route stopped),2520 x 1680,0.245 (estimate),,,,GRT-0232 congestion,,402 new buffers (108 on freed buffers); incremental global route stopped with GRT-0232
e08.3,ECO a third form with the task SRAM channel kept free of new cells,ECO a routed,2520 x 1680,-1.268,,,,0 router,,1184 cells added by the script (930 logic 251 buffers 3 diodes); estimate -0.17 ns; 559 nets leave their pins' box by over 50 um (e08.1 602; base 412)
e08.4,ECO a third form with global-route adjustments 0.15 0.15 0.05 0.05,ECO a routed,2520 x 1680,-1.480,,,,0 router,,1168 cells added by the script; estimate -0.15 ns; 571 detoured nets
e08.3r,post-route round with setup buffering on e08.3,ECO a final (eco/timing.tcl),2520 x 1680,-0.136,-0.136,-0.150,,0 router,,1198 cells added by the script (930 logic 264 buffers 4 diodes); 55 resized; 0 moved; 5040 nets; hold -0.248 ns at slow on scan links of new flops
e08.4r,post-route round with setup buffering on e08.4,ECO a final (eco/timing.tcl),2520 x 1680,-0.242,-0.242,-0.153,,0 router,,1186 cells added by the script; hold -0.263 ns at slow
e08s,b398b49 files (whole sign-off of ECO a on e08.3r),signoff run (whole),2520 x 1680,-0.136,-0.136,-0.248,,0 (DRC pass),1.620 (sign-off cell area),SIGNOFF FAIL lemongrass_ddp_eco_a: 26 passed; failed electrical (stale pending row) and record (no rows); open slack and goals; 1194 cells added; 30 moved
e09,ECO b on e08.3r's 8_final.odb (revision B),signoff run --record (whole),2520 x 1680,-0.135,-0.246,-0.262,,0 (DRC pass),,SIGNOFF OPEN lemongrass_ddp_revb: 27 passed; open slack and goals; 1493 cells added (300); 30 moved (0.033%); 6270 nets rerouted; project revision checks pass
rel-revb,b398b49 (signoff run --release on e09's files),signoff run --release (whole),2520 x 1680,-0.135,-0.246,-0.262,,0 (DRC pass),,SIGNOFF FAIL lemongrass_ddp_revb: 28 passed; failed slack goals record; lock passed
e10,4600675 route and 53eeef7 post-route (ECO a on t13),ECO a final (eco/timing.tcl),2520 x 1680,0.044,0.000,0.016,,0 router,,1221 cells added by the script (937 logic 274 buffers 10 diodes); 56 resized; 0 moved; 5279 nets; new flops on leaves within 0.1 ns of their reference; post-route hold repair and 3 wire buffers; core_clk spread 0.377 ns at slow
e10s,53eeef7 files (whole sign-off of ECO a on e10),signoff run --record (whole),2520 x 1680,0.044,0.000,0.016,,0 (DRC pass),1.620 (sign-off cell area),SIGNOFF OPEN lemongrass_ddp_eco_a: 28 passed; open goals (cells_added 1211 of 300); 33 moved (0.036%); 5446 nets rerouted
e11,53eeef7 files (ECO b on e10's 8_final.odb; revision B),signoff run --record (whole),2520 x 1680,0.035,0.000,0.019,,0 (DRC pass),1.625 (sign-off cell area),SIGNOFF OPEN lemongrass_ddp_revb: 28 passed; open goals (cells_added 1510 of 300); 33 moved (0.036%); 6256 nets rerouted; project revision checks pass; core_clk spread 0.383 ns at slow
c9-base,6c83402 to 229bda0 (clean make signoff; base),signoff run --record (whole base),2520 x 1680,0.166,0.000,0.016,,0 (DRC pass),,SIGNOFF PASS lemongrass_ddp: 29 passed (lock passed) at 0fa37eb (twice) and 229bda0; fresh clone and empty build folder under env -i; base in 3 h 14 min to its checks; runs/signoff.csv unchanged
c9-a,0fa37eb files (clean make signoff; ECO a alone),signoff run --only frozen goals bench placement,2520 x 1680,0.033,0.000,0.016,,0 router,,SIGNOFF PARTIAL lemongrass_ddp_eco_a: 3 passed; open goals (cells_added 1209 of 300); 1656 removed; 55 resized; 31 moved (0.034%); 5447 nets; slack from eco/timing.tcl
c9-b,0fa37eb files (clean make signoff; ECO b alone),signoff run --only frozen goals bench placement,2520 x 1680,0.009,0.000,0.015,,0 router,,SIGNOFF PARTIAL lemongrass_ddp_eco_b: 4 passed; cells_added 298 of 300; 1 resized; 0 moved; 965 nets; slack from eco/timing.tcl
c9-revb,0fa37eb files (clean make signoff; revision B),signoff run --record (whole),2520 x 1680,0.022,0.000,0.019,,0 (DRC pass),1.625 (sign-off cell area),SIGNOFF OPEN lemongrass_ddp_revb: 29 passed; open goals (cells_added 1508 of 300); lock passed; 1656 removed; 56 resized; 31 moved (0.034%); 6274 nets; project revision checks pass
rel11-base,229bda0 clone with 408d98f's runs/signoff.csv (signoff run --release on c9's files),signoff run --release (whole),2520 x 1680,0.166,0.000,0.016,,0 (DRC pass),,SIGNOFF PASS lemongrass_ddp: 30 passed; lock and record passed; release 1.1
rel11-revb,229bda0 clone with 408d98f's runs/signoff.csv (signoff run --release on c9's files),signoff run --release (whole),2520 x 1680,0.022,0.000,0.019,,0 (DRC pass),,SIGNOFF FAIL lemongrass_ddp_revb: 30 passed; failed goals (cells_added 1508 of 300); lock and record passed; release 1.1
r23,8db490d (make postroute and make signoff-base from c9's 5_stitch.odb),signoff run (stopped after clocks failed),2520 x 1680,0.158 (post-route),0.000,0.017 (post-route),0,0 router,,clocks failed: port_skew core_clk at slow 0.567 of 0.5 ns (u_align_gate's 133 registers 0.5 ns early); power 55.41 mW (signoff run --only power clocks ir); 2772 clock buffers 57649 um2; 1589 hold buffers
r24,2b9e5fc (make postroute from r23's route; make signoff-base SIGNOFF_FLAGS=--record in a clone),signoff run --record (whole),2520 x 1680,0.155,0.000,0.016,0,0 (DRC pass),1.510 (sign-off cell area),SIGNOFF PASS lemongrass_ddp: 29 passed; not applicable: frozen rebuilt levels faults record; power 55.43 mW (r22 79.71); clock buffers 2776 in 57685 um2 (r22 3188 in 144608) and no dummy loads; 1483 hold buffers (r22 2247); core_clk spread 0.387 ns at slow
m02,3febf77 (make sizing-trial on r24's 8_final.odb and sign-off folder),trial (no stage changed),2520 x 1680,0.155,0.000,0.003 (trial session),,,1.399 (r24's 1.420 less 0.021),3837 cells one size down (1754 buf_2 to buf_1; 919 buf_8 to buf_4; 785 buf_4 to buf_2; 173 buf_16 to buf_8); 20924 um2; report_power 55.43 to 54.15 mW on r24's wires; not routed again so not judged by sign-off; not in the flow
e12-a,5c8161a files (make eco-a at 4 threads on r24's 8_final.odb; trial),post-route round,2520 x 1680,0.049 (flow extraction),,-0.055 (fast),,,,ECO a 2080 cells by its own count before post-route (865 hold buffers on the placement estimate; 952 endpoints); post-route hold -0.055 at fast on base path u_intake/ring_data[18] to the stream context SRAM; retest at b741708 freed 1 net: hold +0.008
e12-b,5c8161a files (make eco-b at 4 threads on r24's 8_final.odb; trial),final stage,2520 x 1680,-0.188 then 0.146 at 8212af7 (flow extraction),0.000,0.008,,,,ECO b 302 cells by its own count; worst path dl_count[4] through three base sg13g2_buf_1 into new cells without larger sizes; 8212af7 resizes 5 cells (base cells too) and keeps moved base cells
c12-base,5c8161a (clean make signoff; base; later invocations at 1b25fe5 and 473f46b rebuilt no base stage),signoff run --record (whole base),2520 x 1680,0.155,0.000,0.016,0,0 (DRC pass),1.510 (sign-off cell area),SIGNOFF PASS lemongrass_ddp: 29 passed (lock passed); fresh clone and empty build folder under env -i; base in 2 h 9 min to its views; 8_final.odb byte for byte r24's; runs/signoff.csv unchanged
rel12-base,8212af7 clone with c12's files (signoff run --release -j 3),signoff run --release (whole),2520 x 1680,0.155,0.000,0.016,0,0 (DRC pass),,SIGNOFF PASS lemongrass_ddp: 30 passed; lock and record passed; base of release 1.2 (not declared: revision B not rebuilt)
c12-b,473f46b (clean make signoff; ECO b alone),signoff run --only frozen goals bench placement (by hand),2520 x 1680,0.146 (flow extraction),0.000,0.008 (flow extraction),,,,SIGNOFF PARTIAL lemongrass_ddp_eco_b: 4 passed; cells_added 299 of 300; 5 resized; 4 moved (0.0045%); 807 nets
c12-a,473f46b (clean make signoff; ECO a),post-route round (failed),2520 x 1680,0.142 (flow extraction before routing),,0.003 (fast; flow extraction before routing),,,,ECO a 1180 cells by its own count before post-route; its round stops in detailed routing with DRT-0218 on base tie net net6632 (three invocations); revision B not built
h13,2899690 (make hold-correlation on c12's base build),measurement (no stage changed),2520 x 1680,,,,,,,per-endpoint hold slack of 23744 endpoints: global routes to flow extraction median -0.005 (fast) -0.020 (slow) ns and 1% tail -0.186 (fast) -0.350 (slow) ns; margin 0 to 0.08 leaves 174 to 117 endpoints for post-route at fast; flow extraction equals sign-off parasitics at every endpoint; tree-stage margin 0.03 and post-route 0.02 kept
c12-revb5,1527617 (clean make signoff; fifth invocation; revision B),signoff run --record (whole revision B),2520 x 1680,-0.433,-0.433,0.014,0,0 (DRC pass),1.519 (sign-off cell area),SIGNOFF FAIL lemongrass_ddp_revb: 28 passed; failed slack (setup at slow on ECO a's path s8_pending_count[21] to ev_placed; ECO a's round closed at +0.142 on its estimate and read -0.405 once routed); open goals (cells_added 1523)
t13,d7e141a files (eco/postroute.tcl ECO_POSTROUTE_ROUND=2 on c12's fifth ECO a; trial),second post-route round,2520 x 1680,0.150 (flow extraction of the routed result),0.000,0.003 (fast),,,,2 setup buffers and 1 hold buffer added and 1 cell sized; 15 nets routed again; DRT-0218 on net6632 handled by its guides; a second pass on the result changed nothing (MD5 equal)
c12-a,d7e141a (clean make signoff; sixth invocation; ECO a),signoff run --only frozen goals bench placement,2520 x 1680,0.150 (flow extraction),0.000,0.003 (fast; flow extraction),,,1.514 (sign-off cell area),SIGNOFF PARTIAL lemongrass_ddp_eco_a: 3 passed; open goals (cells_added 1227); removed 1652; resized 80; moved 41 (0.046%); nets 5434
c12-b6,d7e141a (clean make signoff; sixth invocation; ECO b),signoff run --only frozen goals bench placement,2520 x 1680,0.146 (flow extraction),0.000,0.008 (fast; flow extraction),,,1.516 (sign-off cell area),SIGNOFF PARTIAL lemongrass_ddp_eco_b: 4 passed; cells_added 299 of 300; resized 5; moved 4 (0.0045%); nets 807; second round changed nothing
c12-revb,d7e141a (clean make signoff; sixth invocation; revision B),signoff run --record (whole revision B),2520 x 1680,0.155,0.000,0.014,0,0 (DRC pass),1.519 (sign-off cell area),SIGNOFF OPEN lemongrass_ddp_revb: 29 passed; open goals only (cells_added 1526 of 300); moved 43 (0.048%); power 55.93 mW (c9 80.14); core_clk spread 0.394 ns at slow; shift recovery +0.078 ns at slow
c12-base6,d7e141a (clean make signoff; sixth invocation; base),signoff run --record (whole base),2520 x 1680,0.155,0.000,0.016,0,0 (DRC pass),1.510 (sign-off cell area),SIGNOFF PASS lemongrass_ddp: 29 passed; runs/signoff.csv base rows unchanged
rel12-base2,d7e141a clone with c12's files (signoff run --release -j 3),signoff run --release (whole),2520 x 1680,0.155,0.000,0.016,0,0 (DRC pass),,SIGNOFF PASS lemongrass_ddp: 30 passed; lock and record passed (06:46 to 07:20)
sz13,scripts/sizing_route.tcl as committed with this row (m02 trial routed; flow/finish.tcl; signoff --only by hand),trial (no stage changed),2520 x 1680,-0.012 (func); shift recovery -0.731,,0.003,,not run,,signoff run --only parasitics corners slack electrical power: SIGNOFF FAIL (slack and electrical); power 55.263 mW against the base 55.43 (-0.3%; the unrouted estimate said -2.3%); 7181 nets routed again; 31 antenna nets not repaired; sizing recovery kept out of the flow
r27a,c1d2bee (make signoff; 32 list entries holding their lines),tree stage (stopped),2520 x 1680,-0.19 (stitch),-0.24 (stitch),,overflow at the tree stage's global route (task SRAM channel),,1.203 (synthesis),68347 cells at synthesis; the tree stage's balancing rounds spent 1 h 50 min in incremental global routing; stopped at 00:03 UTC
r27b,1bced6c (make signoff; AW line queue of 16),detailed route; post-route round 1 stopped (RSZ-0074),2520 x 1680,-0.023 (post-route estimate after setup repair),,-0.18 (global routes),0,0 router violations,1.154 (synthesis),65840 cells at synthesis; 8763998 um of global wire and 7015107 um routed; runs/r27_mended_placer.rst
r30a,22f1682 (make signoff; post-route rounds 3 and 4 by hand with the rule's commands; base only),signoff run --record (base),2520 x 1680,0.036,0.000,0.008,0,0 (DRC pass),1.614 (sign-off cell area),SIGNOFF FAIL lemongrass_ddp: 26 passed; failed: slack (shift recovery -0.179 ns from core_rst_n on 24 endpoints) and clocks (153.58 ps at typ on 2 pins); open: goals; runs/r30_r32_new_layout.rst
r30t,ba91507's post-route script on r30's third-round database (rounds 4 and 5 by hand; make signoff-base without --record),signoff run (base),2520 x 1680,0.036,0.000,0.021,0,0 (DRC pass),1.615 (sign-off cell area),SIGNOFF FAIL lemongrass_ddp: 28 passed; failed: record (not renewed); open: goals; slack and clocks passed; 55.06 mW
r32,ba91507 (make signoff SIGNOFF_FLAGS=--record; first-beat mend),signoff run --record (base),2520 x 1680,0.088,0.000,0.001,0,0 (DRC pass),1.614 (sign-off cell area),SIGNOFF OPEN lemongrass_ddp: 28 passed; open: goals (the two listed throughput misses); 65710 cells at synthesis; 8741390 um of global wire and 6982338 um routed; shift +0.392 ns; 54.55 mW; runs/r30_r32_new_layout.rst
r32e-a,2570c0e (make -j2 signoff-revisions SIGNOFF_FLAGS=--record in r32's clone; post-route round 3 by hand),signoff run --only frozen goals bench placement (ECO a),2520 x 1680,0.082 (flow report),0.000,0.001,-,0 router violations,-,SIGNOFF PARTIAL: 3 passed; open: goals (cells_added 1151; listed); moved 37; runs/r30_r32_new_layout.rst
r32e-b,2570c0e (same command),signoff run --only frozen goals bench placement (ECO b),2520 x 1680,0.105 (flow report),0.000,0.006,-,0 router violations,-,SIGNOFF PARTIAL: 3 passed; open: goals (cells_added 331; listed); equiv fails when run alone (wrong countdown tap)
r32e-revb,2570c0e (same command),signoff run --record (revision B),2520 x 1680,0.103,0.000,0.004,-,0 (DRC pass),1.621 (sign-off cell area),SIGNOFF FAIL lemongrass_ddp_revb: 26 passed; failed: equiv and rtl (marker_countdown[5] and ev_marker_mismatch: wrong countdown tap of ECO b; search mended in d8b131b and not yet built) and clocks (161.18 ps at typ on 8 pins of ECO b's flops); open: goals (cells_added 1475); 55.05 mW
r32e2-b,11124e6 (make -j2 signoff-revisions SIGNOFF_FLAGS=--record in r32's clone; mended tap search and one new clock pin per leaf),signoff run --only frozen goals bench placement equiv rtl clocks slack (ECO b),2520 x 1680,0.096,0.000,0.001,-,0 router violations,1.620 (sign-off cell area),SIGNOFF PARTIAL lemongrass_ddp_eco_b: 7 passed; open: goals (cells_added 329 and the throughput misses; listed); clock-pin slew 139.7 ps at typ; 335 cells by ECO b's own count
r32e2-revb,11124e6 (same command; stopped at 08:30 in post-route round 2),post-route round 2 (revision B),2520 x 1680,-0.974 (round 1 on the route stage's extraction),-,-0.121 at fast (round 1); -0.030 (round 2),-,3 Metal5 shorts after 64 iterations of round 2,-,not finished or signed off: round 1 added 109 hold cells for 341 hold misses at SRAM data inputs (cause not traced); route-stage probes passed equiv (6 of 6) and clocks (worst 127.7 ps)
r32e3-b,da1431a (make -j2 signoff-revisions SIGNOFF_FLAGS=--record in r32's clone; ECO b's loads beside weak drivers and congestion allowed in its incremental global route),signoff run --only frozen goals bench placement then equiv clocks slack (ECO b),2520 x 1680,0.012,0.000,0.002,-,0 router violations,-,SIGNOFF PARTIAL lemongrass_ddp_eco_b: 3 passed; open: goals (cells_added 301 against 300 and the throughput misses; listed); 305 cells by ECO b's own count (289 logic with one hold cell; 12 repair buffers; 4 diodes)
r32e3-revb,da1431a (same command),signoff run --record (revision B),2520 x 1680,0.071,0.000,0.001,-,0 (DRC pass),1.621 (sign-off cell area),SIGNOFF FAIL lemongrass_ddp_revb: 28 passed; failed: clocks (153.65 ps at typ on marker_countdown[20]; 1 pin over); open: goals (cells_added 1453; listed); 55.10 mW; hold at the SRAM data inputs met (delay net detour of r32e2 mended)
r45,b1aaf7b (make -j2 signoff-base SIGNOFF_FLAGS=--record in a clean clone; base inputs as ba91507),post-route round 3 (stopped early in round 4),2520 x 1680,0.089 (post-route report),0.000,0.008,0,0 router violations,-,the figures that r32 also gives are the same to round 3 (65710 cells; 8741390 um global; 6982338 um routed; 0 antenna violations); shift -0.617 ns before round 4; no final database or sign-off yet; runs/r45_base_again.rst
r48,fbedc23 (base of caf0597's inputs; post-route rounds 3 to 5 by hand then make -j2 revb eco-b and make signoff-base SIGNOFF_FLAGS=--record),signoff run --record (base),2520 x 1680,0.088,0.000,0.001,0,0 (DRC pass),1.614 (sign-off cell area),SIGNOFF OPEN lemongrass_ddp: 28 passed; open: goals (the two listed throughput misses); every figure equal to r32's; runs/r48_clock_pin_mend.rst
r48-b,fbedc23 (same clone),signoff run --only frozen goals bench placement then equiv clocks slack (ECO b),2520 x 1680,0.011,0.000,0.002,-,0 router violations,1.620 (sign-off cell area),cells_added 300 (goals pass on it; pending row removed); equiv clocks slack frozen bench placement pass; open only on the throughput misses
r48-revb,fbedc23 (same clone),signoff run --only clocks slack (revision B),2520 x 1680,0.006,0.000,0.001,-,0 router violations,-,clocks pass: worst 132.24 ps at typ on marker_countdown[20] (154.64 at caf0597); pending clock rows removed; full sign-off with --record not yet run
