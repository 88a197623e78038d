e08: ECO a's third form routed on t13's database, for timing
===========================================================

ECO a has missed the 300-cell budget in three forms (runs/t04_eco_a_third.rst): 2,191 cells in e03.1, 650 in e05.2 (the lean form, routed) and 625 to 1,161 in the third form by the placement estimate. The lean form, which eco/ kept as the best routed figure, also missed setup by 10.2 ns, so revision B as built (e07) could not run at 117.5 MHz. Since no form meets the budget, these runs take the third form and set its script for timing: the reuse radius that t04 found nearest to timing (20 um), then the cause of each miss that routing showed. The count stays over the budget, and signoff/pending keeps it.

The third form's patches, module and tap search come from 0e2aaf2, with the end update queue test of t05 on top (the bench's patch is the same in both forms). Every run below started from t13's ``8_final.odb`` (byte for byte r22's) with four threads, in a worktree of its own, on a machine shared with sign-off runs. The tap search was not run again: its output from t04 on the same database and the same ``eco/a/taps.tcl`` was copied in.

The bench passes on the sources of ECO a alone and of revision B (``--only design,bench``, 16 of 16 items each, with 0 stall cycles and 14 cycles of latency in the workload run).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at slow, placement estimate after repair (ns)
     - result after routing
   * - e08.1
     - t04.3's form: reuse within 20 um, setup repair by sizing
     - -0.15
     - routed clean; -5.337 ns on the extraction, -3.853 ns after the post-route sizing
   * - e08.2
     - e08.1, and setup repair may also swap pins and buffer
     - +0.245
     - the incremental global route stopped: ``GRT-0232 Routing congestion too high``
   * - e08.3
     - e08.1, and no new cell in the channel between the two task SRAMs
     - -0.17
     - routed clean; see below
   * - e08.4
     - e08.1, with global-route adjustments of 0.15, 0.15, 0.05 and 0.05 on Metal2 to Metal5 for the ECO's route
     - -0.15
     - routed clean; -1.480 ns on the extraction

Cause of the routed miss
------------------------

e08.1's worst path on its extraction (``7_route.odb``) runs from ``s8_entry_count`` to ``ev_placed``, and one stage takes 4.03 ns: ``eco_a_1253`` (an a21oi_1) drives 0.429 pF into three loads. The net's pins lie within x 1455 to 1848 um and y 255 to 266 um, but its wires span x 1455 to 2481 um and y 14 to 266 um, with 1,377 ohm of resistance in the extraction: the incremental global router took it east along the channel between the task SRAMs (``u_task_hi`` at y 20 to 211 um, ``u_task_lo`` at y 371 to 562 um, both from x 1695 to 2479 um), round the east and south sides of ``u_task_hi`` and back, since the channel's west end had no room left. A scan of every routed net's wires against its pins' box (a Tcl script over ``dbWireDecoder``, run on each database) counts the detours:

.. list-table::
   :header-rows: 1

   * - database
     - nets whose wires leave their pins' box by over 50 um
     - longest detour of a net that the ECO made (um)
   * - base (t13)
     - 412
     - (505 for a base net)
   * - e08.1
     - 602
     - 925 (``eco_a_0827``)
   * - e08.3 (channel kept free)
     - 559
     - 482
   * - e08.4 (lower adjustments)
     - 571
     - 522

The new cells that read the task entry's count and desired length went into the channel beside the entry registers, and their outputs had to leave it at its full west end. e08.3 moves any aim of a new cell that falls inside the channel to 10 um west of the SRAMs' edge, drops the freed cells inside the channel from the reuse pool, and moves a new flop that the global placer put there in the same way. e08.4 instead gives the ECO's global route more room on every layer.

Setup buffering after routing
-----------------------------

On e08.4's extraction the worst path still had two long nets: the new flop ``s8_pending_count[21]`` drives 0.173 pF and ``eco_a_1249`` (a21oi_1) 0.146 pF, which the placement estimate had read far lower. Sizing alone cannot mend a wire, so the post-route round (``eco/postroute.tcl``, now shared by both ECOs) may also buffer when ``ECO_POSTROUTE_BUFFERING`` is set, which the Makefile sets for ECO a only:

- every net that the ECO did not change is held, and so are the 45 changed nets whose global route misses a pin, since the resizer stopped on one of them (``RSZ-0074``) as it did in the base's post-route stage;
- the resizer runs ``repair_timing -setup -sequence sizeup,buffer`` on the extraction, with the estimate from placement made again under it (made from global routes, it stopped the resizer with ``EST-0104``), and no sg13g2_buf_1;
- a base cell that it sizes and legalization shifts keeps its size and counts as moved, where ECO b's round puts it back.

.. list-table::
   :header-rows: 1

   * - round on
     - setup on the extraction before (ns)
     - after buffering
     - after sizing
     - after routing again and the final stage (ns)
   * - e08.3
     - -1.268
     - -0.222 (13 buffers, 23 cells sized)
     - -0.161
     - -0.136 (1 endpoint)
   * - e08.4
     - -1.480
     - -0.267 (18 buffers, 24 cells sized)
     - -0.192
     - -0.242 (1 endpoint)

