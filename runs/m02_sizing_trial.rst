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
