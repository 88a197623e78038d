r45: the base laid out again from a clean clone, ahead of the ECOs with the clock-pin and hold mends
======================================================================================================

ECO b and revision B have to be built again with the ECO scripts of b1aaf7b, which judge each new
clock pin's leaf by its estimated slew and repair hold only where an endpoint misses it, and then
signed off. They start from the base's final database, and the build folder held none: run r45
lays the base out again from a clean clone, with ``make -j2 signoff-base SIGNOFF_FLAGS=--record``
under ``env -i`` with an empty HOME, at eight threads a step, and a second invocation,
``make -j2 signoff-revisions SIGNOFF_FLAGS=--record``, was set to start once the base's final
stage had written its database.

The clone was made at b1aaf7b, at 15:36 UTC on 31 December. The later commits 58cd037 (comments
of the ECO scripts) and 1c3e312 (revision B waits for ECO a's final database only) were pulled
into the clone while the base ran. Neither changes an input of the base's stages, which are
stamped by content (flow/, rtl/, design.json, the constraints); the ECO stages had not started.

Base, synthesis to detailed routing
-----------------------------------

Run r32 (ba91507, runs/r30_r32_new_layout.rst) built the base from the same inputs. Each figure
below that r32's record also gives (the cell count, the global route's wire and slack, the
detailed route's wire and violations) is the same as there:

- Synthesis: 65,710 cells (9,181 buffers, 32 ties, 11,309 flip-flops, 45,188 other logic cells),
  1,152,550 um2 (``build/flow/reports/synth_cells.txt``).
- Stage ends: synthesis 15:40, placement 15:48, resize 15:50, stitch 15:51, tree 16:13, global
  route 16:31.
- Global route without overflow: 8,741,390 um, ``wns max -0.29``, ``wns min -0.11``; Metal2 to
  Metal5 used at 51.4%, 59.6%, 15.1% and 25.4%.
- Detailed routing: 0 violations, then three rounds of antenna repair (37 nets with 66 diodes, 2
  nets with 4 diodes, 1 net with 1 diode), each routed again to 0 violations, and 0 antenna
  violations left (``build/flow/reports/route_antenna.txt``). 6,982,338 um of wire, ended at 18:22.

The host of this run is slower than the one of r32: r32's detailed routing took 59 minutes and
its first post-route round 45, against 1 h 51 min and 81 minutes here, with the same thread
count and the same wire.

Base, post-route rounds
-----------------------

The post-route stage started at 18:22. Its report (``build/flow/reports/postroute_timing.txt``),
which each round extends, gave the same figures as r32's table so far:

::

  before round 1 (7_route.odb)
    setup slow  WNS  -0.285 ns  TNS   -2.291 ns    22 endpoints
    hold  fast  WNS  -0.201 ns  TNS   -5.358 ns   111 endpoints
    hold  slow  WNS  -0.612 ns  TNS  -15.620 ns    93 endpoints
    shift slow  WNS   0.386 ns
    pins over at slow: slew 48, capacitance 33, fanout 26 (antenna diodes count)
    clock nets with a register pin over 0.16 ns at slow: 45
  round 1: 81 min
  before round 2 (7_postroute.odb)
    setup slow  WNS  -0.049 ns  TNS   -0.084 ns     2 endpoints
    hold  fast  WNS  -0.033 ns  TNS   -0.080 ns     5 endpoints
    hold  slow  WNS  -0.069 ns  TNS   -0.264 ns     6 endpoints
    shift slow  WNS  -0.599 ns
    pins over at slow: slew 0, capacitance 2, fanout 11 (antenna diodes count)
    clock nets with a register pin over 0.16 ns at slow: 9
  after round 2
    setup slow  WNS   0.045 ns  TNS    0.000 ns     0 endpoints
    hold  fast  WNS   0.009 ns  TNS    0.000 ns     0 endpoints
    hold  slow  WNS   0.030 ns  TNS    0.000 ns     0 endpoints
    shift slow  WNS  -0.617 ns
    pins over at slow: slew 0, capacitance 2, fanout 3 (antenna diodes count)
    clock nets with a register pin over 0.16 ns at slow: 3
  round 2: 57 min
  before round 3 ... after round 3
    setup slow  WNS   0.089 ns  TNS    0.000 ns     0 endpoints
    hold  fast  WNS   0.008 ns  TNS    0.000 ns     0 endpoints
    hold  slow  WNS   0.030 ns  TNS    0.000 ns     0 endpoints
    shift slow  WNS  -0.617 ns
    pins over at slow: slew 0, capacitance 1, fanout 4 (antenna diodes count)
    clock nets with a register pin over 0.16 ns at slow: 3
  round 3: 44 min
Rounds 1 to 3 took 81, 57 and 44 minutes, against 45, 27 and 21 in r32; round 3 ended at 21:24.
The shift-mode miss after them is the one that r32's fourth round repairs
(runs/r30_r32_new_layout.rst).

A copy of ``7_postroute.odb`` was kept after each finished round, outside the build folder, so
that the stage can go on from the last finished round by the Makefile's own command for the
following rounds (``POSTROUTE_ROUND=N``), should the invocation stop.

What was not run
----------------

The invocation was stopped at about 21:35 UTC, early in round 4, with round 3's database written
and a copy of it kept. So run r45 has as yet no final database, GDS, views, project checks or
sign-off of the base, and no layout picture, and ECO a, ECO b and revision B were not started: the
second invocation waits for the base's final stage. No layout has been built with the ECO
scripts of b1aaf7b, and the main line's ECO figures stay those of runs r32e (ECO a) and r32e3
(ECO b and revision B).

In a build folder that is kept, the base goes on from round 3's database with rounds 4 and 5 by
the Makefile's commands (``POSTROUTE_ROUND=4`` and ``5``), then
``make -j2 signoff-base SIGNOFF_FLAGS=--record`` and
``make -j2 signoff-revisions SIGNOFF_FLAGS=--record``.

Beside the rounds, ``.ci/run`` at 1c3e312 in a clean clone with an empty HOME passed (rc 0,
1,986 s).