The post-route rounds are runs e08.3r and e08.4r, each in a folder of its own on a copy of its route's ``7_route.odb``. The last column is ``eco/timing.tcl`` on the extraction of the final stage. Both rounds sized 55 base cells in all and moved none by the script's count.

The chosen run
--------------

e08.3 with its post-route round, e08.3r, is ECO a as eco/ now builds it: the channel is kept free in ``eco/a.tcl`` without a switch, and the Makefile sets ``ECO_POSTROUTE_BUFFERING`` for ECO a's round. The switches of the trials (``ECO_CHANNEL_CLAMP``, ``ECO_GRT_ADJUST``, ``ECO_SETUP_SEQUENCE``) were taken out of the script after the runs; the route was not run again with the final text, whose steps are those of e08.3. Its database was copied to ``build/eco/a`` of the worktree, with the dates of its files put in the order that make reads, and the views and revision B were built from it (run e09).

.. code-block:: text

   ECO a: cells added 1198 (limit 300): logic 930, repair buffers 264, antenna diodes 4
   ECO a: base cells reused 0, cells removed 1656, resized 55, moved 0 of 90605 (0.000%, limit 1%)
   ECO a: nets routed again 5040

   slow setup  WNS  -0.136 ns  TNS   -0.136 ns     1 endpoints
   slow hold   WNS  -0.248 ns  TNS   -2.512 ns    22 endpoints
   fast setup  WNS   3.391 ns  TNS    0.000 ns     0 endpoints
   fast hold   WNS  -0.150 ns  TNS   -3.210 ns    53 endpoints
   pins over their slew, capacitance or fanout limit: 1

(The script's "base cells reused 0" counts only the post-route round; the route reused 425 freed cells.)

- Setup misses by 0.136 ns at slow on one endpoint, ``ev_placed``, from ``s8_inst_hit``, whose load reaches the decision through five levels of the base's fanout buffers (2.0 ns before the first new cell). The lean form missed by 10.2 ns.
- The clock report of the final stage (``reports/final_clock.txt``) shows the cause of the hold misses: ECO a's new flops bring core_clk's spread at slow from 0.371 ns in the base to 0.784 ns, its earliest sink from 2.873 to 2.466 ns, since ``eco/a.tcl`` hangs a new flop on a leaf with a free sink without regard to that leaf's latency. ECO b picks leaves within 0.1 ns of a reference register's latency and keeps the spread at 0.375 ns (e06.2). ECO a does not yet do so.
- Hold misses at every corner: at slow on scan links between ECO a's new flops, such as ``s9_count[7]`` into ``s9_count[15]``'s scan input, whose clock leaves differ by 0.35 ns, and at fast from ``s9_count`` into the end update queue's slots (-0.150 ns). Hold is repaired only before routing, on the placement estimate, and the post-route round does not repair it.
- The pin that ``eco/timing.tcl`` reports is the clock leaf ``clkbuf_5_28_0_u_placer/wb_clk`` with a fanout of 12 against OpenROAD's limit of 8. Sign-off's electrical check passes, and on revision B it counts a fanout of 6 on that leaf (run e09), so OpenROAD's 12 takes in loads that sign-off does not count as fanout, such as antenna diodes.

Sign-off of ECO a alone (e08s)
------------------------------

A whole ``signoff run signoff/lemongrass_ddp_eco_a.toml`` on e08.3r's files, from 21:38 to 22:36 UTC:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir, lvs, rtl, routing, antenna
   PASS  drc          3 of 3 items passed, 3521 s
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row lemongrass_ddp_eco_a:electrical: remove the row
   OPEN  slack        32 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.13597 ns, u_placer/s8_inst_hit$_DFF_P_/Q to u_placer/ev_placed$_DFF_PN0_/D; 1 of 22291 endpoints miss
           fail hold/func/slow_1p08V_125C: -0.24764 ns, u_placer/s9_count[7]$_DFF_P_/Q to u_placer/s9_count[15]$_DFF_P_/SCD; 22 of 22237 endpoints miss
   OPEN  goals        5 of 6 items passed
           fail cells_added: 1194 (at most 300)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for lemongrass_ddp_eco_a: run once with --record, and commit it
   SIGNOFF FAIL lemongrass_ddp_eco_a (not signed off): 26 passed; failed: electrical, record; open: slack, goals; not applicable: lock, rebuilt, levels, faults

By sign-off's count ECO a adds 1,194 cells, removes 1,656, resizes 55 and moves 30 (0.033% of 90,605), and reroutes 5,410 nets. The electrical check itself passes: it failed only on the stale pending row of e05.2's ten slew pins, which signoff/pending no longer has. The record check failed because runs/signoff.csv has no row for ECO a alone; no run with ``--record`` was made for it. Slack fails on seven items, all under the pending row: setup at slow in func, and hold at each corner in func and in shift. At typical and fast the worst hold path runs from ``s9_count[2]`` into the end update queue's ``g_endq[4].value_q[2]`` (-0.150 ns at fast).

Not run
-------

- The tap search was not run again on t13 (its output from t04 was copied).
- e08.1 and e08.2 were not carried past the post-route round or the global route, and e08.4r not past its timing.
- No post-route hold repair, no second post-route round and no split of the full clock leaf were tried: the session's time went to revision B on e08.3r.
