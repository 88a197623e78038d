c12: a clean make signoff on the recovered base
===============================================

Run c12 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of main with an empty build folder, under ``env -i`` with an empty HOME, as CI runs. It builds the base, ECO a, ECO b and revision B from committed files, runs the project's checks on each and signs them off. Every OpenROAD step used eight threads. The locked files were copied in beside the clone and equal its own (``git status`` clean, lock passed).

This record covers the whole run. It built the base once and signed it off in every invocation, and built revision B on it in its fifth and sixth invocations. In its last invocation, at d7e141a, the base signed off again (``SIGNOFF PASS lemongrass_ddp: 29 passed``) and revision B gave ``SIGNOFF OPEN lemongrass_ddp_revb (not signed off): 29 passed; open: goals``, with cells_added (1,526 of 300) its only open item, listed in signoff/pending. The command ended with rc 0.

Invocations
-----------

The same command ran six times, in the same clone and the same build folder. The base's stages are stamped by content, and none was rebuilt after the first invocation. The ECO stages are stamped by date, so an ECO stage whose script changed was rebuilt. Each invocation signed off the base again (``signoff-base``), with the same verdict each time it finished.

1. **21:46 UTC, 27 December, at 5c8161a.** It built the base, the three revision syntheses (eco-synth), ECO b and ECO a as far as ECO a's post-route round, and signed off the base. Before its ECO stages began, the clone moved to b741708 and then 8212af7, the fixes of run e12 (runs/e12_ecos_on_r24.rst). ECO a's post-route round stopped in detailed routing with ``[ERROR DRT-0218] Guide is not connected to design for net net6632`` at 02:17, and the invocation ended with rc 2.
2. **02:18, at 1b25fe5.** That commit left base registers out of the post-route sizing. ECO a's round stopped again with the same error on the same net, with the same four cells sized, so the registers were not the cause. The invocation was stopped at 02:45, during a second base sign-off whose result the first invocation already had.
3. **02:46, at 473f46b.** ECO a's sizing again takes only new cells and the base drivers of changed nets, as in release 1.1. Only ECO b, which may add no cell, sizes other base cells. A net that the detailed router names in DRT-0218 loses its wires and is routed again, up to twice. ECO a's round sized three cells this time, and still stopped, three times, on the same net. The last message was ``Error: postroute.tcl, 443 DRT-0218``. ECO b's post-route round, final stage and views were rebuilt at this commit, and the base's sign-off ran a third time.

   A trial copy of ECO a's round also took each of the net's pins off and put it back before routing again. That did not help either (a trial outside the clone, not committed). ECO a's route stage had routed net6632 in guides of its own: the base's guides and a branch to the new load (``restore_guides`` in ``eco/a.tcl``). A second trial copy of the round, with the change that 8adb2cf commits, gave the net those guides back after the error, and the detailed router went on past the guide check.

4. **03:25, at 8adb2cf.** That change is in. The invocation rebuilt ECO b's post-route round (03:35) and was stopped at about 03:50, in ECO a's post-route round.
5. **03:55 UTC, 28 December, at 1527617** (8adb2cf and the run record). ECO a's round met DRT-0218 on net6632 again, gave the net its guides back (``routing: net6632 has a guide that misses its pins (DRT-0218) and takes back its guides from the ECO's route stage``) and finished at 04:20. The base's sign-off passed (04:40). ECO a's final stage and views, revision B, the revisions' checks and ``make signoff-revisions`` followed. Revision B's sign-off **failed on setup** (below), and the invocation ended at 05:44 with rc 2.
6. **05:44, at d7e141a**, which adds the second post-route round of each ECO (below). ECO a's and ECO b's post-route rounds, everything after them and the base's sign-off ran again. It ended at 07:41 with rc 0, after 1 h 57 min, most of it in ECO a's two post-route rounds (to 06:21) and revision B's sign-off (DRC 2,596 s). The base's sign-off, beside them, passed again.

net6632 is a base tie net, from ``sg13g2_tiehi`` ``u_placer/entry_lo[10]$_DFF_P__6633`` to the ``RESET_B`` of ``u_placer/entry_lo[10]`` and to the ``A1`` of ``u_placer/_16330_`` (sg13g2_o21ai_1). The cause of the bad guide was not found.

The base
--------

.. list-table::
   :header-rows: 1

   * - step (first invocation)
     - ended (UTC)
   * - synthesis, floorplan, scan, power grid, placement, stitching
     - 21:59
   * - clock tree, global route
     - 22:09
   * - detailed route
     - 22:45
   * - post-route rounds
     - 23:51
   * - final stage, GDS, views
     - 23:55
   * - base sign-off (``--record``)
     - 01:19

