e11: revision B on ECO a's e10
==============================

Revision B is ECO b applied on ECO a's final database. This run builds it on run e10 (runs/e10_eco_a_leaves.rst) with the Makefile's steps, in the same worktree, from t13's base (byte for byte r22's). The steps were ``make eco-b ECO_B_BASE=build/eco/a/8_final.odb ECO_B=build/eco/revb`` (what the ``revb`` target's sub-make does), the SDC of each mode, ``make revision-check-revb`` and a whole sign-off with ``--record``. Each OpenROAD step used four threads, on a machine shared with ECO a's sign-off and a clean ``make signoff``. ECO b's scripts are as in e09.

ECO b on ECO a
--------------

.. code-block:: text

   ECO b: cells added 299 (limit 300): logic 287, repair buffers 12, antenna diodes 0
   ECO b: base cells reused 0, cells removed 0, resized 1, moved 0 of 90170 (0.000%, limit 1%)
   ECO b: nets routed again 493

   slow setup  WNS   0.035 ns  TNS    0.000 ns     0 endpoints
   slow hold   WNS   0.037 ns  TNS    0.000 ns     0 endpoints
   fast setup  WNS   3.365 ns  TNS    0.000 ns     0 endpoints
   fast hold   WNS   0.016 ns  TNS    0.000 ns     0 endpoints

ECO b's post-route round sized ``place45533`` to buf_2 for its limits, as on t13 and in e09, and sized two cells on the worst paths, which took setup from -0.003 to +0.035 ns on the extraction. core_clk has 10,596 sinks, with a spread at slow of 0.383 ns (e09: 0.797 ns, base 0.371 ns).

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
   check_views: PASS build/eco/revb

Sign-off
--------

We ran ``signoff run signoff/lemongrass_ddp_revb.toml --record`` from 03:20 to 04:25 UTC, beside ECO a's sign-off:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  frozen       7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage, mutants, ir, lvs, rtl, routing, antenna
   PASS  drc          3 of 3 items passed, 3856 s
   OPEN  goals        5 of 6 items passed
           fail cells_added: 1510 (at most 300) [open: ...]
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lemongrass_ddp_revb (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record

The only open check is goals, with cells_added on its row of signoff/pending. Sign-off's slack:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
   * - func
     - +0.035 / +2.964 / +3.332
     - +0.037 / +0.052 / +0.019
   * - shift
     - +0.715 / +3.670 / +5.348
     - +0.036 / +0.052 / +0.019

The other results:

- IR drop: 0.142% (1.71 mV) on VSS and 0.116% (1.39 mV) on VDD, at 80.1 mW.
- Coverage: 99.77% of lines and 99.13% of branches.
- Mutants: 27 of 30, and 19 of 20 in control.

Figures
-------

These are sign-off's counts. The base is t13, with 90,605 instances, so 1% is 906 moved cells.

.. list-table::
   :header-rows: 1

   * - figure
     - revision B, e09 (on e08.3r)
     - ECO a alone, e10s
     - revision B, e11 (on e10)
     - limit
   * - cells added
     - 1,493
     - 1,211
     - 1,510
     - 300
   * - cells removed, resized
     - 1,656, 57
     - 1,656, 56
     - 1,656, 57
     -
   * - cells moved
     - 30 (0.033%)
     - 33 (0.036%)
     - 33 (0.036%)
     - 906 (1%)
   * - nets rerouted
     - 6,270
     - 5,446
     - 6,256
     -
   * - setup at slow (ns)
     - -0.135
     - +0.044
     - +0.035
     - 0
   * - hold at fast / slow (ns)
     - -0.157 / -0.262
     - +0.016 / +0.032
     - +0.019 / +0.037
     - 0
   * - verdict
     - SIGNOFF OPEN (slack, goals)
     - SIGNOFF OPEN (goals)
     - SIGNOFF OPEN (goals)
     - SIGNOFF PASS

Not run
-------

- A ``--release`` run of revision B was not made. It would fail on goals, because a release admits no open item.
- The runs stood outside the folder of the locked files, so lock reads N/A. The lock passed in the release runs of e09 and of the base, and the locked files are unchanged since then.
