t04: trial of ECO a in a third form
===================================

Run e05 made the lean form of ECO a as a script on r20 and added 650 cells against 300, with setup missed by 10.18 ns on the count path. We measured where the lean form's cells and delay go and then tried a third form of the patch, which keeps the base's datapath where revision B needs the same function and gives the count path a register stage of its own. The trial is a synthesis of the patched RTL and a placement estimate of the script on trial t13's final database. It does not fit the budget, so no routed run was made.

The third form's patch, script and tap search stand at commit 0e2aaf2 in the repository's history. The working tree keeps the lean form in ``eco/``, because its routed run (e05.2, 636 cells by sign-off's count) is the best routed figure that revision B has.

Where the lean form goes
------------------------

The lean module mapped alone has 1,414 cells, 56 of them flops (e05). Mapped again with the seven taps that e05 found, it has 1,418 cells: 170 in the pick of cycle 7, 467 shared by the 32-bit select of cycle 8, the count select and the carry-save levels, 408 that only the decision reads (the rebuilt bounds test, the count test's carry tree, seven snoops and the priority), 103 in the new count adder, 42 in the completion test, 128 in slot 0's value and the rest in the queue flags. Its count path runs from ``s8_newest`` through the 8-to-1 select, the count select, the carry-save level and the carry tree to the decision, all in cycle 8. The register after the pick holds only the slot, so the whole select is on the path.

The third form
--------------

- The bounds test is the base's own. ``s8_end_offset`` and the cycle 7 adder stay, and the base's two comparators are tapped (``bounds_ok``, found on t13). ``s8_length`` is added beside ``s8_end_offset``.
- The newest waiting entry of the task is picked in cycle 7 and registered with its count (``s8_pending_count``, 0 unless a count waits), with ``s8_entry_count`` (the count comes from the task entry) and ``s8_end_waiting`` (an end waits, which makes the task a miss). The count of cycle 8 is one AND-OR of registers.
- Any waiting end of the task makes it a miss, without the compare of its connection with this lookup's read, and an install accepted in cycle 7 no longer drops the waiting counts from the check (the specification, "Waiting counts").
- The queue rules, the push in cycle 9, the completing cursor bit and ``s9_hist_pick`` are the lean form's.

The revision B bench passes on the patched sources, 16 of 16 items:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 68 s
   figures: bench_rx_stall_cycles=0 bench_rx_words=15408 bench_placement_latency_cycles=14 ...
   end burst: 191 Data-Outs in 144 segments, 846 words, 18 stall cycles

Revision B's sources, with ECO b's patches on top, pass the same 16 items (``signoff/lemongrass_ddp_revb.toml --only design,bench``). On ECO a's sources coverage passes (99.8% of lines, 99.1% of branches) and so do mutants (45 of 50 caught). One of the 14 placer mutants survives, the push held at 1 in one term of ``eq_push_at``, as on the lean sources in t03.

Synthesis
---------

Both builds went through the flow's synthesis (``make build/eco/synth_a/1_synth.v``, four cores). The cones are those of t03, counted the same way, and the base's figures equal t03's.

.. list-table::
   :header-rows: 1

   * - measure
     - base
     - lean form (t03)
     - third form
   * - whole design
     - 62,708
     - 61,467
     - 61,994
   * - flops
     - 10,576
     - 10,624 (+48)
     - 10,683 (+107)
   * - cone of the decision
     - 1,830
     - 1,486
     - 908
   * - cone of the cycle 8 and 9 registers that change
     - 236
     - 1,491
     - 1,542
   * - cone of the end update queue
     - 1,986
     - 1,194
     - 1,371
   * - all three (buffers)
     - 3,857 (662)
     - 2,989 (610)
     - 3,222 (644)

The 107 flops are ``s8_length`` (24), ``s8_pending_count`` (32), ``s8_entry_count``, ``s8_end_waiting``, ``s9_count`` (32), ``s9_completes``, ``s9_hist_pick`` (3), ``eq_have[7:1]``, the completing bit of the live cursor, its history and ``restore_cursor`` (5) and of the delineator's two queue entries (2), less ``s10_end_ok``.

Unplaced slack at slow with ideal clocks, on the two syntheses:

.. list-table::
   :header-rows: 1

   * - path
     - base (ns)
     - third form (ns)
   * - task entry to the decision
     - 4.769
     - 4.682
   * - end update queue to the decision
     - 3.505
     - no path
   * - pick registers to the decision
     -
     - 4.387
   * - length registers to the decision
     - 4.874
     - 4.796
   * - into ``s9_count``
     -
     - 4.524
   * - queue into the pick registers (cycle 7)
     -
     - 4.855

The register stage takes the queue off the decision, and the third form's worst path through the cone has 0.9 ns more slack than the base's worst there.

New logic alone
---------------

``eco/a/placer_update.sv`` mapped as the script maps it, on t13's taps (all seven found), has 1,222 cells: 106 flops, 2 ties and 1,114 logic cells. The delineator's queue bit adds 2 flops.

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - pick in cycle 7: eight task compares and the newest entry
     - 169
   * - pick in cycle 7: 32-bit AND-OR of the slot values
     - 264
   * - count AND-OR and carry-save level, shared by the count test, completion test and adder
     - 221
   * - carry tree of the count test and the decision
     - 108
   * - new count adder
     - 116
   * - completion test
     - 42
   * - slot 0's value
     - 128
   * - queue flags, completing bit and history pick
     - 66

Placement estimate
------------------

``eco/a.tcl`` ran on a copy of t13's ``8_final.odb`` (its SPEF and ``1_synth.v`` beside it) with four threads, and was stopped after it wrote ``7_eco_placed.odb``, before routing. Cells are counted as the script counts them. Slack is the placement estimate at slow after the script's repair, and the base reads -0.003 ns on its task entry to decision path in the same analysis. Runs t04.1 and t04.2 had the first form of the cycle 8 select (a hit and a kind register decoded in cycle 8), t04.3 and t04.4 the registered select above.

.. list-table::
   :header-rows: 1

   * - figure
     - t04.1
     - t04.2
     - t04.3
     - t04.4
   * - reuse radius
     - 200 um
     - 20 um
     - 20 um
     - 200 um
   * - new logic cells that take a freed cell (of 1,163 or 1,120)
     - 907
     - 315
     - 336
     - 885
   * - logic cells left
     - 257
     - 849
     - 785
     - 235
   * - flops
     - 107
     - 107
     - 107
     - 107
   * - repair buffers, net of freed buffers
     - 275
     - 261
     - 258
     - 272
   * - hold cells
     - 11
     - 11
     - 11
     - 11
   * - cells added, diodes not yet placed
     - 650
     - 1,228
     - 1,161
     - 625
   * - pick registers to the decision (ns)
     - -4.42
     - -2.27
     - -0.39
     - -2.79
   * - task entry to the decision (ns)
     - -2.72
     - -0.60
     - -0.21
     - -2.54
   * - into ``s9_count`` (ns)
     - -0.69
     - -0.15
     - +1.72
     - +0.32
   * - worst setup, TNS (ns)
     - -4.42, -26.59
     - -2.27, -9.10
     - -0.59, -0.61
     - -2.79, -13.93
   * - worst hold at fast (ns)
     - -0.18
     - -0.19
     - -0.17
     - -0.21

The worst path of t04.2 ran from ``s8_pending_end`` through the decode of the count select (0.89 ns into a long wire), three fanout buffers (1.27 ns), the count select, the carry-save level and the carry tree to ``ev_placed``:

.. code-block:: text

     4    0.070    0.369    0.595    3.733 v u_placer/s8_pending_end$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1    0.070    0.914    0.891    4.624 ^ u_placer/eco_a_1217/Y (sg13g2_nor2b_1)
     5    0.105    0.344    0.625    5.249 ^ fanout58850/X (sg13g2_buf_2)
     ...
     6    0.033    0.631    0.845    8.247 ^ u_placer/_18394_/Y (sg13g2_xnor2_1)
     ...
                                    -2.266   slack (VIOLATED)

Registering the select in cycle 7 (t04.3) took 1.9 ns off that path. With local reuse the count path then misses by 0.39 ns on the estimate, within reach of the post-route stage, but 785 logic cells find no freed cell within 20 um.

Cause
-----

The repair buffers do not follow the reuse radius. By the driver at the root of each new buffer's tree:

.. list-table::
   :header-rows: 1

   * - driver
     - t04.1
     - t04.3
     - t04.4
   * - task entry registers at the task macros (84 to 98 on ``entry_hi``, most of them on the count field)
     - 107
     - 121
     - 121
   * - end update queue slot values (read by the pick)
     - 61
     - 51
     - 52
   * - pipeline and queue flag registers
     - 31
     - 27
     - 42
   * - base nets tapped by the new logic
     - 42
     - 19
     - 20
   * - install register
     - 12
     - 8
     - 13
   * - new cells
     - 25
     - 35
     - 25
   * - other
     - 8
     - 8
     - 10

Every form that counts at the header reads the entry's count and desired length (64 register outputs at the task macros) and, while counts wait, the queue's values. In the base those nets end at the offset compares, which the ECO frees, and the new loads land elsewhere, so repair puts 107 to 121 buffers on the entry nets and 51 to 61 on the slot values at either radius. With the 107 flops and the 11 hold cells that is 276 to 300 cells before any new logic cell without a stand-in. Few of the flops can go: ``s9_count`` feeds the slots from a register, since a push from cycle 8 hangs the queue on the decision (t01), ``s8_length`` is the length that the count test needs in cycle 8, and the register stage of the pick takes 34 of them. The pick without its register stage, as in the lean form, saves 26 flops but puts the 32-bit select back on the count path (-2.62 ns at 20 um in e05.3).

So the third form fits the limit at no radius. At 200 um it adds 625 cells, about as many as the lean form, and misses setup by 2.8 ns, because the count test spreads over stand-ins. At 20 um the count path comes within 0.39 ns of timing and the form adds 1,161 cells. No form that we could justify reaches 300: counting at the end needs the Data-Out's length at its end, which the saved cursor cannot hold (t01), and any form that counts at the header carries the floor above.

Not run
-------

- No routed run was made, and sign-off did not run on any of these databases. The figures are the script's placement estimate.
- Hold was repaired on the placement estimate only. Antenna diodes come with routing and are not counted.
- ``make build/eco/synth_a/1_synth.v`` built the reference netlist of the third form, but equiv was not run against it.
