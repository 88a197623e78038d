m02: sizing recovery of the logic, as a trial
=============================================

Trial m02 asks how much power the base gives back when cells off the critical paths step down one drive size on the extraction. It ran ``make sizing-trial`` (commit 3febf77) on run r24's final database and r24's sign-off folder, in a clone whose ``build/flow`` holds r24's files. r24's base is the one that run c12's clean build gives again: its synthesized netlist and ``5_stitch.odb`` are the same bytes, and its routed wire lengths are equal. The trial changes no flow stage and writes no database that the flow reads.

What ran
--------

1. ``scripts/sizing_trial.tcl`` reads ``8_final.odb`` and sign-off's extraction at slow and fast (``build/signoff/lemongrass_ddp/parasitics``). Every logic cell or register of drive 2, 4, 8 or 16 whose pins all keep at least 0.5 ns of setup slack at slow is a candidate. Clock-network cells, clock gates, delay cells, fill, taps and diodes are left out. Most slack first, each candidate becomes the same function one size down (``replace_cell``, which keeps the extracted wires). The swap is undone at once when the cell's pins fall under 0.3 ns of slack or the block's worst setup slack falls below its value before the trial.
2. ``scripts/sizing_revert.tcl`` times the result in a fresh session on the same extraction. It undoes every swap that drives a net missing slew or capacitance and repeats until none does. It then reports setup, hold, the swaps by master and the area given back. With an empty swap list it fails (``sizing_revert FAIL: no swap listed``), which the target checks.
3. ``scripts/power_trial.tcl`` gives OpenROAD's ``report_power`` at typ for r24's database and for the trial's, on r24's typical extraction, with the workload's per-pin activity that r24's sign-off wrote. The same tool reads 55.426 mW for r24, where sign-off's power check gave 55.43 mW.

Result
------

.. code-block:: text

   sizing_trial candidates 4647
   sizing_trial kept 3933 undone 714
   sizing_revert round 0 undone 96
   sizing_revert electrical_misses 0
   sizing_revert setup_slow 0.155
   sizing_revert hold_worst 0.003
   sizing_revert pair sg13g2_buf_2>sg13g2_buf_1 1754
   sizing_revert pair sg13g2_buf_8>sg13g2_buf_4 919
   sizing_revert pair sg13g2_buf_4>sg13g2_buf_2 785
   sizing_revert pair sg13g2_buf_16>sg13g2_buf_8 173
   sizing_revert pair sg13g2_nor4_2>sg13g2_nor4_1 65
   (and 14 more pairs of 1 to 40 cells each)
   sizing_revert kept 3837 area_saved_um2 20923.7
   power_trial total_mw 55.426   (r24)
   power_trial total_mw 54.152   (trial)

- 3,837 cells, nearly all repair buffers, step down one size. That gives back 20,924 um2, 1.5% of the standard-cell area (1,419,659 um2).
- Power on the workload falls from 55.43 to 54.15 mW by this estimate, 1.27 mW or 2.3%. report_power's combinational group, which here also holds the clock buffers, falls from 22.79 to 21.50 mW.
- Setup at slow stays at +0.155 ns, and no net misses slew or capacitance. The hold figure of this session (+0.003 ns) does not change. It reads lower than sign-off's +0.016 ns both before and after, because this session is not sign-off's set-up.

What it does not show
---------------------

- The swapped cells were not routed again. A smaller cell's pins lie elsewhere, so sign-off cannot judge the trial. Sign-off's own extraction of the trial database gave a net with no connection, which is why the power here is the flow tool's estimate on r24's wires.
- Setup at slow on the base is +0.155 ns, already 0.011 ns below r22's +0.166 (runs/r23_r24_power_recovery.rst). The trial keeps it where it is: it does not bring it back to r22's.

Decision
--------

The trial is not part of release 1.2's flow. Its gain is 2.3% of the power, against 30.5% from the clock tree (run r24). Taking it into the flow needs a post-route step that swaps the cells and routes their nets again (incremental global route, the touched nets' wires destroyed, detailed route). That step then has to sign off as a whole. Release 1.2's clean build (run c12) was already running on the flow without it. The item stays open in the README.

Routed and judged by sign-off (trial sz13)
------------------------------------------

``scripts/sizing_route.tcl`` (``make sizing-trial-routed``) routes the trial: on m02's ``trial.odb`` it takes the fill out, destroys the wires of every signal net on the 3,837 swapped cells (7,181 nets), routes them again incrementally with the post-route stage's layers, places the fill again and runs the detailed router (0 violations in 15 minutes at 8 threads, 07:57 to 08:12 UTC on 28 December). It does not repair antennas: ``check_antennas`` found 31 nets and 33 pins over the ratio. The base's final stage (``flow/finish.tcl``) then wrote the trial's database, netlist and SPEF. It ran by hand in a folder of its own, at the script's commit; the make target, written after it, runs the same steps. With an empty swap list the script fails (``sizing_route: no swap listed``), which the target checks.

In a clone whose ``build/flow`` holds those files (with c12's ``1_synth.v``, and c12's base GDS in place of a GDS of the trial, so no GDS check was run), ``signoff run signoff/lemongrass_ddp.toml --only parasitics,corners,slack,electrical,power -j 3`` gave:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 237 s
   FAIL  electrical   13 of 19 items passed, 237 s
           fail slew/func/slow_1p08V_125C: 9 pins over; worst u_placer/place44735/A 2.641 ns (at most 2.507), ...
           fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_placer/place53804/X 356.2 fF (at most 300), ...
   PASS  corners      12 of 12 items passed, 237 s
   FAIL  slack        37 of 39 items passed, 238 s
           fail setup/func/slow_1p08V_125C: -0.011734 ns (at least 0), u_digest_compactor/wb_conn[5]$_DFF_P_/Q to u_delineator/dl_restore_crc[14]$_DFF_P_/D; 1 of 22077 endpoints miss
           fail recovery/shift/slow_1p08V_125C: -0.73062 ns (at least 0), core_rst_n to u_intake/live_conn[1]$_DFFE_PN0P_/RESET_B; 97 of 1303 endpoints miss, by 35.78 ns in all
   PASS  power        4 of 4 items passed, 238 s
   figures: power_mw=55.263 period_ns=8.51 setup_slack_ns=-0.73062 hold_slack_ns=0.003092
   SIGNOFF FAIL lemongrass_ddp (not signed off): 3 passed; failed: slack, electrical; not run: ...

- Sign-off reads 55.26 mW for the routed trial against the base's 55.43 mW: 0.17 mW (0.3%) where the estimate on the base's wires gave 1.27 mW (2.3%).
- The trial breaks timing and the electrical limits. The selection of scripts/sizing_trial.tcl looked at setup in the func mode only, and scripts/sizing_revert.tcl at slew and capacitance on the base's wires. Sign-off finds the shift mode's recovery from ``core_rst_n`` 0.731 ns short at slow on 97 registers, whose reset tree the trial had downsized, slew and capacitance over their limits on 13 pins, and setup at slow 0.012 ns short.
- Hold reads +0.003 ns, against the base's +0.016 ns.

The sizing recovery is therefore not worth its cost on this base. Bringing back the 0.17 mW needs the trial to skip reset and scan-enable trees, to be judged in both modes, and to end in a repair round on the routed result, which could take back part of the gain. It stays out of the flow.
