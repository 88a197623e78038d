r30 and r32: the new layout of the base
=======================================

Run r30 is the first complete layout of the base with the placer mends of runs/r27_mended_placer.rst. It routed cleanly and met setup and hold in the flow's own report, and the base's sign-off then failed on two items that no post-route round judged. The post-route stage was mended and the mend tried on r30's database. A further fault of the placer's first beat (tiny back-to-back segments) then needed another RTL change, so the layout that carries the main line is run r32. Both runs are ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder, under ``env -i`` with an empty HOME, at eight threads a step.

Run r30
-------

Clone at 22f1682, started at 03:50 UTC on 29 December. Synthesis gave 65,840 cells, as in r27. The tree stage ended at 04:23 and the global route at 04:40 without overflow (8,763,998 um, ``wns max -0.12``, ``wns min -0.18``, the same as r27). Detailed routing ended at 05:34 with 0 violations and 7,015,107 um of wire.

The post-route stage's report (``build/flow/reports/postroute_timing.txt``):

.. list-table::
   :header-rows: 1

   * - database
     - setup slow
     - hold fast
     - hold slow
     - pins over (slew, cap)
     - slow clock nets
   * - routed, before round 1
     - -1.106 ns, 40 endpoints
     - -0.078 ns, 151
     - -0.184 ns, 105
     - 41, 51
     - 51
   * - after round 1 (36 min)
     - -0.127 ns, 13
     - -0.041 ns, 15
     - -0.106 ns, 10
     - 0, 5
     - 9
   * - after round 2 (21 min)
     - -0.314 ns, 13
     - -0.001 ns, 1
     - +0.030 ns
     - 0, 2
     - 4
   * - after round 3 (13 min)
     - +0.036 ns
     - -0.001 ns, 1
     - +0.031 ns
     - 0, 1
     - 4

Round 2 left ``u_delineator/dl_data[60]`` driving 0.215 pF into the digest compactor's ``partial1_7`` and ``partial2_7`` paths. Round 3 stopped at 06:43 with ``EST-0104``: its drivers' sizing inserted a buffer on nets that the path sizing had left for the estimator to update. The third round now estimates again and reads its extraction over the estimate before it sizes drivers (34b1049), and round 3 then ran by hand with the same commands as the Makefile's rule (06:47 to 07:01). A fourth round (22f1682) repaired the hold miss of 1 ps on a scan path and buffered the SRAM output ``u_task_lo`` ``A_DOUT[59]`` (0.07 pF against 0.06), also by hand (07:07 to 07:22): setup +0.036 ns, hold +0.008 ns at fast and +0.033 ns at slow, no pin over, and four clock nets still over 0.16 ns at slow. Before each manual round the stage's stamp was written again with ``scripts/stamp.sh``, so that make took the result.

The final stage, views and checks then passed (``make check-abstract`` on the routed abstract: 10 passed; ``check_final`` utilization 56.5%; keep-out clean), and the base's sign-off at 08:43 gave::

  SIGNOFF FAIL lemongrass_ddp (not signed off): 26 passed; failed: slack, clocks; open: goals
  recovery/shift/slow_1p08V_125C: -0.17941 ns (at least 0), core_rst_n to u_delineator/stage3_index$_DFF_PN0_/RESET_B; 24 of 1307 endpoints
  slew/func/typ_1p20V_25C: 153.58 ps (at most 150), u_placer/g_aw_line[10].line_q[15]$_DFF_P_/CLK; 2 of 11309 pins over

Goals were open on the two listed throughput misses (5,688 and 682 stall cycles). Every other figure met its limit: setup +0.0357 ns at slow, hold +0.0077 ns at fast, 55.03 mW, port skew 0.252 ns at slow. ECO a's route stage on this base added 1,107 cells (911 logic, 192 repair buffers, 4 diodes), moved none, routed 5,106 nets again and left 0 violations, so the ECO scripts hold on the new netlist. The command was stopped at 08:48, since the base had failed.

Cause and mend
--------------

