e07: revision B through the Makefile on t13's database
======================================================

The Makefile's revision targets ran for the first time, in a worktree of 4ea5997 whose build folder held trial t13's flow (``8_final.odb`` byte for byte that of the closing run r22). ``make revisions`` built ECO a and ECO b alone and then revision B, ECO b on ECO a's final database. Sign-off ran on ECO a alone and on revision B.

The runs found two faults in the Makefile, both fixed since (27c3518, dd3c42f):

- ``revb`` ran ECO b in a sub-make with ``ECO_BASE`` set to ECO a's database, which also made ECO a's own rules depend on their output. ECO b now takes its base from ``ECO_B_BASE``.
- Revision B's database came only from the sub-make, so the rule for its constraints found no way to make it. It now has a rule that waits for ``revb``.
- Revision B's frozen exceptions lacked the flops that ECO a frees (``s8_end_offset``, ``s10_end_ok``) and named two patterns that match nothing, so frozen failed on both. The exceptions now match ECO a's own configuration.

The base flow's ``-o`` options do not reach a sub-make, so the trial ran revision B's steps by hand after ECO a. In a clean ``make signoff`` the base's stamps are current and no option is needed.

This ECO b is the script of e04.3, before the branch buffers and the post-route round of e06, since the run started before those landed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off's count)
     - ECO a alone
     - ECO b alone (e06.2)
     - revision B
     - limit
   * - cells added
     - 639
     - 298
     - 934
     - 300
   * - cells removed, resized
     - 1,327, 117
     - 0, 1
     - 1,327, 117
     -
   * - cells moved
     - 56 (0.062%)
     - 0
     - 56 (0.062%)
     - 1% of 90,605
   * - nets rerouted
     - 6,746
     - 965
     - 7,529
     -
   * - setup at slow, hold at fast (ns)
     - -10.227, -0.238
     - +0.009, +0.015
     - -10.248, -0.235
     - 0, 0

The script counted 657 cells for ECO a (333 logic, 306 repair buffers, 18 antenna diodes) and 295 for ECO b on top of it (287 logic, 8 buffers). Timing is from ``eco/timing.tcl`` on each revision's extraction.

The project's checks on revision B
----------------------------------

.. code-block:: text

   PASS scan chains: 17 chains stitched, 17 planned          (final floorplan check, 22 passed, 0 failed)
   PASS scan_shift: 17 chains shifted 957 cycles, every bit out at its chain's length
   PASS reset_x: every control output known from two cycles into reset to 800 cycles, rx_ready high after initialization
   PASS keep-out: shapes by layer none
   PASS frozen: 9 macros and 48496 grid shapes as in the base

Sign-off
--------

``signoff run signoff/lemongrass_ddp_revb.toml --only frozen,goals,placement,bench,equiv``, with the corrected exceptions:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  bench        16 of 16 items passed, 115 s
   PASS  frozen       7 of 7 items passed, 121 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail cells_added: 934 (at most 300)

A whole run on revision B before that fix passed design, size, placement, structure, antenna, grid, bench, crossings, equiv, parasitics, macros, coverage, corners, exceptions, clocks, constrained, sdc, gatesim (24 of 24), power and routing. It failed slack (-10.248 ns at slow func from ``s8_newest`` to ``s9_count``, hold -0.234 ns at slow from ``s9_count`` to ``end_write_expected``), electrical (``u_task_lo`` data pin 13 at 0.613 ns of 0.595 and ``place49700`` at 316 fF of 300, both in the placer) and frozen. The machine ran out of memory in its DRC, which other runs shared, so it ended without a verdict line. DRC, LVS, IR and rtl did not run on revision B.

ECO a alone, ``--only frozen,goals,placement,bench``: frozen 7 of 7, placement and bench pass, and ``cells_added`` 639 is over the limit, which signoff/pending lists.

Open
----

- Revision B misses the cell budget, setup and hold because ECO a does (runs/t04_eco_a_third.rst), and it has not been rebuilt with ECO b's post-route round.
- No whole sign-off of revision B has finished, and no clean ``make signoff`` has built the revisions.
