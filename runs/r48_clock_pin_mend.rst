r48: the base laid out again, and ECO a, ECO b and revision B built with the post-route clock-pin step
=========================================================================================================

Revision B failed its sign-off on one clock pin of ECO b (``u_delineator/marker_countdown[20]``,
154.64 ps at typ against 150 ps in a clean ``make signoff`` at caf0597, 153.65 ps in run r32e3),
and its record was of an older build. The ECOs and revision B start from the base's final
database, and the build folder held none, so run r48 lays the base out again from a clean clone
and then builds the ECOs with fbedc23, whose post-route rounds judge every register clock pin at
typ on the extraction and move new flops towards their leaf's driver (eco/postroute.tcl,
CLOCK-PIN SLEW; eco/clock_slews.tcl).

Commands, each under ``env -i`` with an empty HOME, at eight threads a step, in a clone whose
``build`` is a link to a folder under /var/cache:

- ``make -j2 signoff-base SIGNOFF_FLAGS=--record`` in a clone at caf0597, from 20:49 UTC on
  1 January. The invocation stopped in the base's third post-route round; a copy of round 2's
  database had been kept.
- On 2 January the clone was pulled to 92770e2 and then fbedc23. No input of the base's stages
  changed (they are stamped by content: flow/, rtl/, design.json, the constraints). Rounds 3, 4
  and 5 of the base's post-route stage ran by hand from round 2's database with the Makefile's own
  command (``POSTROUTE_ROUND=N openroad -exit -no_init -threads 8 flow/postroute.tcl``), from
  03:03 UTC; ``make`` then took the stage as done.
- ``make -j2 revb eco-b`` from 04:36 (the base's final stage, then ECO a and ECO b side by side,
  then revision B on ECO a's final database), and ``make signoff-base SIGNOFF_FLAGS=--record``
  beside it from 04:58.

Base
----

Every figure that run r32 (ba91507, runs/r30_r32_new_layout.rst) also gives is the same here:

- Synthesis: 65,710 cells, 1,152,550 um2 (``build/flow/reports/synth_cells.txt``).
- Global route without overflow: 8,741,390 um, ``wns max -0.29``, ``wns min -0.11``.
- Detailed routing: 0 violations, 6,982,338 um of wire, 0 antenna violations, at 23:48.
- Post-route stage (``build/flow/reports/postroute_timing.txt``), rounds of 85, 53, 34, 33 and
  21 minutes::

    before round 1 (7_route.odb)
      setup slow  WNS  -0.285 ns  TNS   -2.291 ns    22 endpoints
      hold  fast  WNS  -0.201 ns  TNS   -5.358 ns   111 endpoints
      hold  slow  WNS  -0.612 ns  TNS  -15.620 ns    93 endpoints
      shift slow  WNS   0.386 ns
      pins over at slow: slew 48, capacitance 33, fanout 26 (antenna diodes count)
      clock nets with a register pin over 0.16 ns at slow: 45
    ...
    after round 5
      setup slow  WNS   0.088 ns  TNS    0.000 ns     0 endpoints
      hold  fast  WNS   0.001 ns  TNS    0.000 ns     0 endpoints
      hold  slow  WNS   0.030 ns  TNS    0.000 ns     0 endpoints
      shift slow  WNS   0.391 ns
      pins over at slow: slew 0, capacitance 0, fanout 5 (antenna diodes count)
      clock nets with a register pin over 0.16 ns at slow: 0

- Final stage at 04:37.
- Sign-off, ``make signoff-base SIGNOFF_FLAGS=--record`` (04:58 to about 06:55; DRC 5,860 s):
  ``SIGNOFF OPEN lemongrass_ddp (not signed off): 28 passed; open: goals; not applicable: frozen,
  rebuilt, levels, faults, record``, open only on the two listed throughput misses. Setup
  +0.0875 ns at slow, hold +0.0009 ns at fast, 54.554 mW, 65,710 cells. Its ``--record`` left
  runs/signoff.csv unchanged: every base figure equals r32's.

ECO b
-----

Route stage to 05:46, post-route rounds to 06:15, final stage at 06:25. The clock-slew report of
each round read 11,361 register clock pins at typ, the SRAMs' clock pins among them; the 4 pins
over 0.145 ns were the B_CLK pins of the SRAMs on ``delaynet_57_core_clk`` and
``delaynet_58_core_clk`` (up to 0.2112 ns), base nets without a new flop, which the rounds report
and leave. Sign-off's clocks item does not count those pins (11,455 register clock pins on
revision B) and passed. No new flop was moved. Round 1 read -0.376 ns at slow and closed by the
resizer's sizing (0 cells added), and repaired no hold, since every endpoint met it (+0.002 ns
at fast); rounds 2 to 4 read +0.011 ns at slow and changed nothing. Own count: 304 cells (288
logic, 12 repair buffers, 4 antenna diodes).

