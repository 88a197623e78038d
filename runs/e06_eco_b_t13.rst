e06: ECO b on t13
=================

ECO b adds the marker pointer check to the delineator and the mismatch counter to the ring node. In e06 we ran ``make eco-b`` on trial t13's final database, which is r20's route after the reworked post-route stage (setup +0.166 ns at slow, hold +0.016 ns at fast, every design check of sign-off passing). ``ECO_BASE`` pointed at a copy of t13's ``8_final.odb``, with its SPEF and ``1_synth.v`` beside it, and the ECO ran on four threads. The same copy was the ``[frozen]`` start of sign-off (``build/flow/8_final.odb``). The runs are numbered e06.1 and e06.2.

The tap search found the same 56 base nets on t13 as on r20, and the marker check mapped to the same cells. The figures below therefore differ from e04.3 only by the base's post-route sizing and by the changes of this record.

End-lane decode
---------------

In e04.3 the check missed by 0.042 ns on a path from ``dl_end_lane[1]`` through the digest compactor's end-lane decode. The decode's net ``end_after6[2]`` had 6.6 ns of slack in the base, so the cell spread let it carry the long branch to the ECO's PDU-end gate, about 400 um away. Its driver is an ``sg13g2_xnor2_1``, and the library has no larger xnor2 or xor2, so repair could not size it::

     3    0.100    1.294    1.051    4.957 ^ u_digest_compactor/_17093_/Y (sg13g2_xnor2_1)
     2    0.099    1.068    1.381    6.338 v u_delineator/eco_b_065/Y (sg13g2_nand2_1)

A base net whose driver has no larger size and whose new loads lie more than 250 um from it now hands those loads to an ``sg13g2_buf_2`` placed at the driver (``buffer_far_branches``). On r20 the sum taps, also xnor2_1 and xor2_1, reach their new loads within 210 um, and the three end-lane decodes at 370 to 440 um, so the limit takes exactly the decodes. On t13 the script gave the same three buffers::

  branches: u_digest_compactor/end_after6\[1\] (sg13g2_xor2_1) hands 2 new loads up to 441 um away to eco_branch_0
  branches: u_digest_compactor/end_after6\[2\] (sg13g2_xnor2_1) hands 2 new loads up to 396 um away to eco_branch_1
  branches: u_digest_compactor/end_after6\[3\] (sg13g2_xnor2_1) hands 2 new loads up to 374 um away to eco_branch_2

In e06.1 the end-lane paths read +0.56 ns. The check then missed by 0.004 ns on another path. It starts at ``dl_count[0]``, taken from a copy five buffers down the register's tree (5.18 ns against 3.59 ns at the register), and runs through an xor2_1 of the end check that drives 0.066 pF. ``dl_count[4]`` had +0.009 ns on the same form of path. Sign-off's electrical check also failed. The base net of ``u_delineator/place45533``, a buf_1 whose 1.3 mm route passes the ECO's cells, read 303.1 fF against its 300 fF limit, up from 283 fF on t13. Its route was the same as in the base, so the extra load is coupling to the new wires beside it.

Post-route round
----------------

``eco/b/postroute.tcl`` now runs after ``eco/b.tcl``, in a session of its own, on the routed revision (``7_route.odb``). It reads the revision's extraction and the base's cells from ``ECO_BASE``, then:

- sizes up every driver over its slew or capacitance limit at slow or within 3% of it
- sizes up new cells and drivers of changed nets on the worst setup paths with ``replace_cell``, which keeps the extracted parasitics, as the flow's post-route stage does in its third round
- legalizes, puts back any resized base cell that had to move, and sizes again without it
- routes the nets of the changed cells again, with the antenna passes of ``eco/b.tcl``

In e06.2 the round took ``place45533`` to buf_2 (a limit of 600 fF) and ``eco_b_123``, the end check's error NOR, from nor4_1 to nor4_2. It also sized ``place50643`` on the tree of ``dl_count[4]``, which had to move and so kept its master. Seven nets were routed again. From the log::

  electrical: u_delineator/place45533 from sg13g2_buf_1 to sg13g2_buf_2
  setup sizing: 2 cells sized up, worst slack -0.004 to 0.091 ns, hold 0.015 to 0.015 ns
  repair: u_digest_compactor/place50643 keeps sg13g2_buf_1, since sg13g2_buf_2 had to move
  setup sizing: 2 cells sized up, worst slack -0.004 to 0.022 ns, hold 0.015 to 0.015 ns
  routing: 7 nets on 1 drivers sized for their limits and 2 cells sized for setup routed again

