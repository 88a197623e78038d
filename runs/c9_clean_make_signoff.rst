c9: a clean make signoff of both revisions (base part)
======================================================

Run c9 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone with an empty build folder, under ``env -i`` with an empty HOME, as CI runs. It builds the base and both revisions and signs them off. It is still running as this record is written, and this record gives its base part.

The clone was made at 6c83402 and started at 00:32 UTC. Before its ECO stages it was moved twice:

- At 02:11 it went to 53eeef7, which changes only ``eco/postroute.tcl``.
- At 03:49 it went to 0fa37eb and was restarted with the same command in the same build folder.

The restart was needed because the first run had reported ``No rule to make target 'build/eco/synth_a/1_synth.v'`` at its start. On an empty folder make had no rule for the base's synthesized netlist, so ``-k`` dropped the revisions' synthesis, checks and sign-off. 0fa37eb makes that netlist a target of the synthesis stage. Stamps are kept by content, so the restart kept every base stage.

Base
----

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
   * - synthesis
     - 00:35
   * - clock tree
     - 00:52
   * - detailed route
     - 02:00
   * - post-route rounds
     - 03:37
   * - final stage, views
     - 03:43
   * - project checks, with check-views and check-views-bad
     - 03:46

The base sign-off ran from 04:05 to 05:01, with DRC taking 3,389 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 3389 s
   PASS  goals        4 of 4 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lemongrass_ddp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``--record`` run left runs/signoff.csv unchanged, so every recorded figure of the base equals r22's (setup +0.166 ns at slow, hold +0.016 ns at fast). The base took 3 h 14 min from an empty folder to its checks, on eight threads, on a machine shared with runs e10 and e11.

Not yet run
-----------

ECO b alone was in its route at 05:05 UTC. ECO a, revision B, the revision checks and the revision sign-offs follow. The build folder is kept, so the same command resumes the run.
