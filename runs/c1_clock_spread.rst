c1: spread of the core_clk tree
===============================

c1 reruns the tree stage (``make cts``, 4 threads) on the stitched database of r15 (5_stitch.odb), once with the stage of 56da761 and once with that of d8bf7ce, and global-routes each result with the global-route stage's layers and adjustments. Spread is the latest minus the earliest register clock pin, as flow/clock_report.tcl reports it. The global-route figures were read straight after ``global_route`` and ``estimate_parasitics -global_routing`` on the tree stage's database, before the repairs of the global-route stage.

Cause
-----

On r15's tree most of the latest and earliest registers sat behind clock gates. Of the 731 registers later than 3.40 ns at slow on the placement estimate, 684 sat behind clock gates, and 247 of the 264 earlier than 3.00 ns did too. The tree builder balances each gated branch with delay buffers on its own delay model, and on the global routes the gated groups' means lay from 0.31 ns below (``u_align_gate``) to 0.21 ns above (``u_scratch_gate``) the ungated mean of 3.003 ns.

The global routes showed a second cause that the placement estimate cannot show:

- The last level of the H-tree splits its loads by count, and its buffers sit where the split put them. ``clkbuf_7_80__f_core_clk_regs`` stood north of ``u_task_lo`` at (2116, 588) um and drove leaves in the task channel at y = 250 to 300 um. No vertical layer crosses a stack, so those wires ran round its west end, and the leaves arrived up to 0.58 ns after their branch buffer's input (0.16 ns is typical). These registers set r15's latest arrival of 3.513 ns.
- 60 clock pins, 43 of them ungated registers, hung alone on branch nets beside the leaf buffers, one buffer early.

Fix
---

The tree stage now does three things after ``clock_tree_synthesis``, ahead of the SRAM clock pins and the repairs:

- Every clock pin alone on a branch net gets an sg13g2_buf_16 of its own (60 on r15).
- Loads of the last branch level are moved between that level's buffers in the same tree, at most 8 a buffer and 6 where they are registers. The longest route goes first, through chains of moves that each stay below 0.9 of it. The route length counts the detour round a stack of SRAMs.
- The tree is global-routed as the global-route stage routes it (Metal2 to Metal5, the same adjustments, the non-default rules taken off, congestion allowed). In up to four rounds, each clock gate whose registers' mean is more than 0.7 of a buffer delay (0.11 ns) from the ungated mean moves up its branch or gets buffers added in front.

The fanout limit of 8, the leaves' limit of 6 sinks and the SRAM clock-pin rule are unchanged. scripts/eco_leaves.tcl passes on the new 6_cts.odb, with 92, 71 and 32 free sinks at the ECO targets and 0.043 ns of slow leaf slew with two more flops on each probed leaf.

From the stage's log::

  gave 60 registers on branch nets a buffer of their own
  core_clk_regs: 128 last branch buffers, 891 loads, longest route 665 um, was 1087 um
  u_delineator\/word_clk: 16 last branch buffers, 112 loads, longest route 925 um, was 1061 um
  moved 531 loads between last branch buffers
  round 0: registers 2.534 to 3.352 ns at slow, ungated mean 3.023, 61 gate moves
  round 1: registers 2.877 to 3.383 ns at slow, ungated mean 3.023, 8 gate moves
  round 2: registers 2.877 to 3.352 ns at slow, ungated mean 3.023, 3 gate moves
  round 3: registers 2.877 to 3.352 ns at slow, ungated mean 3.023, 0 gate moves

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (core_clk, 10,160 registers)
     - 56da761
     - d8bf7ce
   * - insertion min / mean / max, slow, tree stage (ns)
     - 2.846 / 3.209 / 3.528
     - 3.040 / 3.267 / 3.543
   * - spread slow / fast, tree stage (ns)
     - 0.682 / 0.371
     - 0.503 / 0.406
   * - insertion min / mean / max, slow, global routes (ns)
     - 2.550 / 2.967 / 3.513
     - 2.811 / 3.038 / 3.375
   * - spread slow / fast, global routes (ns)
     - 0.963 / 0.654
     - 0.565 / 0.419
   * - setup WNS / TNS, slow, global routes (ns)
     - -0.57 / -41.37
     - -0.56 / -37.99
   * - hold WNS / TNS, fast, global routes (ns)
     - -0.38 / -29.38
     - -0.28 / -13.99
   * - clock buffers (area, um2)
     - 3,148 (140,856)
     - 3,230 (144,575)
   * - hold buffers of the tree stage
     - 1,913
     - 1,871
   * - port register furthest from the mean, slow, tree stage (ns)
     - 0.354
     - 0.275
   * - tree stage run time, 4 threads (peak memory)
     - 8 min 12 s (1.4 GB)
     - 12 min 8 s (2.1 GB)

Hold on the global routes reads the same with scan enable held and with it freed for the shift paths. The stage's own global route read a spread of 0.475 ns at slow, and the later one, on the repaired and legalized database, 0.565 ns.

The tree stage's report lists 17 pins over their slew limit against 12 before. They are on the scan-enable and SRAM address nets, not on the clock, and the global-route stage repairs them.

Tried and not taken
-------------------

- Buffers added in front of leaf buffers (and registers on last branch nets) that were more than 0.7 of a buffer delay early against their own group. After three rounds the stage's global route read 2.877 to 3.423 ns with them, against 2.873 to 3.357 ns with the gates alone.
- Moving late leaves up onto the branch net above, together with the buffers for early leaves. The extra loads on those nets slowed every leaf under them, and the latest register went from 3.357 to 3.873 ns by the third round.
- Closing the 40 um gap between the two rotation SRAMs of a row in the route length, and legalizing the tree before the loads are moved. This moved 651 loads and cut the longest modelled route to 866 um from 1,811, but on the stage's global route the spread was 0.604 ns, against 0.475. The run was stopped there.
- ``-clustering_unbalance_ratio`` was not run. In the tree builder's source each level's split is capped at half the loads whenever a fanout limit is set (the SDC sets 8), and the ratio is then unused.

What remains
------------

- The latest registers (3.36 to 3.38 ns) are ungated registers in the rotation channel on leaves of ``clkbuf_7_58__f_core_clk_regs``. That buffer stands south of ``u_rot2`` and ``u_rot3`` at (856, 979) um, so its wires cross the SRAM row, through the 40 um gap between the two SRAMs or round its ends. The route length counts that gap as open.
- The earliest are behind ``u_align_gate`` (2.811 ns, group mean 2.921 ns). The stage's own route had that group within the dead band, and the later global route did not.
- ``u_word_gate``'s tree still spreads 0.44 ns by itself (2.877 to 3.312 ns). Its last branch buffers drive registers on both sides of the west stack, and the longest route is still 925 um.
- Spread at fast on the placement estimate went up from 0.371 to 0.406 ns. The gates are balanced on slow arrivals only.
- The clock arrivals after detailed routing and extraction, and sign-off's clocks check, have not been run on this tree.