The worst path after routing is the one from ``dl_count[4]``, at +0.009 ns.

e06.2 reused the routed database of e06.1. Between the two runs ``eco/b.tcl`` only moved ``legalize_new`` and the restore of moved base cells into ``eco/common.tcl`` and renamed its output to ``7_route.odb``, so the taps, the mapped netlists and ``7_route.odb`` were touched rather than built again, and ``make eco-b`` ran the post-route round, the final stage, the timing report, the GDS and the views.

Results
-------

Figures from the script's report (``build/eco/b/reports/eco_changes.txt``), ``eco/timing.tcl`` on the revision's own extraction (functional mode) and sign-off's frozen check. e04.3 ran on r20.

.. list-table::
   :header-rows: 1

   * - measure
     - e04.3 (r20)
     - e06.1 (t13)
     - e06.2 (t13)
   * - cells added by the script, diodes included
     - 297
     - 312
     - 312
   * - logic, buffers, diodes
     - 287, 8, 2
     - 287, 11, 14
     - 287, 11, 14
   * - sign-off: cells added, removed, resized, moved (limits 300, 1%)
     - 295, 0, 0, 0
     - 298, 0, 0, 0
     - 298, 0, 1, 0
   * - nets routed again, by the script and by sign-off
     - 480, 806
     - 484, 959
     - 491, 965
   * - router violations, nets over the antenna rule at the end
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup WNS slow / fast (ns)
     - -0.530 / +3.365
     - -0.004 / +3.365
     - +0.009 / +3.365
   * - ``ev_marker_mismatch`` setup slack at slow (ns)
     - -0.042
     - -0.004
     - +0.009
   * - hold WNS slow / fast (ns)
     - +0.029 / +0.013
     - +0.037 / +0.015
     - +0.037 / +0.015

The 11 buffers are the three branch buffers, the four fanout buffers of e04.3 and four of the six cells that give full register ports a net of their own. The first detailed route of the changed nets moved wires of six base nets far enough to break the antenna rule, against two in e04.3, and the three antenna passes placed 14 diodes, which sign-off does not count as added cells. The worst base path, ``partial2_7[25]`` in the digest compactor, reads +0.091 ns on the revision against +0.166 ns for the base's worst path on t13.

Sign-off on e06.1 (``--only frozen,goals,equiv,slack,electrical``), with goals in error because that selection measures neither the bench figures nor the placed cells::

  PASS  equiv        6 of 6 items passed, 47 s
  PASS  frozen       7 of 7 items passed, 97 s
  FAIL  electrical   17 of 19 items passed, 121 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_delineator/place45533/X 303.1 fF (at most 300)
  OPEN  slack        38 of 39 items passed, 122 s
          fail setup/func/slow_1p08V_125C: -0.003804 ns (at least 0), u_delineator/dl_count[0]$_DFF_P_/Q to u_delineator/ev_marker_mismatch$_DFF_PN0_/D; 1 of 22155 endpoints miss, by 0.003804 ns in all

Sign-off on e06.2 (``--only frozen,goals,equiv,slack,electrical,placement,bench``, the last two for the figures that goals reads)::

  PASS  placement    3 of 3 items passed, 21 s
  PASS  equiv        6 of 6 items passed, 53 s
  PASS  bench        16 of 16 items passed, 84 s
  PASS  frozen       7 of 7 items passed, 91 s
  PASS  electrical   19 of 19 items passed, 98 s
  PASS  slack        39 of 39 items passed, 99 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PARTIAL lemongrass_ddp_eco_b (not signed off): 7 passed; not run: lock, design, coverage, mutants, gatesim, size, rtl, structure, crossings, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, rebuilt, levels, faults, record

Its figures are 298 cells added, 0 removed, 1 resized, 0 moved (0% against 1%), 965 nets rerouted, setup +0.009083 ns and hold +0.014934 ns.

Whole sign-off
--------------

