# History of the base and revision B to release 1.1

This is the README's account of the base and of revision B as it stood at release 1.1 (commit 408d98f, with the run records up to ed1a0a9), moved here when the README took its short form. Each figure names its run, and the runs' own records are in this folder.

## Release 1.1

Release 1.1 is commit 408d98f: its files are the release, and this README section, added on top of it, declares it. It holds the base, **signed off**, and revision B built from committed files by a clean `make signoff` (run c9), with timing met and **not signed off**, because ECO a's 300-cell budget is still missed (signoff/pending). Its release runs ran on c9's files, in c9's clone at 229bda0 beside the locked files, with runs/signoff.csv as 408d98f holds it; 408d98f differs from 229bda0 only in run records, the README, revision B's picture and the reasons in signoff/pending. Both started at 09:49 UTC on 27 December:

- Base: `signoff run signoff/lemongrass_ddp.toml --release`: `SIGNOFF PASS lemongrass_ddp: 30 passed; not applicable: frozen, rebuilt, levels, faults` (lock and record passed, DRC 1,418 s).
- Revision B: `signoff run signoff/lemongrass_ddp_revb.toml --release`: `SIGNOFF FAIL lemongrass_ddp_revb (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults`. A release admits no open item, and cells_added (1,508 of 300) is revision B's row in signoff/pending. Every other check passed, lock and record too.

| target | limit | base (r22) | revision B (e09, release 1.0) | revision B (c9, release 1.1) |
|---|---|---|---|---|
| function | every bench run passes | 16 of 16 bench items, gatesim 24 of 24 | 16 of 16 bench items, gatesim 24 of 24 | 16 of 16 bench items, gatesim 24 of 24 |
| throughput, latency | 0 stall cycles, at most 14 cycles | 0, 14 | 0, 14 | 0, 14 |
| coverage | 90% of lines and branches | 99.6%, 98.9% | 99.77%, 99.13% | 99.77%, 99.13% |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| cells added by the ECOs | at most 300 | - | **1,493** (open) | **1,508** (open) |
| cells moved by the ECOs | at most 1% of 90,605 | - | 30 (0.033%) | 31 (0.034%) |
| setup, func, slow | 0 | +0.166 ns | **-0.135 ns** (open) | +0.022 ns |
| hold, fast / slow | 0 | +0.016 / +0.032 ns | **-0.157 / -0.262 ns** (open) | +0.019 / +0.036 ns |
| electrical | slew, capacitance, fanout | pass | pass | pass |
| frozen (ports, pins, outline, clock tree, TopMetal1) | as the base | - | pass, SRAMs and grid as the base | pass, SRAMs and grid as the base |
| equiv, rtl | pass | pass | pass | pass |
| IR drop | 3% per rail | 0.142% | 0.142% | 0.142% |
| DRC, LVS | no marker | pass, pass | pass, pass | pass, pass |
| clock, core_clk mean insertion at slow / fast | for the chip's balancing | 3.015 / 1.322 ns | 3.032 / 1.330 ns | 3.032 / 1.330 ns |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (30 passed, release run) | SIGNOFF OPEN (not signed off) | SIGNOFF OPEN (29 passed, goals only, not signed off) |

Since release 1.0, ECO a's scripts as of commit 53eeef7 close its timing (runs/e10_eco_a_leaves.rst). Its new flops now take clock leaves within 0.1 ns of their reference register's latency, as ECO b's do, which brings core_clk's spread at slow back from 0.784 ns to 0.377 ns. Its post-route round also repairs hold on the extraction and buffers the long wires of drivers that have no larger size. In trial runs on t13's database, ECO a alone (e10s) and revision B (e11) each gave `SIGNOFF OPEN (not signed off): 28 passed; open: goals` in a whole sign-off.

Run c9 (runs/c9_clean_make_signoff.rst) is `make signoff SIGNOFF_FLAGS=--record` on a fresh clone with an empty build folder, under `env -i` with an empty HOME. It built the base, ECO a, ECO b and revision B from committed files and signed them off, with lock passed:

