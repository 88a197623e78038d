c9: a clean make signoff of the base and both revisions
========================================================

Run c9 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone with an empty build folder, under ``env -i`` with an empty HOME, as CI runs. It builds the base, ECO a, ECO b and revision B, runs the project's checks on each, and signs them off. Each OpenROAD step of the base used eight threads and each ECO step four.

It did not run in one go. It was stopped and restarted across four commits, always in the same clone and the same build folder:

- It was started at 6c83402 at 00:32 UTC on 27 December.
- At 02:11 it went to 53eeef7, which changes only ``eco/postroute.tcl``.
- At 03:49 it went to 0fa37eb and was restarted with the same command. The first run had reported ``No rule to make target 'build/eco/synth_a/1_synth.v'`` at its start: on an empty folder make had no rule for the base's synthesized netlist, so ``-k`` dropped the revisions' synthesis, checks and sign-off. 0fa37eb makes that netlist a target of the synthesis stage.
- It stopped during ECO a's placement, after 05:05. The same command was started again at 05:20 on 27 December, still at 0fa37eb.
- At 08:31 it was stopped during revision B's sign-off and restarted at 229bda0. Two faults of 0fa37eb's files showed there (below), and 229bda0 mends the second; the first was already mended on main.

The base stages are stamped by content, so every restart kept them. The ECO stages are stamped by date, so the ECO stages that a stop interrupted were redone from their start. The last invocation, at 229bda0, rebuilt no stage: it ran the checks and the sign-offs on the files that the earlier invocations had built, and took 64 min 26 s. The scripts that built those files are the same at 0fa37eb and 229bda0, which differ only in the Makefile's sign-off selection for the ECOs alone, run records, the README and signoff/pending.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
   * - base synthesis
     - 00:35
   * - base clock tree
     - 00:52
   * - base detailed route
     - 02:00
   * - base post-route rounds
     - 03:37
   * - base final stage, views
     - 03:43
   * - base checks, with check-views and check-views-bad
     - 03:46
   * - synthesis of ECO a, ECO b and revision B (eco-synth)
     - 04:41
   * - ECO a alone and ECO b alone (restarted at 05:20, side by side): ECO b's views
     - 07:07
   * - ECO a alone: final database and views
     - 07:12
   * - revision B (ECO b on ECO a's final database): views
     - 08:07
   * - project checks on ECO a, ECO b and revision B
     - 08:17
   * - base sign-off (at 229bda0)
     - 09:27
   * - revision B's sign-off (at 229bda0)
     - 09:35

``make signoff`` runs ``make -k -j2 signoff-base signoff-revisions``. With two job slots, the base's sign-off waited while ECO a and ECO b ran, and ECO a's post-route round then waited for ECO b's.

From 0fa37eb's files
--------------------

At 0fa37eb the base signed off from 04:05 to 05:01 (``SIGNOFF PASS lemongrass_ddp: 29 passed``, DRC 3,389 s) and again from 06:04 to 07:00 (DRC 3,406 s). Both ``--record`` runs left runs/signoff.csv unchanged.

The revisions' sign-off at 0fa37eb showed two faults of that commit's files:

- ECO a alone and ECO b alone, run ``--only frozen,goals``, each ended ``SIGNOFF FAIL``: goals was in error, because it reads the bench's workload figures and the placement check's die area and placed cells, which that selection does not measure. Run e06 had found this by hand in its own selections, but the Makefile had kept the short list. 229bda0 adds bench and placement to it.
- Revision B's slack failed with ``nothing fails under the pending row lemongrass_ddp_revb:slack: remove the row``. 0fa37eb's signoff/pending still held the slack rows that 8dd7a29 removed once e10 and e11 met timing.

The run was stopped there, 14 minutes into revision B's sign-off, and restarted at 229bda0.

Verdicts at 229bda0
-------------------

Base, ``signoff run signoff/lemongrass_ddp.toml --record``, from 08:33 to 09:27:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 3188 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lemongrass_ddp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff.csv kept every base row, so the base's figures equal r22's (setup +0.166 ns at slow, hold +0.016 ns at fast).

ECO a alone and ECO b alone, ``--only frozen,goals,bench,placement``, at 08:40 (bench and placement passed on both):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 108 s
           note: clock_tree: frozen.except allows 109 changes
   OPEN  goals        5 of 6 items passed, 0 s
           fail cells_added: 1209 (at most 300) [open: four forms miss 300: ...]
   SIGNOFF PARTIAL lemongrass_ddp_eco_a (not signed off): 3 passed; open: goals; not run: lock, design, ...

   PASS  frozen       7 of 7 items passed, 83 s
           note: clock_tree: frozen.except allows 39 changes
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PARTIAL lemongrass_ddp_eco_b (not signed off): 4 passed; not run: lock, design, ...

Revision B, ``signoff run signoff/lemongrass_ddp_revb.toml --record``, from 08:41 to 09:35:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 3234 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail cells_added: 1508 (at most 300) [open: revision B carries ECO a, ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lemongrass_ddp_revb (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Lock passed on both, since the clone stands in /work beside the locked files. Revision B's ``--record`` changed six of its rows in runs/signoff.csv, which this commit carries: setup 0.035 to 0.0217 ns, hold 0.0192 to 0.0193 ns, moved 0.0364% to 0.0342%, power 80.14 mW, cell area and wire length.

Cells, moves and slack
----------------------

Sign-off's counts (frozen check) and slack. The ECOs' slack is the project's own figure from ``eco/timing.tcl`` on each final database, since sign-off's slack was not run on them alone; revision B's is sign-off's. The move limit is 1% of the base's 90,605 instances, 906 cells; sign-off divides by the revision's own placed cells.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO a alone
     - ECO b alone
     - revision B
     - limit
   * - cells added
     - 1,209
     - 298
     - 1,508
     - 300
   * - cells removed
     - 1,656
     - 0
     - 1,656
     -
   * - cells resized
     - 55
     - 1
     - 56
     -
   * - cells moved
     - 31 (0.034%)
     - 0
     - 31 (0.034%)
     - 1%
   * - nets rerouted
     - 5,447
     - 965
     - 6,274
     -
   * - setup at slow (ns)
     - +0.033
     - +0.009
     - +0.022
     - 0
   * - hold at fast / slow (ns)
     - +0.016 / +0.032
     - +0.015 / +0.037
     - +0.019 / +0.036
     - 0

The scripts' own counts, with antenna diodes: ECO a 1,215 added (934 logic, 275 repair buffers, 6 diodes; 1,656 removed, 55 resized, 5,113 nets), ECO b alone 312 (287 logic, 11 buffers, 14 diodes), ECO b on ECO a 299 (287 logic, 12 buffers). ECO a's post-route round put one wire buffer in (e10: three).

Revision B's other figures from this sign-off: IR drop 0.142% (1.71 mV) at 80.1 mW; coverage 99.77% of lines and 99.13% of branches; 90% of mutants caught, 95% in control logic; core_clk mean insertion 3.032 ns at slow and 1.330 ns at fast; 0 stall cycles and 14 cycles of latency on the workload.

The project's checks on each revision, at 08:17, all passed: final floorplan check (22 of 22), four-state reset, scan shift through 17 chains (1,014 cycles for ECO a and revision B, 939 for ECO b), keep-out and TopMetal2, SRAM places and grid shapes against the base, and the views check on revision B.

What it shows, and what not
---------------------------

- Every result of the base and both revisions comes from committed files, by ``make signoff`` from an empty build folder, and the figures of ECO a and revision B agree with trial runs e10 and e11 to within 0.013 ns of setup slack and 2 cells added.
- It was not one uninterrupted invocation. The whole build takes about 7 h 30 min on this machine with two job slots (3 h 14 min to the base's checks, about 4 h 15 min for the revisions and the sign-offs beside them), so it was run in parts.
- Revision B is not signed off: goals stays open on cells_added, as signoff/pending states.

Release runs
------------

``signoff run NAME.toml --release`` on c9's files, in c9's clone at 229bda0 with runs/signoff.csv as c9's ``--record`` left it, both from 09:49 UTC:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1418 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lemongrass_ddp: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 1468 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail cells_added: 1508 (at most 300) [open: ...]
   SIGNOFF FAIL lemongrass_ddp_revb (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

A release admits no open item, so revision B's open cell budget fails it there. These runs back release 1.1 in the README.
