e09: revision B on ECO a's routed third form
============================================

Revision B is ECO b applied on ECO a's final database. This run takes ECO a as run e08.3r built it (runs/e08_eco_a_third_routed.rst) in ``build/eco/a`` of the trial worktree, on t13's base (byte for byte r22's), and runs the Makefile's steps for revision B: ``make eco-b ECO_B_BASE=build/eco/a/8_final.odb ECO_B=build/eco/revb``, as the ``revb`` target's sub-make does, then the SDC of each mode, the project's revision checks (``make revision-check-revb``, a new target that runs the checks of ``revision-checks`` on one folder that is already built) and a whole sign-off with ``--record``. ECO a's final stage, GDS, Liberty views and SDC were built beside it (``make eco-a``). Four threads for each OpenROAD step, on a machine shared with sign-off runs.

ECO b on ECO a
--------------

.. code-block:: text

   ECO b: cells added 302 (limit 300): logic 287, repair buffers 12, antenna diodes 3
   ECO b: base cells reused 0, cells removed 0, resized 0, moved 0 of 90147 (0.000%, limit 1%)
   ECO b: nets routed again 486

ECO b's post-route round sized two drivers near their limits (``place45533`` to buf_2, as on t13, and ``init_done`` to sdfrbpq_2) and two cells on the worst paths; the worst setup path stays ECO a's (-0.135 ns at slow on its estimate).

The project's checks on revision B
----------------------------------

``make revision-check-revb``:

.. code-block:: text

   22 passed, 0 failed                                        (final floorplan check)
   PASS reset_x: every control output known from two cycles into reset to 800 cycles, rx_ready high after initialization
   PASS chains: all 10722 scan flops on 17 chains
   PASS scan_shift: 17 chains shifted 1014 cycles, every bit out at its chain's length
   PASS keep-out: shapes by layer none
   PASS frozen: 9 macros and 48496 grid shapes as in the base

Sign-off
--------

``signoff run signoff/lemongrass_ddp_revb.toml --record``, from 22:47 to 23:42 UTC, beside the release run below:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  slack        32 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.13546 ns, u_placer/s8_inst_hit$_DFF_P_/Q to u_placer/ev_placed$_DFF_PN0_/D; 2 of 22369 endpoints miss
           fail hold/func/slow_1p08V_125C: -0.26161 ns, u_placer/s9_count[7]$_DFF_P_/Q to u_placer/s9_count[15]$_DFF_P_/SCD; 21 of 22315 endpoints miss
           fail hold/func/typ_1p20V_25C: -0.1893 ns, u_placer/s9_count[2]$_DFF_P_/Q_N to u_placer/g_endq[4].value_q[2]$_DFF_P_/D
           fail hold/func/fast_1p32V_m40C: -0.1568 ns, same path; 51 of 22315 endpoints miss
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage, mutants, clocks, ir, lvs, rtl, routing, antenna
   PASS  drc          3 of 3 items passed, 3303 s
   OPEN  goals        5 of 6 items passed
           fail cells_added: 1493 (at most 300)
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lemongrass_ddp_revb (not signed off): 27 passed; open: slack, goals; not applicable: lock, rebuilt, levels, faults, record

Every check that fails stands on a row of signoff/pending, whose cause is ECO a (runs/e08_eco_a_third_routed.rst). Lock is not applicable only because the trial worktree stands outside the folder that holds the locked files.

The release run, ``signoff run signoff/lemongrass_ddp_revb.toml --release``, ran on the same files in a worktree of b398b49 beside the locked files, from 23:17 to 23:39 UTC. Lock passed, and it ended ``SIGNOFF FAIL lemongrass_ddp_revb (not signed off): 28 passed; failed: slack, goals, record; not applicable: rebuilt, levels, faults``: a release admits no open item, and its worktree's runs/signoff.csv did not yet hold the rows that the run above wrote.

Figures
-------

By sign-off's count (base t13: 90,605 instances, so 1% is 906 moved cells):

.. list-table::
   :header-rows: 1

   * - figure
     - ECO a alone (e08.3r)
     - ECO b alone (e06.2)
     - revision B (e09)
     - limit
   * - cells added
     - 1,194
     - 298
     - 1,493
     - 300
   * - cells removed, resized
     - 1,656, 55
     - 0, 1
     - 1,656, 57
     -
   * - cells moved
     - 30 (0.033%)
     - 0
     - 30 (0.033%)
     - 1% of 90,605
   * - nets rerouted
     - 5,410
     - 965
     - 6,270
     -
   * - setup at slow, hold (ns)
     - -0.136, -0.248 at slow
     - +0.009, +0.015 at fast
     - -0.135, -0.262 at slow (-0.157 at fast)
     - 0, 0
   * - sign-off verdict
     - FAIL: 26 passed; failed electrical (stale pending row), record; open slack, goals
     - PASS: 30 passed
     - OPEN: 27 passed; open slack, goals
     -

Other figures of revision B: 16 of 16 bench items with 0 stall cycles and 14 cycles of latency in the workload run, coverage 99.77% of lines and 99.13% of branches, mutants 27 of 30 (19 of 20 in control logic), IR drop 0.142% on VSS at 80.1 mW, no slew, capacitance or fanout miss (worst clock fanout 6), 62,598 cells from the patched RTL's synthesis. core_clk's mean insertion is 3.032 ns at slow and 1.330 ns at fast (base 3.015 and 1.322), with a spread of 0.797 ns at slow (base 0.371) from ECO a's new flops. ``doc/img/revb_routed.png`` is drawn from revision B's GDS by ``make picture-revb``.

Open
----

- Revision B carries ECO a's misses: the cell budget, and setup and hold from ECO a's new flops.
- No clean ``make signoff`` has built both revisions in one run. Here ECO a's route came from a run of e08 with a switch that the script's final text makes fixed, and ECO a's and revision B's stages ran by hand in a trial worktree, with the tap search copied from t04.