Neither failed item was in the post-route stage's report. The stage judged setup in functional mode only, while the reset port's max-delay paths are longer in shift mode, where test mode bypasses the reset synchronizers. Its clock-net check (0.16 ns at slow) saw the four nets but no round acted on them. Each round's report now reads the shift constraints and counts a shift setup miss (ba91507). From the fourth round on, a round splits a clock net with a register pin over 0.16 ns at slow, sizes up clock drivers, and sizes up shift-mode paths at zero margin.

Trial on r30's third-round database, round 4 in that form by hand (08:50 to 09:09): the four clock nets were split (``postroute4_clock_buffer_0`` to ``_3``) and shift slack rose to +0.045 ns, but its hold repair saw stale parasitics for the split nets (``STA-1651 ... not connected to net clknet_3_6__leaf_u_placer/g_aw_line[12].line_clk``). After routing, 12 endpoints missed hold at fast by up to 0.107 ns. A fifth round repairs hold on the fourth round's own extraction. On the same database it inserted 16 hold buffers in 17 min:

.. list-table::
   :header-rows: 1

   * - r30, trial
     - setup slow
     - shift slow
     - hold fast
     - hold slow
     - pins over
     - slow clock nets
   * - after round 3
     - +0.036 ns
     - -0.179 ns (sign-off)
     - -0.001 ns
     - +0.031 ns
     - 1
     - 4
   * - after round 4
     - +0.036 ns
     - +0.045 ns
     - -0.107 ns, 12 endpoints
     - -0.041 ns, 2
     - 0
     - 0
   * - after round 5
     - +0.036 ns
     - +0.045 ns
     - +0.021 ns
     - +0.033 ns
     - 0
     - 0

The trial database then went through the final stage, the views, the checks and the base's sign-off, with ``make signoff-base`` and without ``--record`` (15:58 to 17:05 UTC), in the r30 clone with the mended post-route script and the stage's stamp written by hand::

  SIGNOFF FAIL lemongrass_ddp (not signed off): 28 passed; failed: record; open: goals; not applicable: frozen, rebuilt, levels, faults