``eco/b/reports/eco_timing.txt``::

  slow setup  WNS   0.011 ns  TNS    0.000 ns     0 endpoints
  slow hold   WNS   0.013 ns  TNS    0.000 ns     0 endpoints
  fast setup  WNS   3.319 ns  TNS    0.000 ns     0 endpoints
  fast hold   WNS   0.002 ns  TNS    0.000 ns     0 endpoints
  pins over their slew, capacitance or fanout limit: 5

``signoff run signoff/lemongrass_ddp_eco_b.toml --only frozen,goals,bench,placement`` (after
``make eco-synth``): placement, frozen (7 of 7) and bench (16 of 16) passed; goals passed on
cells_added (300, at most 300) and cells_moved_pct (0.013861%), failed on the listed throughput
misses only, and failed on the pending row ``lemongrass_ddp_eco_b:goals:cells_added`` with
``nothing fails under the pending row ...: remove the row``. The row is removed at this commit.
``--only equiv,clocks,slack`` with its own ``--out``: PASS equiv 6 of 6, PASS clocks 16 of 16,
PASS slack 39 of 39 (setup +0.011 ns at slow, hold +0.002 ns at fast).

ECO a
-----

Route stage to 06:21 (1,126 cells by its own count: 913 logic, 205 repair buffers, 8 diodes),
post-route rounds to 07:25, final stage at 07:32. Round 1 read -1.739 ns at slow, round 2
-0.420 ns (1,149 cells by its own count after it: 913 logic, 226 repair buffers, 10 diodes),
rounds 3 and 4 +0.073 ns at slow and +0.001 ns of hold at fast, and changed nothing. No new flop
of ECO a had a clock pin over 0.145 ns at typ. ECO a was not signed off in this run.

Revision B
----------

Tap search, route stage (to 08:29), post-route rounds (to 09:05) and final stage (09:15), ECO b
on ECO a's final database. Round 1's clock-slew report read 11,468 register clock pins at typ
and 11 over 0.145 ns: the SRAM pins above and the word-clock leaf
``clknet_leaf_48_u_delineator/word_clk`` at 0.1544 ns. The round moved the new flop
``u_delineator/marker_countdown[20]`` towards the leaf's driver until the estimate foresaw
0.1387 ns at typ (0.2297 to 0.2063 ns at slow on the placement estimate); legalization put it
354.1 um from the driver. The round's setup repair added 2 buffers and closed at +0.111 ns on its
own reading; ECO b's own count on revision B is 312 (288 logic, 14 repair buffers, 10 diodes).
Round 2 read +0.006 ns at slow, +0.001 ns of hold at fast, and only the SRAM pins over 0.145 ns,
and rounds 2 to 4 changed nothing.

``signoff run signoff/lemongrass_ddp_revb.toml --only clocks,slack`` with its own ``--out``
(09:53 to 10:00): slack 39 of 39 passed (setup +0.006 ns at slow, hold +0.001 ns at fast); clocks
passed every item of the layout, ``slew/func/typ_1p20V_25C: 132.24 ps (at most 150),
u_delineator/marker_countdown[20]$_DFF_P_/CLK; 0 of 11455 pins over`` (the same in shift mode),
and failed only on the two pending rows of the clock pin, with ``nothing fails under the pending
row ...: remove the row``. Both rows are removed at this commit.

``signoff run signoff/lemongrass_ddp_revb.toml --only frozen,goals,bench,placement`` with its own
``--out`` (10:00 to 10:03): placement 3 of 3, frozen 7 of 7 and bench 16 of 16 passed; goals open
on the listed rows only: cells_added 1,441 (1,453 in r32e3) and the misaligned throughput miss;
cells_moved_pct 0.044773%, which differs from r32e3's recorded 0.045843% by more than the record's
2%, so the record row stays listed.

Not run: revision B's full sign-off with ``--record`` (its record row stays listed), the
revision checks (``make revision-checks``), ECO a's ``--only frozen,goals,bench,placement``,
and ECO a's and revision B's views. No layout picture of r48 is committed; doc/img holds r32's
and r32e3's. The build folder is kept in
the cache, so ``make -j2 signoff-revisions SIGNOFF_FLAGS=--record`` goes on from revision B's
final database.

Beside the runs, ``.ci/run`` at fbedc23 in a clean clone with an empty HOME passed (rc 0, 1,478 s).
