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

Goals stay open on ``bench_misaligned_stall_cycles`` (5,688) and ``bench_short_dataout_stall_cycles`` (682), the listed misses. Not yet run when this record was written: ECO a, ECO b and revision B on r32's base, their sign-offs and the frozen check's new name lists, which the same command was still building.