Slack (39 of 39 items) and clocks (16 of 16) passed: setup +0.0357 ns at slow, hold +0.0211 ns, 55.06 mW. The record failed only because the run did not renew runs/signoff.csv (synthesis cells 65,840 against release 1.2's 62,708, wire and area with them, and five bench figures not yet recorded), and goals stayed open on the two listed misses. Every other check passed, DRC in 57 min.

Run r32
-------

Clone at ba91507, which adds the first-beat mend of the placer (35f9122) and the post-route mend above, started at 15:57 UTC on 29 December. Synthesis gave 65,710 cells. The tree stage ended at 16:30 and the global route at 16:42 without overflow (8,741,390 um, ``wns max -0.29``, ``wns min -0.11``). Detailed routing ended at 17:41 with 0 violations and 6,982,338 um of wire. The post-route stage ran its five rounds from 17:42 to 20:00:

.. list-table::
   :header-rows: 1

   * - r32
     - setup slow
     - shift slow
     - hold fast
     - hold slow
     - pins over (slew, cap)
     - slow clock nets
   * - routed
     - -0.285 ns, 22 endpoints
     - +0.386 ns
     - -0.201 ns, 111
     - -0.612 ns, 93
     - 48, 33
     - 45
   * - after round 1 (45 min)
     - -0.049 ns, 2
     - -0.599 ns
     - -0.033 ns, 5
     - -0.069 ns, 6
     - 0, 2
     - 9
   * - after round 2 (27 min)
     - +0.045 ns
     - -0.617 ns
     - +0.009 ns
     - +0.030 ns
     - 0, 2
     - 3
   * - after round 3 (21 min)
     - +0.089 ns
     - -0.617 ns
     - +0.008 ns
     - +0.030 ns
     - 0, 1
     - 3
   * - after round 4 (24 min)
     - +0.088 ns
     - +0.391 ns
     - -0.026 ns, 1
     - +0.030 ns
     - 0, 0
     - 2
   * - after round 5 (18 min)
     - +0.088 ns
     - +0.391 ns
     - +0.001 ns
     - +0.030 ns
     - 0, 0
     - 0

Round 1's functional repairs left the reset tree's shift path 0.6 ns short: ``u_core_reset_sync/_1_`` (``sg13g2_mux2_1``) into the repair buffer ``fanout62162`` (``sg13g2_buf_2``, 0.425 pF, 1.35 ns of slew) and a chain of ``sg13g2_buf_1`` to ``u_ring/staging[9]`` ``RESET_B``. On a copy of round 1's database the shift sizing alone took the path from -0.479 to +0.098 ns with one swap, and round 4 took it to +0.391 ns with two. Round 4 split three clock nets of the AW line registers, and round 5 two more, with one hold buffer each time.

Final, views and checks passed at 20:03 onward (the routed abstract leaves the keep-out free on every layer). The base's sign-off, with ``--record``, ended at 21:25::

  SIGNOFF OPEN lemongrass_ddp (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r30 (first sign-off)
     - r32
   * - setup, func, slow / typ / fast
     - +0.036 ns at slow
     - +0.088 / +2.805 / +3.305 ns
   * - hold, fast / typ / slow
     - +0.008 ns at fast
     - +0.001 / +0.017 / +0.030 ns
   * - shift, slow
     - -0.179 ns (recovery)
     - +0.392 ns
   * - clock-pin slew at typ
     - 153.58 ps
     - 121.53 ps
   * - power on the workload
     - 55.03 mW
     - 54.55 mW
   * - wire
     - 7,037,400 um
     - 7,002,643 um

Goals stay open on ``bench_misaligned_stall_cycles`` (5,688) and ``bench_short_dataout_stall_cycles`` (682), the listed misses. ECO a, ECO b and revision B on this base follow as run r32e.

ECO a, ECO b and revision B on r32's base (run r32e)
----------------------------------------------------

The first invocation went on to the ECOs from 20:27 and was stopped at 21:29 on 29 December, with ECO a in detailed routing and ECO b in its second post-route round. In the same clone, pulled to 3f29426 (run records only after ba91507), ``make -j2 signoff-revisions SIGNOFF_FLAGS=--record`` under ``env -i`` with an empty HOME started at 21:52. ECO a's route stage ran again from its start, since its database had not been written, and ECO b's post-route rounds ran again.

- ECO a's route stage added 1,129 cells (917 logic, 207 repair buffers, 5 antenna diodes), removed 1,818 freed base cells, moved none and left 0 violations. Its first round read -1.922 ns at slow on the extraction of the routed result and closed at -0.086 ns on its estimate; the second read -0.419 ns and closed at +0.120 ns. The final stage's extraction then read -0.021 ns at slow, from ``u_placer/s8_entry_count`` through 21 stages of ECO a's logic into ``u_placer/ev_placed``.
- ECO b's route stage added 330 cells (285 logic, 38 repair buffers, 7 antenna diodes). On this base its logic stands up to 525 um from its taps, which took 26 branch buffers, against 12 repair buffers in all in c12. Its first round read -1.267 ns at slow: ``u_delineator/section[1]`` through the base's ``place57595`` (``sg13g2_buf_1``, eight loads, 0.146 pF, 0.77 ns) and ECO b's ``eco_b_131`` (``sg13g2_nand4_1``, 0.089 pF, 1.40 ns) into ``u_delineator/ev_marker_mismatch``, and ``section_left[12]`` through the base's ``_07035_`` (``sg13g2_nor4_1``, 0.101 pF, 2.63 ns of slew) into ``pad_pending``. The route stage had kept both base drivers at their size, since a larger one had to move. Sizing alone, the only repair that ECO b's rounds then had, took it to -0.568 ns on the estimate, and the second round read -0.494 ns and found nothing to size. Revision B's ECO b on ECO a's result read -1.039 ns and -0.374 ns in the same two rounds.

The command was stopped at 00:02 on 30 December, before revision B's final stage.

A trial of ECO b's first round with the buffering and hold repair of ECO a's rounds, on a copy of ECO b's routed database (4 threads, 22:08 to 22:35), added 8 buffers and sized 3 cells, and closed at +0.106 ns on the estimate. Its second round (6 threads, from 00:05) read +0.105 ns at slow and +0.006 ns of hold at fast on the extraction, and found nothing to repair. Both ECOs' rounds now buffer their changed nets, and each runs a third round on the extraction of the second one's result (2570c0e). ECO b's cell budget on this base stands in signoff/pending (8ff78c9).

Round 3 of ECO a ran by hand with the Makefile's command on the second round's database (00:04 to 00:16): it read -0.021 ns, added 5 buffers and closed at +0.157 ns on the estimate. The same make command then ran from 00:16 at 2570c0e, with signoff/pending from 8ff78c9 pulled in before the sign-offs. It rebuilt ECO a's final stage and views, ECO b's three rounds (folder ``b``) and everything after them, and revision B from its route stage:

.. list-table:: The flow's report of each final database (eco/timing.tcl) and the ECO scripts' own counts
   :header-rows: 1

   * - configuration
     - setup, slow
     - hold, fast / slow
     - cells added (script)
     - post-route rounds
   * - ECO a
     - +0.082 ns
     - +0.001 / +0.033 ns
     - 1,158 (917 logic, 234 repair buffers, 7 diodes)
     - -1.922, -0.419, -0.021 ns read on the extractions; 2, 2 and 0 cells sized, 5 buffers in round 3
   * - ECO b
     - +0.105 ns
     - +0.006 / +0.026 ns
     - 338 (285 logic, 46 repair buffers, 7 diodes)
     - -1.267 ns, then +0.105 ns twice (nothing to repair); 8 buffers and 3 cells sized in round 1
   * - revision B (ECO b on ECO a)
     - +0.103 ns
     - +0.004 / +0.031 ns
     - 328 by ECO b on ECO a's 1,158
     - -1.163 ns, then +0.103 ns twice; 1 buffer and 1 cell sized in round 1

ECO b's route stage finished on ECO a's result at 01:00, its rounds at 01:14 and its final stage at 01:18. The revision checks passed on all three folders (floorplan, reset X, scan shift, keep-out, the SRAM and grid comparison of ``scripts/eco_frozen.tcl``, views and abstract). Sign-off of ECO a and ECO b, ``--only frozen,goals,bench,placement``::

  SIGNOFF PARTIAL lemongrass_ddp_eco_a (not signed off): 3 passed; open: goals; not run: ...
  SIGNOFF PARTIAL lemongrass_ddp_eco_b (not signed off): 3 passed; open: goals; not run: ...

Frozen passed on both, with ``frozen.except allows 109 changes`` for ECO a: the narrowed name lists cover every flop that the ECO adds or renames. Goals stayed open on the listed rows only: cells_added 1,151 for ECO a and 331 for ECO b by sign-off's count (300 allowed), with 37 and 8 base cells moved (0.039% and 0.0085%), and the throughput misses. Revision B's full sign-off, with ``--record``:

  SIGNOFF FAIL lemongrass_ddp_revb (not signed off): 26 passed; failed: equiv, rtl, clocks; open: goals; not applicable: rebuilt, levels, faults, record

It ran from 01:34 to 02:31; DRC took 56 min. Setup +0.103 / +2.805 / +3.302 ns at slow / typ / fast, hold +0.004 / +0.023 / +0.031 ns at fast / typ / slow, shift +0.246 ns, 55.05 mW (clock 18.33), port skew 0.171 ns at slow, IR drop 0.110%, 1,475 cells added and 42 moved (0.045%) by sign-off's count, frozen passed with 148 changes allowed by the name lists, 24 of 24 gate-level runs. runs/signoff.csv holds its figures with ``--record``. The failed items:

- ``equiv`` and ``rtl``: ``2 of 11456 registers' next states differ from the synthesised netlist: u_delineator.ev_marker_mismatch, u_delineator.marker_countdown[5]`` (the same two against the RTL). ``signoff run --only equiv`` on ECO b's final database and on revision B's ``7_route.odb`` failed in the same way, so the fault comes from ECO b's route stage, not from the post-route rounds. ECO b's tap search had taken ``u_delineator/_05805_`` (inverted) for bit 5 of the pointer countdown. Under saturation with a count of 31 that bit is 0, and none of the search's 172 random vectors had that case. With 64 more vectors that give every count under both kinds of saturation (d8b131b), the search on r32's base (02:02 to 02:19, 4 threads) finds bits 2 to 4 of the countdown only, takes the sum's bit 5 (``_05804_``), which the ECO's own saturation overrides, and leaves every other tap and the decodes as they were. A trial of ECO b's route stage with those taps on r32's base (02:23 to 02:46, 8 threads; 333 cells by its own count) then proved ``marker_countdown[5]``, and ``signoff run --only equiv`` on its routed database still found ``1 of 11349 registers' next states differ ...: u_delineator.ev_marker_mismatch``. With 37 more vectors for the decodes, each count bit and each ``section_left`` bit above bit 5 set alone and every end lane (eb35726), the search (02:48 to 03:13, 4 threads, beside a CI rehearsal) takes ``u_delineator/_00706_`` for ``section_left`` below 64 in place of ``_00705_``, a zero test of only part of the bits; every other tap is unchanged. A trial of ECO b's route stage with these taps on r32's base (03:14 to 03:34, 8 threads; 334 cells by its own count, 0 violations) then passed ``signoff run --only equiv`` on its routed database: ``PASS equiv 6 of 6 items passed``. ECO b's post-route rounds, revision B and their sign-offs with the mended search follow in run r32e2 below.
- ``clocks``: ``slew/func/typ_1p20V_25C: 161.18 ps (at most 150), u_delineator/marker_countdown[16]$_DFF_P_/CLK; 8 of 11455 pins over``. ``clkbuf_leaf_49_u_delineator/word_clk`` (``sg13g2_buf_4`` at 1023, 521 um) drives its three base sinks within 33 um and five of ECO b's countdown flops 59 to 179 um away. ``attach_to_tree`` takes the nearest leaf with fewer than eight sinks, and the word-clock leaves beside the spread check are full. c12's revision B reached 135.1 ps. ECO b's choice of leaves is mended in run r32e2 below.

Revision B is therefore built but not signed off on the main line. The picture ``doc/img/revb_routed.png`` is its GDS, drawn with the command of ``make picture-revb``.

ECO b and revision B again on r32's base (run r32e2)
---------------------------------------------------

In r32's clone, pulled to the mended tap search (d8b131b, eb35726) and a new choice of clock leaves for ECO b's flops, ``make -j2 signoff-revisions SIGNOFF_FLAGS=--record`` under ``env -i`` with an empty HOME, 8 threads a step. ECO a's folder was up to date and was not built again; ECO b (folder ``b``) and revision B were built again from their tap searches (04:08 to 04:27 UTC on 30 December).

Clock leaves. ``attach_to_tree`` gives each new flop the leaf with the nearest centre of loads, which in r32e put five countdown flops on one word-clock ``sg13g2_buf_4``. ECO b's clock pins now go through ``attach_clock_pins`` in ``eco/b.tcl`` (ECO a keeps ``attach_to_tree``, so that its folder stays as built). Three forms were tried, each with ECO b's route stage on r32's base:

- 9fbc36a, the nearest driver with at most 150 um of new pins per leaf: the route stage stopped with ``no leaf ... has room for u_delineator/marker_countdown[10]``, since that flop lay more than 150 um from every leaf within 0.1 ns of the reference latency (80 word-clock leaves).
- c953cb1, up to eight new pins per leaf, the least summed distance of new pins from the driver: ``clknet_leaf_49`` took four countdown flops 17 to 79 um away. ``signoff run --only clocks,equiv`` on a probe configuration with that routed database gave ``PASS equiv 6 of 6`` and ``PASS clocks 16 of 16``, but 148.5 ps at typ on ``marker_countdown[0]``, against 150, while leaves with one new pin up to 180 um away read under 124 ps.
- 11124e6, one new pin per leaf, the nearest driver, the pins farthest from any leaf first: 28 word-clock pins on 28 leaves, 9 to 358 um from their drivers. The same probe on ECO b's routed database: ``PASS equiv 6 of 6``, ``PASS clocks 16 of 16``, worst clock pin 139.6 ps at typ (``marker_countdown[19]``, 237 um from ``clknet_leaf_74``; the pins 344 and 358 um away read 87 and 89 ps). On revision B's routed database: ``PASS equiv 6 of 6``, ``PASS clocks 16 of 16``, worst 127.7 ps.

ECO b (folder ``b``), at 11124e6: route stage 05:21 to 05:42 (335 cells by its own count: logic 288, repair buffers 41, antenna diodes 6; 0 violations), post-route rounds to 05:57 (round 1 read -0.971 ns at slow and added 4 buffers; rounds 2 and 3 read +0.096 ns and found nothing to repair), final stage, GDS and views to 06:10. ``build/eco/b/reports/eco_timing.txt``::

  slow setup  WNS   0.096 ns  TNS    0.000 ns     0 endpoints
  slow hold   WNS   0.015 ns  TNS    0.000 ns     0 endpoints
  fast setup  WNS   3.319 ns  TNS    0.000 ns     0 endpoints
  fast hold   WNS   0.001 ns  TNS    0.000 ns     0 endpoints

Sign-off of ECO b's final database, ``signoff run signoff/lemongrass_ddp_eco_b.toml --only frozen,goals,bench,placement,equiv,rtl,clocks,slack`` with its own ``--out`` (08:15 to 08:27)::

  PASS  placement    3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        39 of 39 items passed
  PASS  bench        16 of 16 items passed
  PASS  frozen       7 of 7 items passed
  PASS  clocks       16 of 16 items passed
  PASS  rtl          7 of 7 items passed
  OPEN  goals        5 of 8 items passed
  SIGNOFF PARTIAL lemongrass_ddp_eco_b (not signed off): 7 passed; open: goals; not run: ...

Setup +0.096 / +2.805 / +3.304 ns at slow / typ / fast, shift +0.062 ns at slow, hold +0.001 / +0.017 / +0.015 ns at fast / typ / slow, clock-pin slew 139.7 ps at typ, port skew 0.160 ns, 329 cells added and 7 moved (0.0075%) by sign-off's count. Goals are open on the listed rows: cells_added 329 against 300, and the two throughput misses. The other checks of a full sign-off (DRC, LVS, power and the rest) were not run on ECO b, as in the Makefile's ``signoff-revisions``. ``doc/img/ecob_routed.png`` is ECO b's GDS, drawn with the command of ``make picture-ecob``.

Revision B, at 11124e6: route stage to 05:46 (ECO b on ECO a's final database, 0 violations). Its first post-route round read setup -0.974 ns at slow and hold -0.121 ns at fast and -0.138 ns at slow on 341 endpoints, against +0.004 ns of hold at fast on r32e's route stage. The route-stage probe's fast corner has 114 hold misses, the worst at the data inputs of ``u_delineator/u_ctx_pdu/u_sram`` from ``g_history[0].crc[*]`` and of ``u_delineator/u_hdr/u_sram`` from ``g_cursor_queue[0].value[*]``. The nets from those registers are the same as in ECO a's final database, and no new clock pin shares a net with a clock delay buffer; the cause was traced afterwards (run r32e3 below). Round 1 added 109 hold cells and 4 buffers (06:54). Round 2 then read 7 slew misses, at ``u_hdr`` data inputs driven by its ``sg13g2_dlygate4sd3_1`` hold cells (up to 0.82 ns against 0.60 ns at slow), and hold -0.030 ns at fast. It added 12 hold buffers, and its detailed route ended its 64 iterations with 3 Metal5 shorts among ``mem_rdata_intake[42]``, VSS and a new net near (580..610, 245..248) um. Its antenna passes routed again with 29 to 64 violations. The command was stopped at 08:30, with revision B in round 2. Revision B was not finished or signed off, and r32e's revision B (above) stays the last complete one on this base.

ECO b's cell budget, and ECO b and revision B again on r32's base (run r32e3)
--------------------------------------------------------------------------------

ECO b on r32's base took 329 cells by sign-off's count in r32e2: 288 logic cells, 8 tap buffers on registers whose every copy is at the fanout limit, 4 fanout buffers, 25 branch buffers and 4 post-route buffers. The branch buffers stood on base nets from drivers that the library has in no larger size, 300 to 530 um from their new loads: 19 bits of the delineator's sum (``xor2_1``, ``xnor2_1``), three of the digest compactor's end-lane decodes and three bits of the ring's next result (``a22oi_1``). The tap and fanout buffers are set by the base's nets and take 12 cells, so the budget leaves no cell for branches or post-route repair.

Trials, each on r32's final database with ECO b's taps and netlists of r32e2 (8 threads for the placement part, 6 for routing; folders under the cache, not committed):

- More rounds of the spread that weigh the pins of a weak driver's net at 32 each: 19 branch buffers remained. A sum bit's OR gate also reads the saturation net, a base net without slack, and the spread weighs each of its eight base pins at 16.
- Weighing each net as a whole (a weak driver's net pulls a load to its driver at 32, a base net without slack pulls at 16 in all, one with slack at 1): no branch buffer, 300 cells by sign-off's count before routing. On the placement estimate ``section_left[6]`` read -0.152 ns at slow, through ``u_delineator/_11927_`` (the saturation net's ``a21o_1``), whose larger size had to move and so was sent back. With the fanout buffers beside their base drivers -0.140 ns; with resized base drivers left where legalization put them (two cells, one site each), the base's own -0.023 ns.
- Routed, with resized base drivers sent back: 304 cells by ECO b's own count (288 logic, 12 repair buffers, 4 diodes), 0 violations; the first post-route round read -0.334 ns at slow on ``marker_countdown[22]`` (the 300 um wire from its OR gate at the sum) and added 2 buffers and 1 hold cell.
- Routed, with resized base drivers kept in place: 306 by its own count (288 logic, 12 repair buffers, 6 diodes); the first round read -0.360 ns at slow on ``section_left[6]``, through ``mc_count[0]`` (0.154 pF on an ``sg13g2_sdfrbpq_1``) and the sum bit ``_12705_`` (an ``xor2_1``, 0.061 pF), and added 2 buffers.
- Routed, with the countdown's flops at their OR gates as well: 304 by its own count (288 logic, 12 repair buffers, 4 diodes). The first round read -0.210 ns at slow and closed by sizing 16 cells, with no cell added; the second read +0.014 ns at slow and +0.002 ns of hold at fast and changed nothing. A probe (``signoff run --only clocks,equiv`` on a copy of the configuration naming the routed database): ``PASS equiv 6 of 6``, ``FAIL clocks``: 163.44 ps at typ on ``marker_countdown[19]``, whose pin lay 443 um from its leaf's driver (the pin 422 um away read 144.0 ps, those under 400 um at most 125 ps). A choice of leaf that adds the leaf's own sink distances gave higher slews on the placement estimate (0.215 against 0.201 ns at slow) and was not taken.

The script at da1431a has these steps: the whole-net rounds, the countdown's flops at their next-state gates, a flop whose clock pin lies over 330 um from its leaf's driver moved towards it until it lies 330 um away, fanout buffers at their base drivers, and resized base drivers kept where legalization puts them.

Revision B's hold misses of r32e2 were traced on its route-stage database against ECO a's final one (``report_checks`` at fast, one corner loaded): ``delaynet_93_core_clk``, the clock tree's net between two delay buffers 321 um apart, had 0.126 pF on ECO a's database and 0.242 pF on revision B's, with no pin changed. Its wire had been built again about five times as long, which delayed the delay buffer after it from 0.112 to 0.259 ns and the clocks of ``u_ctx_pdu``'s and ``u_hdr``'s SRAMs from 1.396 to 1.551 ns, and missed hold at their data inputs by 0.121 ns. With congestion refused, the incremental global route rips up every net across an overflowed gcell and routes it again. ECO b's incremental global route and antenna repair now allow congestion (da1431a). The detailed router still builds again some base clock nets beside the new wires: ECO b's route stage now counts them (23 to 30 of 3,060 in the trials and in this run), and in the trial those wires changed by up to twice their length (``clknet_leaf_393_core_clk_regs``), against five times on ``delaynet_93_core_clk`` in r32e2.

Run r32e3: in r32's clone at da1431a, ``make -j2 signoff-revisions SIGNOFF_FLAGS=--record`` under ``env -i`` with an empty HOME, from 19:29 UTC on 30 December. ECO a's folder was up to date. ECO b and revision B were built again from their route stages, each with 0 router violations.

- ECO b: route stage 304 cells by its own count (288 logic, 12 repair buffers, 4 antenna diodes). The first post-route round read -0.393 ns at slow, closed by sizing, and its hold repair added one ``sg13g2_dlygate4sd3_1`` (``hold62553``) on a path into ``u_rotation_buffer/u_rot0/u_sram/A_DIN[4]``, which met hold by 0.002 ns at fast but lay inside the round's margin of 0.05 ns. Rounds 2 and 3 read +0.012 ns at slow and found nothing to repair. ``eco/timing.tcl``: setup +0.012 ns at slow, hold +0.002 ns at fast and +0.013 ns at slow.
- Revision B: route stage 306 cells of ECO b by its own count on ECO a's 1,158. The first round read -0.357 ns at slow and hold +0.002 ns at fast (against -0.121 ns in r32e2), and added 2 hold cells; rounds 2 and 3 read +0.071 ns and changed nothing. ``eco/timing.tcl``: setup +0.071 ns at slow, hold +0.001 ns at fast and +0.029 ns at slow.
- The revision checks of ``make revision-checks`` passed on all three folders.

Sign-off of ECO a and ECO b, ``--only frozen,goals,bench,placement``: ``SIGNOFF PARTIAL`` for each, 3 passed, goals open. ECO b's cells_added is 301 against 300 (329 in r32e2), 14 base cells moved (0.015%), 24 resized. ECO b alone, ``signoff run signoff/lemongrass_ddp_eco_b.toml --only equiv,clocks,slack`` with its own ``--out``: ``PASS equiv 6 of 6``, ``PASS slack 39 of 39``, ``PASS clocks 16 of 16`` (worst clock pin 129.9 ps at typ); setup +0.012 / +2.803 / +3.303 ns at slow / typ / fast, shift +0.297 ns, hold +0.002 / +0.018 / +0.013 ns at fast / typ / slow, port skew 0.158 ns. The other checks of a full sign-off were not run on ECO b.

Revision B's full sign-off, with ``--record`` (it renewed revision B's rows of runs/signoff.csv)::

  FAIL  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 153.65 ps (at most 150), u_delineator/marker_countdown[20]$_DFF_P_/CLK; 1 of 11455 pins over
          fail slew/shift/typ_1p20V_25C: 153.65 ps (at most 150), u_delineator/marker_countdown[20]$_DFF_P_/CLK; 1 of 11455 pins over
  SIGNOFF FAIL lemongrass_ddp_revb (not signed off): 28 passed; failed: clocks; open: goals; not applicable: rebuilt, levels, faults, record

equiv, rtl, slack, corners, electrical, DRC, LVS, frozen, gatesim (24 of 24) and the other items passed. Setup +0.071 / +2.810 / +3.305 ns at slow / typ / fast, shift +0.240 ns at slow, hold +0.001 / +0.018 / +0.029 ns at fast / typ / slow, port skew 0.157 ns, core_clk insertion 3.280 / 1.336 ns at slow / fast, 55.10 mW (clock 18.39 mW), IR drop 0.110%, 1,453 cells added and 43 moved (0.046%). Goals are open on the listed rows (cells_added and the misaligned throughput). The failing pin's flop stands at its sum and was moved 56 um towards its leaf's driver, to 330 um from it. ``doc/img/ecob_routed.png`` and ``doc/img/revb_routed.png`` are the GDS of ECO b and revision B of this run (``make picture-ecob``, ``make picture-revb`` in the clone).

The ECO scripts that these runs use are all in the build; none was left out.

Reports of the base, by hand on r32's database in the same clone (the commands of ``make clock-figures`` and ``make power-groups``): core_clk insertion at slow 3.058 / 3.262 / 4.157 ns (min / mean / max), spread 1.099 ns, against 0.387 ns in c12; the latest sinks are the AW line queue's gated registers (``u_placer/g_aw_line[3].line_q[*]`` at 4.10 to 4.16 ns, 102 sinks over 3.6 ns). Clock buffers 2,990 (944 ``sg13g2_buf_4``, 1,867 ``sg13g2_buf_8``, 179 ``sg13g2_buf_16``), 65,859 um2, 17.85 mW; hold buffers 1,624, 1,372 of them from the tree stage and 252 from the post-route rounds.