The base took 2 h 9 min to its views. Its ``8_final.odb`` and ``8_final.v`` are byte for byte those of run r24 (MD5 4e774d7d... and d8031cf5...). Its ``1_synth.v`` and ``5_stitch.odb`` equal r24's, which were c9's. The base checks (``make checks``) passed, and its sign-off gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 129 s
   PASS  clocks       16 of 16 items passed, 274 s
   PASS  power        4 of 4 items passed, 419 s
   PASS  lvs          12 of 12 items passed, 679 s
   PASS  drc          3 of 3 items passed, 2432 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lemongrass_ddp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff.csv came out unchanged: every figure equals r24's. Setup is +0.155 ns at slow, hold +0.016 ns at fast, power 55.43 mW, and the clock network 18.06 mW.

Release runs on the base
------------------------

Both ran in c12's clone on c12's files, each with an output folder of its own and three jobs.

- At 8212af7, from 01:19 to 01:51 on 28 December: ``signoff run signoff/lemongrass_ddp.toml --release -j 3 --out build/signoff/release_base``.
- At d7e141a, the commit of the sixth invocation, from 06:46 to 07:20: the same with ``--out build/signoff/release_base13``. Its DRC took 1,287 s.

Both gave the same verdict, with lock and record passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 945 s
   PASS  drc          3 of 3 items passed, 1287 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lemongrass_ddp: 30 passed; not applicable: frozen, rebuilt, levels, faults

(lines of the second run)

Revision B in the fifth invocation: setup failed
------------------------------------------------

The fifth invocation built revision B on the new base for the first time. Its sign-off, ``signoff run signoff/lemongrass_ddp_revb.toml --record``, gave:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 102 s
           fail setup/func/slow_1p08V_125C: -0.43276 ns (at least 0), u_placer/s8_pending_count[21]$_DFF_P_/Q to u_placer/ev_placed$_DFF_PN0_/D; 1 of 22369 endpoints miss, by 0.4328 ns in all
   PASS  drc          3 of 3 items passed, 2493 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail cells_added: 1523 (at most 300) [open: ...]
   SIGNOFF FAIL lemongrass_ddp_revb (not signed off): 28 passed; failed: slack; open: goals; not applicable: rebuilt, levels, faults, record