A whole ``signoff run signoff/lemongrass_ddp_eco_b.toml`` on e06.2 took 57 minutes, most of it in DRC, on a machine shared with a flow run. Every check of the design passed, and only the record check failed, since ``runs/signoff.csv`` had no row for the revision::

  PASS  slack        39 of 39 items passed, 289 s
  PASS  gatesim      24 of 24 items passed, 1065 s
  PASS  mutants      2 of 2 items passed, 1212 s
  PASS  routing      6 of 6 items passed, 1212 s
  PASS  ir           2 of 2 items passed, 1280 s
  PASS  lvs          12 of 12 items passed, 1491 s
  PASS  rtl          7 of 7 items passed, 1693 s
  PASS  drc          3 of 3 items passed, 3397 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for lemongrass_ddp_eco_b: run once with --record, and commit it
  SIGNOFF FAIL lemongrass_ddp_eco_b (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - e06.2
   * - setup at slow / typ / fast, func (ns)
     - +0.009 / +2.967 / +3.333
   * - setup at slow, shift (ns)
     - +6.549
   * - hold at fast / typ / slow, func (ns)
     - +0.015 / +0.052 / +0.037
   * - clock-pin slew at typ, port skew of core_clk at slow
     - 121.2 ps, 0.126 ns
   * - IR drop, VSS and VDD
     - 0.142%, 0.116%
   * - routing, antenna
     - 0 violations, 0 opens, 0 shorts, 0 antenna nets
   * - DRC, LVS
     - pass (862 rules), pass
   * - rtl
     - pass, 146 of 35,439 digest compactor points on 20,000 random cycles, as on the base
   * - mutants
     - 27 of 30, 19 of 20 in control logic
   * - power
     - 79.5 mW

A run of the checks that measure the main figures, with ``--record``, then wrote the revision's figures to ``runs/signoff.csv``::

  N/A   record       23 figures were written to runs/signoff.csv, not compared
  SIGNOFF PARTIAL lemongrass_ddp_eco_b (not signed off): 8 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, rebuilt, levels, goals, faults

A second whole run, to see the record check pass with the rest, was stopped by the kernel's out-of-memory killer while rtl, lvs and drc ran, with most of the machine's memory held by other runs. Its first 24 checks had passed, with the same figures. The same selection of checks without ``--record`` then passed the record check::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PARTIAL lemongrass_ddp_eco_b (not signed off): 9 passed; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, rebuilt, levels, goals, faults

So every check has passed on e06.2, but no single whole run has yet printed SIGNOFF PASS for it.

Since then the ECO's goals give one more figure, ``cells_moved_pct`` (revision B's move limit as a share of the base's instances), which the record check missed in a third whole run (29 passed, failed record: ``cells_moved_pct`` not in ``runs/signoff.csv``). ``--only size,placement,frozen,goals,record --record`` wrote it (``cells_moved_pct=0``), and a fourth whole run, on the same files of e06.2, at commit f7b0a05, from 19:13 to 20:18 on a machine shared with two ECO a runs, passed every check::

  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  frozen       7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed, 3896 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       26 of 26 items passed, 0 s
  figures: ... setup_slack_ns=0.009083 hold_slack_ns=0.014934 ... cells_moved_pct=0
  SIGNOFF PASS lemongrass_ddp_eco_b: 30 passed; not applicable: lock, rebuilt, levels, faults

Lock is not applicable only because the run's worktree stands outside the folder that holds the locked files.

The post-route round has since moved to ``eco/postroute.tcl``, which ECO a shares (run e08). ECO b's steps in it are those above, and its run of e09 on ECO a's database took them unchanged.

Open
----

- Setup at slow on ``ev_marker_mismatch`` holds by 0.009 ns only. Its worst paths start at ``dl_count[0]`` and ``dl_count[4]``, whose ports take copies five buffers down the registers' trees, about 2 ns after the registers, since the root copies carry the digest compactor's paths and have less than the 0.3 ns of slack that a tap needs. An earlier copy, or a register output with room, would give most of that back. A new base, r22 among them, can come out below zero, since the margin is about the size of the change that routing alone makes between runs.
- The round sizes only the six slowest stages of a path, and on these paths most of them (xor2_1, xnor2_1, nand3b_1, o21ai_1) have no larger size, so cells further down the path (``u_placed``, ``u_mismatch``) were never tried.
- DRC left density unchecked, as sign-off notes on every run.
- 298 of the 300 cells are used. A base whose post-route repair leaves room on the six full register ports and on the saturation net gives up to nine cells back.
