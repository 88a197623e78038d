c12: a clean make signoff on the recovered base
===============================================

Run c12 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of main with an empty build folder, under ``env -i`` with an empty HOME, as CI runs. It builds the base, ECO a, ECO b and revision B from committed files, runs the project's checks on each and signs them off. Every OpenROAD step used eight threads. The locked files were copied in beside the clone and equal its own (``git status`` clean, lock passed).

This record covers the run as far as it had come when its files landed. **Revision B had not been built yet**, so release 1.2 is not declared here.

Invocations
-----------

The same command ran three times, in the same clone and the same build folder. The base's stages are stamped by content, and none was rebuilt after the first invocation. The ECO stages are stamped by date, so an ECO stage whose script changed was rebuilt.

1. **21:46 UTC, 27 December, at 5c8161a.** It built the base, the three revision syntheses (eco-synth), ECO b and ECO a as far as ECO a's post-route round, and signed off the base. Before its ECO stages began, the clone moved to b741708 and then 8212af7, the fixes of run e12 (runs/e12_ecos_on_r24.rst). ECO a's post-route round stopped in detailed routing with ``[ERROR DRT-0218] Guide is not connected to design for net net6632`` at 02:17, and the invocation ended with rc 2.
2. **02:18, at 1b25fe5.** That commit left base registers out of the post-route sizing. ECO a's round stopped again with the same error on the same net, with the same four cells sized, so the registers were not the cause. The invocation was stopped at 02:45, during a second base sign-off whose result the first invocation already had.
3. **02:46, at 473f46b.** ECO a's sizing again takes only new cells and the base drivers of changed nets, as in release 1.1. Only ECO b, which may add no cell, sizes other base cells. A net that the detailed router names in DRT-0218 loses its wires and is routed again, up to twice. ECO a's round sized three cells this time, and still stopped, three times, on the same net. The last message was ``Error: postroute.tcl, 443 DRT-0218``. ECO b's post-route round, final stage and views were rebuilt at this commit, and the base's sign-off ran a third time.

A trial copy of ECO a's round also took each of the net's pins off and put it back before routing again. That did not help either (a trial outside the clone, not committed). ECO a's route stage had routed net6632 in guides of its own: the base's guides and a branch to the new load (``restore_guides`` in ``eco/a.tcl``). A second trial copy of the round, with the change that 8adb2cf commits, gave the net those guides back after the error, and the detailed router went on past the guide check.

4. **03:25, at 8adb2cf.** That change is in. The invocation rebuilds both ECOs' post-route rounds, since their script changed, and runs the base's sign-off a fourth time. It was still running when this record landed.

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

Release run on the base
-----------------------

``signoff run signoff/lemongrass_ddp.toml --release -j 3 --out build/signoff/release_base`` ran in c12's clone at 8212af7 on c12's files, from 01:19 to 01:51:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 948 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lemongrass_ddp: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO stages of the first invocation
----------------------------------

From each script's own report, which counts antenna diodes too (sign-off's count does not):

- **ECO b** (post-route round of 8212af7 in the first invocation, of 473f46b in the third, with the same result): ``cells added 302 (limit 300): logic 287, repair buffers 12, antenna diodes 3``; ``resized 5, moved 0``. Setup at slow is +0.146 ns and hold at fast +0.008 ns (``eco/timing.tcl``). This is the same as e12's retest.
- **ECO a** before its post-route round: ``cells added 1180 (limit 300): logic 924, repair buffers 254, antenna diodes 2``, against 2,080 in e12's trial, which had repaired hold on the placement estimate. Its round added 19 hold buffers, with hold at +0.003 ns at fast, then 46 setup buffers, and sized 4 cells. Setup on the extraction read +0.150 ns. It then stopped in detailed routing (above).

Sign-off of ECO b alone
-----------------------

``make signoff-revisions`` runs only after revision B is built, so the selection that it runs for an ECO alone was run by hand on the third invocation's ECO b, with an output folder of its own: ``signoff run signoff/lemongrass_ddp_eco_b.toml --only frozen,goals,bench,placement -j 2 --out build/signoff/c12_eco_b``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 102 s
           note: clock_tree: frozen.except allows 39 changes
   PASS  placement    3 of 3 items passed, 113 s
   PASS  bench        16 of 16 items passed, 120 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PARTIAL lemongrass_ddp_eco_b (not signed off): 4 passed; ...

By sign-off's count ECO b adds 299 cells of its 300 and removes none. It resizes 5, moves 4 (0.0045%, limit 1%) and reroutes 807 nets. On release 1.1's base the same counts were 298 added, 1 resized, 0 moved and 965 rerouted (c9). The four moved cells are base cells that the post-route sizing resized and legalization shifted (runs/e12_ecos_on_r24.rst, finding 3).

Still to run
------------

- ECO a's post-route round, past DRT-0218 on net6632. Then ECO a's final stage and views, revision B, the project's checks on the three revisions, and ``make signoff-revisions``.
- ``signoff run signoff/lemongrass_ddp_revb.toml`` in full, whose verdict release 1.2 needs.