Every other check passed, electrical too. The failing path is ECO a's: ``eco/timing.tcl`` on ECO a's final database read ``slow setup WNS -0.405 ns`` on the same path, where ECO a's post-route round had closed at +0.142 ns before routing its changes. That round times the nets that it changes on the placement estimate until they are routed. On the path, the base register ``u_placer/s8_pending_count[21]`` drives ECO a's net ``eco_a_s8_pending_count_21`` (three pins inside 220 um, 0.24 pF at slow after ECO a's route stage) in 1.43 ns, and ``u_placer/eco_a_1233``, placed at x = 1679 um beside the edge of the SRAM ``u_task_hi`` (x = 1695 um), drives 0.11 pF to loads 250 um west of it in 1.23 ns. ECO b's own round on revision B sized two cells and could not recover it.

The second post-route round
---------------------------

d7e141a runs each ECO's post-route round a second time (``ECO_POSTROUTE_ROUND=2``), on a fresh extraction of the first round's routed result, with the same rules. Where that extraction meets setup and hold at both corners with no slew or capacitance miss, the second round changes nothing. A trial of it on the fifth invocation's ECO a, outside the clone, read -0.405 ns on the extraction, added two setup buffers and one hold buffer and sized one cell, routed 15 nets again, and an extraction of its routed result read +0.150 ns setup at slow, +0.003 ns hold at fast and +0.021 ns hold at slow. A second trial on that result showed the early exit: ``round 2: nothing to repair, 7_postroute.odb stays as it is``, with the database unchanged (MD5).

In the sixth invocation:

- **ECO a**: the same as the trial. Its first round again met DRT-0218 on net6632 and took back its guides. The second round's lines:

  .. code-block:: text

     round 2: on the extraction of 7_postroute, setup -0.405 ns at slow, hold 0.003 ns at fast and 0.021 ns at slow, 0 slew or capacitance misses
     setup buffering: 3 cells added, worst slack 0.150 ns, hold 0.003 ns
     routing: 15 nets on 0 drivers sized for their limits and 0 cells sized for setup routed again
     ECO a: cells added 1233 (limit 300): logic 944, repair buffers 283, antenna diodes 6

  ``eco/timing.tcl`` on its final database: setup +0.150 ns at slow, hold +0.003 ns at fast and +0.021 ns at slow.
- **ECO b alone**: its second round found nothing to repair (setup +0.146 ns at slow).
- **ECO b on ECO a (revision B)**: the first round read +0.019 ns, sized three cells and closed at +0.155 ns; the second round read +0.155 ns on the extraction and changed nothing. ``eco/timing.tcl``: setup +0.155 ns at slow, hold +0.003 ns at fast and +0.020 ns at slow.

Sign-offs of the sixth invocation
---------------------------------

``make signoff-revisions`` ran the frozen comparison and budget of each ECO alone (``--only frozen,goals,bench,placement``) and revision B's sign-off in full with ``--record``:

.. code-block:: text

   OPEN  goals        5 of 6 items passed, 0 s
           fail cells_added: 1227 (at most 300) [open: four forms miss 300: ...]
   SIGNOFF PARTIAL lemongrass_ddp_eco_a (not signed off): 3 passed; open: goals; not run: ...
   SIGNOFF PARTIAL lemongrass_ddp_eco_b (not signed off): 4 passed; not run: ...
   PASS  slack        39 of 39 items passed, 160 s
   PASS  drc          3 of 3 items passed, 2596 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail cells_added: 1526 (at most 300) [open: revision B carries ECO a, ...]
   SIGNOFF OPEN lemongrass_ddp_revb (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Every check of revision B passed but the cell budget: lock, design, bench (16 of 16), coverage (99.77% of lines, 99.13% of branches), mutants (27 of 30, 19 of 20 in control), gatesim (24 of 24), equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, IR, DRC, LVS, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions. Its ``--record`` renewed revision B's rows of runs/signoff.csv.

By sign-off's count:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO a
     - ECO b
     - revision B
     - revision B, c9 (release 1.1)
   * - cells added (limit 300)
     - 1,227
     - 299
     - 1,526
     - 1,508
   * - cells removed / resized
     - 1,652 / 80
     - 0 / 5
     - 1,652 / 82
     - 1,656 / 57
   * - cells moved (limit 1%)
     - 41 (0.046%)
     - 4 (0.0045%)
     - 43 (0.048%)
     - 31 (0.034%)
   * - nets rerouted
     - 5,434
     - 807
     - 6,214
     - 6,256
   * - setup at slow (func)
     - +0.150 ns (eco/timing.tcl)
     - +0.146 ns (eco/timing.tcl)
     - +0.155 ns
     - +0.022 ns
   * - hold at fast (func)
     - +0.003 ns (eco/timing.tcl)
     - +0.008 ns (eco/timing.tcl)
     - +0.014 ns
     - +0.019 ns

Revision B's other figures from its sign-off: setup in func +2.622 ns at typ and +3.116 ns at fast; hold in func +0.035 ns at typ and +0.020 ns at slow; the worst max-delay check in shift is recovery at slow, +0.078 ns, from ``core_rst_n`` (the base's is +0.262 ns); clock-pin slew 135.1 ps at typ (limit 150), core_clk port skew 0.159 ns at slow (limit 0.5); power 55.93 mW on the workload, of which the clock network 18.31 mW; IR drop 0.101%; sign-off's cell area 1,519,261 um2. The ECO counts of moved cells are base cells that a post-route round resized and legalization shifted.

``scripts/clock_figures.tcl`` on revision B's final database and SPEF (one corner a session, run by hand with ``FLOW_BUILD`` set to its folder): core_clk mean insertion 3.225 / 2.001 / 1.315 ns at slow / typ / fast, with a spread of 0.394 / 0.261 / 0.189 ns (base: 3.212 / 1.994 / 1.311 ns and 0.387 / 0.254 / 0.187 ns). ``make picture-revb`` drew doc/img/revb_routed.png from its GDS.


Own counts and sign-off's
-------------------------

The ECO scripts' own reports count antenna diodes, which sign-off does not, and add each round's rerouted nets to the count that the file ``reports/eco_changes.txt`` holds. When the post-route stage runs again without its route stage, as in the fifth and sixth invocations, that file already holds the earlier post-route count, so the own count of nets routed again counts them twice: ECO a's own report gives 5,576 in the sixth invocation against 5,235 in the trial, and sign-off counts 5,434. The figures in the README and in this record's tables are sign-off's.