- Base: `SIGNOFF PASS lemongrass_ddp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, with runs/signoff.csv unchanged, so its figures equal r22's.
- Revision B: `SIGNOFF OPEN lemongrass_ddp_revb (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record`. Setup is +0.022 ns at slow and hold +0.019 ns at fast. It adds 1,508 cells against 300.
- ECO a alone (`--only frozen,goals,bench,placement`): `SIGNOFF PARTIAL lemongrass_ddp_eco_a (not signed off): 3 passed; open: goals`, with 1,209 cells added.
- ECO b alone, with the same selection: `SIGNOFF PARTIAL lemongrass_ddp_eco_b (not signed off): 4 passed`, with 298 cells added.

c9 did not run in one go. It was started at 6c83402 and moved to 53eeef7 and 0fa37eb before its ECO stages; it was stopped during ECO a's placement and resumed, and restarted at 229bda0 for its sign-offs. Each time the same command ran in the same build folder, and the base's stages, stamped by content, were kept. The last invocation rebuilt nothing and ran the checks and sign-offs in 64 min. The whole build takes about 7 h 30 min with the Makefile's two job slots. The last column's figures come from c9's revision B sign-off at 229bda0 on files built with the scripts of 0fa37eb, which equal 229bda0's.

Closed: the base at every target; ECO b alone within its budget; a clean `make signoff` that builds both revisions and runs every project check and both sign-offs (c9). ECO a and revision B pass every sign-off check except goals, including slack, electrical, DRC and LVS. Open: the 300-cell budget of ECO a (1,209 cells) and of revision B (1,508), in signoff/pending, so revision B is not signed off.

## Release 1.0

Release 1.0 is commit 0763684: its files are the release, and this README section, added on top of it, declares it; the commits after it up to 22f60a3 change only the README and run records, and the later ones up to 408d98f are summed up under Release 1.1, whose table also gives release 1.0's figures. It holds the base, **signed off**, and revision B, released from its best routed database and **not signed off**, because ECO a's 300-cell budget has been missed in four forms (signoff/pending). No clean `make signoff` has built and signed off both revisions in one run: the base's was r22 (4ea5997, whose base inputs the release keeps unchanged), and revision B's steps ran in a trial worktree on t13's database, which equals r22's (runs e08 and e09).

- Base: `signoff run signoff/lemongrass_ddp.toml --release` on r22's files, in a worktree of f7b0a05 beside the locked files, from 20:27 to 20:50 UTC on 26 December: `SIGNOFF PASS lemongrass_ddp: 30 passed; not applicable: frozen, rebuilt, levels, faults` (lock passed).
- Revision B: `signoff run signoff/lemongrass_ddp_revb.toml --release` on run e09's files, in a worktree of b398b49 beside the locked files, from 23:17 to 23:39 UTC: `SIGNOFF FAIL lemongrass_ddp_revb (not signed off): 28 passed; failed: slack, goals, record` (lock passed). A release admits no open item; slack and goals are revision B's rows in signoff/pending, and record failed because that worktree's runs/signoff.csv did not yet hold the rows that the whole run with `--record` wrote (`SIGNOFF OPEN lemongrass_ddp_revb (not signed off): 27 passed; open: slack, goals`), which the release commit holds.
- ECO b alone: `SIGNOFF PASS lemongrass_ddp_eco_b: 30 passed` (run e06.2). ECO a alone: `SIGNOFF FAIL lemongrass_ddp_eco_a (not signed off): 26 passed; failed: electrical, record; open: slack, goals` (run e08s; its electrical row has since been removed, since the miss is gone).

## Status at release 1.1

The base is **signed off** at commit 4ea5997 by run r22 (runs/r22_closing_run.rst), a `make signoff SIGNOFF_FLAGS=--record` on a fresh clone with an empty build folder: `SIGNOFF PASS lemongrass_ddp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record`. The table gives r22's figures unless a row names another run, and runs/signoff.csv holds them. Release runs (`--release`) on r22's files and on c9's passed too (Release 1.0 and 1.1, above). Revision B is **not signed off** (below).

- r22 meets setup by +0.166 ns at slow in func (typ +2.969, fast +3.335) and hold by +0.016 ns at fast (typ +0.050, slow +0.032), with no slew, capacitance or fanout miss, DRC (main and extra rules) with no marker and LVS clean.
- The post-route stage that closed it was reworked on r20's route in trials p4 to p13 (runs/p04_p13_postroute_estimate.rst). Its first round estimates the nets that it changes from their global routes, its later rounds from placement, and its third round sizes cells on the worst setup paths with `replace_cell` on the extraction. r20 had missed setup by 0.511 ns because its rounds estimated every changed net from placement.
- r22's routed and final databases are byte for byte those of r20's route and trial t13, so the ECO runs on t13's database stand for runs on r22's.

RTL freeze was declared at **bb38e30**. The RTL changed after it at dfaee55, for two faults that `+test=digests` found, and at 6a7aadb and b129a35, for the two faults that `+test=short_pdus +end_burst` found.

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | no stall for segments of 64 bytes and more | `rx_stall_cycles` 0 over 15,408 words | bench `+test=workload`, r22 |
| latency | at most 14 cycles, digest word to AW | 14 cycles | bench `+test=workload`, r22 |
| alignment limit (R3) | measured, no bound | 5,757 stall cycles in 10,406 words (0.55 per word) | bench `+test=misaligned`, r22 |
| function | every bench run passes | 16 of 16 bench items, with `+end_burst` in the short_pdus run; gatesim 24 of 24 on the synthesized and final netlists | signoff bench and gatesim, r22 |
| coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | signoff coverage, r22 |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 19 of 20 in control logic | signoff mutants, r22 |
| size | about 30,000 cells | **62,708 cells** (53,896 without buffers and ties), `WINDOW_BYTES` 24; 90,605 placed instances with the tree, repair buffers and antenna cells | signoff size, r22 |
| outline | 3:2 with a 250 x 250 um keep-out at the north-east corner; die at most 4,300,220 um2 | 2520 x 1680 um (4,233,600 um2), nothing on TopMetal2 or in the keep-out | signoff goals, `make check-keepout`, r22 |
| utilization | 46% at the start | 47.6% placed, 67.1% routed as sign-off counts it (cells over the core less macros) | floorplan check and signoff placement, r16 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, no signal above | floorplan check, r16 |
| routing | no DRC marker | 0 router violations, 0 antenna nets, 0 opens and shorts | signoff routing and antenna, r22 |
| clock tree | fanout 8, leaves of 6 at the ECO targets | no clock net above 8 loads (worst 6); core_clk insertion 3.015 / 1.925 / 1.322 ns mean, spread 0.371 / 0.291 / 0.221 ns at slow / typ / fast (r15: 0.755 / 0.517 / 0.402); ring_clk spread 0.460 ns at slow behind one post-route clock split; clock-pin slew 121.2 ps; port skew 0.123 ns on core_clk and 0.155 ns on ring_clk at slow | `make clock-figures` and signoff clocks, r22 |
| ECO room (R7) | free sinks and leaf slew at the ECO targets | leaves of at most 6 sinks at every target; slow leaf slew 0.055 ns with two more sinks on every probed leaf | `make eco-leaves`, r22 |
| grid and macros (R8) | signoff grid and macros checks | pass | r22 |
| IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | 0.142% (1.71 mV) on VSS and 0.116% (1.39 mV) on VDD at 79.7 mW | signoff ir and power, r22 |
| DRC, LVS | no marker | DRC pass (main and extra rules, 862 rules, 0 markers, 61 min), LVS pass | signoff drc and lvs, r22 |
| signoff timing | setup and hold 0 in func and shift at every corner | met: setup +0.166 ns at slow func (typ +2.969, fast +3.335; shift +6.549 at slow), hold +0.016 ns at fast (+0.050 typ, +0.032 slow) | signoff slack, r22 |
| electrical | slew, capacitance, fanout | pass (worst slew 0.558 of 0.595 ns on an SRAM data pin at slow) | signoff electrical, r22 |
| rtl check | final netlist equal to the RTL | pass | signoff rtl, r22 |

The outline is larger than the plan's 2000 x 1333 um because the measured cell area is about twice the planned one (review table, case P1). The die limit of 4,300,220 um2 is the 3:2 outline at 46% of r11's placed standard-cell area with the keep-out, and the block runs on 2520 x 1680 um inside it.

Revision B is **not signed off**. ECO a has missed the 300-cell budget in four forms, and revision B carries it. Revision B is released from its best routed database, marked not signed off (Release 1.0, above). Its records are runs/t01 to t05 (trial syntheses and bench tests) and runs/e01 to e11 (ECO scripts and revision B) and runs/c9_clean_make_signoff.rst (the clean build of both).

- Both ECOs are specified (doc/specification.rst and doc/interface.rst, "Revision B"). Each is a set of patches in eco/ with its own bench runs, and 16 of 16 bench items pass on each ECO's sources and on revision B's. The end update queue test of t05, which fills the queue to all eight entries, is part of ECO a's bench.
- Worst setup slack at slow through each ECO's cone on r22's final database (`scripts/eco_cones.tcl`): ECO a +0.479 ns (task entry to the accept decision), ECO b +0.253 ns (into the delineator's section registers).
- **ECO b alone is signed off** on t13's database, which r22's equals (runs/e06_eco_b_t13.rst, run e06.2): `SIGNOFF PASS lemongrass_ddp_eco_b: 30 passed; not applicable: lock, rebuilt, levels, faults` at f7b0a05, on a worktree outside the folder of the locked files. It adds 298 cells by sign-off's count (312 by the script's, 14 of them antenna diodes), resizes one base cell and moves and removes none, and meets setup by +0.009 ns at slow on `ev_marker_mismatch` and hold by +0.015 ns at fast.
- **ECO a** (runs/e10_eco_a_leaves.rst) builds the third form, whose count pick is registered in cycle 7. Its cell reuse and clocking are set for timing:
  - stand-ins within 20 um
  - no new cell in the channel between the task SRAMs
  - clock leaves within 0.1 ns of each new flop's reference register
  - a post-route round that may buffer the nets that the ECO changed, repairs hold on the extraction, and puts a buffer on the long wire of a driver that has no larger size

  Run e10 on t13's database adds 1,211 cells by sign-off's count (1,221 by the script's). It removes 1,656 cells, resizes 56, moves 33 (0.036%) and reroutes 5,446 nets. A whole sign-off of it (run e10s) gave `SIGNOFF OPEN lemongrass_ddp_eco_a (not signed off): 28 passed; open: goals`. Setup is +0.044 ns at slow, and hold is +0.032 ns at slow and +0.016 ns at fast. IR is 0.142% at 80.4 mW, and DRC, LVS, equiv, gatesim, clocks, electrical and rtl pass. Run e08.3r, without the leaf window, the hold repair and the wire buffers, missed setup by 0.136 ns and hold by 0.248 ns (runs/e08_eco_a_third_routed.rst).
- ECO a's four forms and their cell counts: 2,191 (e03.1, first patch), 650 (e05.2, lean patch, 636 by sign-off's count), 625 to 1,161 (t04, third form by the placement estimate) and 1,194 to 1,211 (e08.3r and e10, third form routed for timing, by sign-off's count). Any form that counts at the header reads the task entry's count and desired length and the queue's values from new places, and repair then puts 160 to 180 buffers on those nets, which with about 107 new flops fills the budget before any new logic cell.
- **Revision B** (runs/e11_revb_e10.rst, run e11) is ECO b on e10's final database, built by the Makefile's steps in a trial worktree. By sign-off's count it adds 1,510 cells (1,211 from ECO a and 299 from ECO b), removes 1,656, resizes 57, moves 33 (0.036% of 90,605) and reroutes 6,256 nets. The project's revision checks pass on it: final floorplan, four-state reset, scan shift through all 17 chains in 1,014 cycles, keep-out and TopMetal2, SRAM places and grid shapes, and the views check. A whole sign-off with `--record` gave `SIGNOFF OPEN lemongrass_ddp_revb (not signed off): 28 passed; open: goals`, where cells_added is 1,510 against 300 on its row of signoff/pending. Setup is +0.035 ns at slow and hold +0.019 ns at fast and +0.037 ns at slow. Bench (16 of 16, 0 stall cycles, 14 cycles), coverage (99.77% of lines, 99.13% of branches), mutants (27 of 30, 19 of 20 in control), equiv, gatesim, frozen, electrical, clocks, IR (0.142% at 80.1 mW), DRC, LVS and rtl pass. core_clk's spread at slow is 0.383 ns (base 0.371). Revision B as released in 1.0 (run e09, runs/e09_revb_e08.rst) missed setup by 0.135 ns and hold by 0.262 ns, because its ECO a hung new flops on early clock leaves.
- **Run c9** built ECO a, ECO b and revision B again by `make signoff` from committed files, on the base that it had built itself (runs/c9_clean_make_signoff.rst). By sign-off's count ECO a alone adds 1,209 cells, removes 1,656, resizes 55, moves 31 and reroutes 5,447 nets; ECO b alone adds 298, resizes 1 and reroutes 965; revision B adds 1,508, removes 1,656, resizes 56, moves 31 (0.034%) and reroutes 6,274. The project's checks pass on all three. Revision B's whole sign-off gave `SIGNOFF OPEN lemongrass_ddp_revb (not signed off): 29 passed; open: goals`, with lock passed, setup +0.022 ns at slow and hold +0.019 ns at fast and +0.036 ns at slow.
- `make signoff` runs the base's sign-off beside the build and sign-off of the revisions. Run c9 (runs/c9_clean_make_signoff.rst) did so from an empty build folder, with the stops and restarts that its record lists; the whole build takes about 7 h 30 min on this machine.
- Sign-off's frozen check counts added cells without antenna diodes, counts a renamed flop as added and removed, and counts as moved any base cell that an ECO resized and legalization shifted. The revision configurations share signoff/lemongrass_ddp.common.toml with the base and take their [frozen] table and goals from signoff/lemongrass_ddp.eco.toml (at most 300 cells added and 1% of the base's instances moved). Requirement 10 allows 300 added cells for each ECO. Revision B, which applies both, is held to 300 in all, as its goal states.
- `make eco-synth` synthesizes each revision's patched RTL for equiv and keeps the base's synthesis of every module that no patch touches (scripts/eco_splice.py). scripts/eco_frozen.tcl compares SRAM places and grid shapes with the base, and `make eco-frozen-bad` shows it rejecting a moved SRAM.

Known weaknesses beyond the table:

- The tree stage's hold repair reads the placement estimate, which spreads the clock 0.62 ns at slow against 0.41 ns after extraction, so about 1,900 hold buffers go in for skews that routing does not show.
- The base's setup margin is 0.166 ns at slow. The post-route stage's later rounds cannot estimate from global routes, because some changed nets' global routes then miss a pin (RSZ-0074), and each antenna pass of a round reruns the detailed router's first passes (about 12 minutes a pass on a loaded machine).
- Antenna repair marks guides congested where the block's restored global routes overflow, and the post-route stage takes those marks off so that the detailed router runs (887 guides in trial p8). The router's violations and sign-off's DRC judge the result.
- The alignment limit: each misaligned 64-byte piece flushes its last partial beat through the rotation buffer's read port, and the burst list admits nine bursts in flight, so the buffer never absorbs its 8 KB (doc/specification.rst, Routing decisions).
- A sequence gap that jumps past a marker position leaves the stored marker position behind (doc/specification.rst, Routing decisions).
- ECO b compares no marker inside header segments, which settles review case B5 without the held pointer (doc/specification.rst, "ECO b").

