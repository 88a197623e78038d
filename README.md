# lemongrass-ddp

lemongrass-ddp is the iSCSI receive data placement engine of a single-port 10GbE storage target NIC, in IHP SG13G2 at 117.5 MHz. It takes in-order TCP payload of up to 64 offloaded connections, one 128-bit word per cycle, strips the fixed-interval markers, delineates iSCSI PDUs, checks the CRC32C header and data digests, and writes the data of accepted Data-Outs into host memory over an AXI4 write master. Headers and everything not placed go to a firmware queue, and completed tasks to a completion stream. The block is one flat level with nine SRAM macros, so sign-off's timing is the flat timing of the whole block.

![Routed layout of the base on the main line (run r32): signal wires of Metal2 (blue), Metal3 (green), Metal4 (red) and Metal5 (orange), SRAM outlines in black; power straps are left out, and the PLL keep-out is the empty north-east corner](doc/img/routed.png)

The picture is the base's routed GDS from run r32 at ba91507, drawn by `make picture`. doc/img/ecob_routed.png and doc/img/revb_routed.png are ECO b's and revision B's from run r32e3 on that base, at da1431a (`make picture-ecob`, `make picture-revb`); neither is signed off (below).

## State of the main line

The figures in this section come from run r32 (the base, at ba91507) and run r32e3 (ECO b and revision B on it, with the ECO scripts of da1431a, on ECO a's folder of run r32e), in one clean clone (runs/r30_r32_new_layout.rst), and from run r48 (runs/r48_clock_pin_mend.rst), where named. Run r48 laid the base out again from a clean clone with the same inputs and gave r32's figures at every stage and at sign-off (`SIGNOFF OPEN lemongrass_ddp`, 28 passed, goals open only on the two listed throughput misses; runs/signoff.csv unchanged by its `--record`). It then built ECO a, ECO b and revision B with the ECO scripts of fbedc23, whose post-route rounds read every register clock pin at typ on the extraction (eco/clock_slews.tcl) and move a new flop on a leaf over 0.145 ns towards the leaf's driver, with the clock tree frozen and no cell added. On revision B the first round moved ECO b's `u_delineator/marker_countdown[20]` (0.1544 ns at typ on the route stage's extraction) to 354 um from its leaf's driver; sign-off's clocks item on that revision B passed (below). ECO b alone needed no move and took 300 cells by sign-off's count, its goals item passing on cells_added. Revision B's full sign-off with `--record` has not yet run on r48's build, so its record in runs/signoff.csv is still r32e3's (listed). Release 1.2 (below) has five faults, mended on the main line after it:

- Under AWREADY backpressure, bursts went out at another burst's line, because the AW line queue had 8 entries while 16 bursts could wait for AW. Each waiting burst now keeps its line in a queue of 16 indexed like the burst list, and admission holds input once more than four bursts wait for AW.
- A first beat finished in the word after a segment end, with the connection's next segment following at once, was written one word late, so the first AW came 15 cycles after the header word. A run's last beat is now written in its own word (`pl_run_end` from the digest compactor).
- Tiny back-to-back segments of one connection kept a partial first beat from being written, so the first AW came 12 cycles after the word that completed it (28 cycles after the header word with one-byte segments). The first beat of a new cursor is now written in the cursor's second word at the latest (35f9122).
- Interleaved 64-byte pieces on a 16-byte line stalled input (455 stall cycles in 10,014 words), because the burst list's nine free entries did not cover the bursts in flight. The list now has 32 entries and a reserve of 12.
- The hand-off abstract obstructed the PLL keep-out on every layer. The final stage now cuts the keep-out out of every obstruction, and `make check-abstract` rejects an abstract that obstructs it.

Requirement 5 (one word per cycle in segments of 64 bytes or more) is missed in two cases, listed in signoff/pending with their figures (the bench of the sign-offs of r32 and r32e, the same as at b5f6783):

| case | stall cycles per input word | input rate against the 10 Gb/s line |
|---|---|---|
| interleaved 64-byte pieces 12 bytes into a line (`+test=misaligned`), all configurations | 5,688 in 10,406 words, 0.55 | 65% of the clock, 9.7 Gb/s |
| placed Data-Outs of 4 to 16 bytes in segments of 64 to 400 bytes (`+test=short_dataouts`), base and ECO b | 682 in 2,827 words, 0.24 | 81% of the clock, 12.1 Gb/s |
| the same, ECO a and revision B | 0 | 100% |

The bench passes every run on the base at ba91507 (`make ci` in a clean clone, `.ci/run` passed in 21 min on 29 December, at da1431a in a clean clone with an empty HOME in 18 min on 30 December, and at 1c3e312 in 33 min on 31 December, beside run r45's post-route rounds): workload 0 stall cycles and 14 cycles of latency, latency at segment ends and in tiny back-to-back segments 14 cycles (`+test=segment_latency`), aligned interleave 0 stall cycles (`+test=aligned_interleave`), and AWREADY holds with every byte at its address (`+test=aw_backpressure`). Coverage is 99.7% of lines and 99.0% of branches, and 90% of the mutants and 95% of the control mutants are killed. The queue probe's peaks are 26 of 32 bursts and 9 of 16 AW lines. Synthesis gives 65,710 cells (run r32) against 62,708 at release 1.2.

**The base (run r32).** `make signoff SIGNOFF_FLAGS=--record` in a clean clone at ba91507: 0 router violations, 6,982,338 um of wire, and after the post-route stage's five rounds setup +0.088 ns at slow, hold +0.001 ns at fast, shift mode +0.391 ns, no pin over its limits. Its sign-off gave `SIGNOFF OPEN lemongrass_ddp (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record`, open only on the two listed throughput misses. The layout before the first-beat mend (run r30, 22f1682) failed its sign-off on shift-mode recovery from `core_rst_n` (-0.179 ns) and on two clock pins at 153.6 ps against 150, which no post-route round judged; the post-route stage now judges shift mode in every round, splits slow clock nets and sizes up shift paths in a fourth round, and repairs hold in a fifth (ba91507).

**ECO b and revision B on the new base (run r32e3): built, timing met, not signed off.** In r32's clone at da1431a, `make -j2 signoff-revisions SIGNOFF_FLAGS=--record` under `env -i` with an empty HOME built ECO b and revision B again from their route stages on r32's final database and on ECO a's (ECO a's folder, from run r32e, was up to date). Both route stages left 0 router violations, and every revision check passed on all three folders (`make revision-checks`).

- ECO b: 301 cells added by sign-off's count against 300 (329 in run r32e2, 331 in r32e), and 14 base cells moved (0.015%). On r32's base its logic had stood up to 525 um from its taps, which took 25 branch buffers and 4 post-route buffers. Its cells now stand beside the drivers that the library has in no larger size, its pointer countdown's flops at their sums, its fanout buffers at their base drivers, and resized base drivers keep the place that legalization gives them (da1431a). The route stage then adds 288 logic cells and the 12 tap and fanout buffers that the base's full nets need. The first post-route round closed by sizing, but its hold repair added one delay cell on a base path into `u_rotation_buffer/u_rot0/u_sram/A_DIN[4]`, which met hold by 0.002 ns but lay inside the round's margin of 0.05 ns: that is the 301st cell. Setup +0.012 ns at slow and hold +0.002 ns at fast (`eco/timing.tcl`). Sign-off `--only frozen,goals,bench,placement`: `SIGNOFF PARTIAL lemongrass_ddp_eco_b (not signed off): 3 passed; open: goals`, on cells_added and the listed throughput misses; `--only equiv,clocks,slack` with its own `--out`: `PASS equiv 6 of 6`, `PASS clocks 16 of 16` (worst clock pin 129.9 ps at typ) and `PASS slack 39 of 39` (setup +0.012 / +2.803 / +3.303 ns at slow / typ / fast, hold +0.002 ns at fast). The other checks of a full sign-off were not run on ECO b, as in the Makefile's `signoff-revisions`.
- Revision B: `SIGNOFF FAIL lemongrass_ddp_revb (not signed off): 28 passed; failed: clocks; open: goals; not applicable: rebuilt, levels, faults, record`. One clock pin, of ECO b's `marker_countdown[20]` flop, reads 153.65 ps at typ against 150 ps; its leaf's driver is 330 um away. Every other check passed: equiv and rtl, setup +0.071 / +2.810 / +3.305 ns at slow / typ / fast, hold +0.001 ns at fast, DRC and LVS clean, 55.10 mW. The hold misses of run r32e2 at two SRAMs' data inputs (-0.121 ns) came from a clock delay net that ECO b's incremental global route had ripped up and built again five times as long; congestion is now allowed there, so that only the nets that the ECO changes are routed again. Revision B is therefore not signed off on the main line; release 1.2's revision B (below) stays the delivered one.

The frozen check of ECO a and revision B names only the flops that the ECOs add or rename, each group with its reason in the configuration. It passed on ECO a, ECO b and revision B in r32e3.

Every ECO script and patch is still used by the build on the new base; none was left out of it.

## Release

The current release is **1.2, commit c6fcad1**. Its files are the release, and this section, added on top of it, declares it. It holds:

- **The base, signed off.** Run c12 is `make signoff SIGNOFF_FLAGS=--record` on a fresh clone with an empty build folder, under `env -i` with an empty HOME (runs/c12_clean_make_signoff.rst). Its base sign-off gave `SIGNOFF PASS lemongrass_ddp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`. The release run, `signoff run signoff/lemongrass_ddp.toml --release` on c12's files, at d7e141a in c12's clone, gave `SIGNOFF PASS lemongrass_ddp: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with lock and record passed.
- **Revision B, built by the same run, with timing met and not signed off**, because ECO a's 300-cell budget is missed, as in release 1.1 (signoff/pending). c12's revision B sign-off gave `SIGNOFF OPEN lemongrass_ddp_revb (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record`, where cells_added is 1,526 against 300. Its release run, `signoff run signoff/lemongrass_ddp_revb.toml --release` at c6fcad1 in c12's clone (07:42 to 08:16 UTC on 28 December), gave `SIGNOFF FAIL lemongrass_ddp_revb (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults`. A release admits no open item, and cells_added is revision B's row in signoff/pending; every other check passed, lock and record too.

c12 ran the same command six times in one clone and build folder (runs/c12_clean_make_signoff.rst). The base's stages are stamped by content and were built once, at 5c8161a; its final database is byte for byte run r24's. The ECO stages that the later commits changed were built again; the last invocation ran at d7e141a. The release commit differs from d7e141a only in run records (runs/signoff.csv with revision B's rows from c12 among them), revision B's picture and signoff/pending's reasons.

Commits after c6fcad1 add only the routed sizing trial (e19fa2d: `make sizing-trial-routed`, a measurement that the build does not use, and its record) and this README. Release 1.1 (commit 408d98f) and its history are in runs/history_to_release_1_1.md.

## Targets

Main-line figures come from the sign-offs of runs r32 and r32e3, and release 1.2's from run c12. Release 1.1's figures are in runs/history_to_release_1_1.md and in the table after this one.

| target | limit | base, main line (r32) | revision B, r32e3 (ECO scripts of da1431a) | base, release 1.2 (c12) | revision B, release 1.2 (c12) |
|---|---|---|---|---|---|
| function | every bench run passes | 16 of 16 bench items, gatesim 24 of 24 | 16 of 16, gatesim 24 of 24, equiv and rtl pass | 16 of 16 bench items, gatesim 24 of 24 | 16 of 16, gatesim 24 of 24 |
| workload throughput, latency | 0 stall cycles, at most 14 cycles | 0, 14 | 0, 14 | 0, 14 | 0, 14 |
| requirement 5 in the two listed cases | 0 stall cycles | **5,688 in 10,406 words; 682 in 2,827 words** (listed) | **5,688 in 10,406 words** (listed); 0 | not measured | not measured |
| coverage | 90% of lines and branches | 99.68%, 99.00% | 99.76%, 99.13% | 99.6%, 98.9% | 99.77%, 99.13% |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| outline | 3:2, die at most 4,300,220 um2 | 2520 x 1680 um | 2520 x 1680 um | 2520 x 1680 um | 2520 x 1680 um |
| setup, func, slow / typ / fast | 0 | +0.088 / +2.805 / +3.305 ns | +0.071 / +2.810 / +3.305 ns | +0.155 / +2.626 / +3.118 ns | +0.155 / +2.622 / +3.116 ns |
| hold, func, fast / typ / slow | 0 | +0.001 / +0.017 / +0.030 ns | +0.001 / +0.018 / +0.029 ns | +0.016 / +0.036 / +0.021 ns | +0.014 / +0.035 / +0.020 ns |
| setup, shift, slow | 0 | +0.392 ns | +0.240 ns | +0.262 ns | - |
| electrical | slew, capacitance, fanout | pass | pass | pass | pass |
| clock-pin slew at typ, port skew at slow | 150 ps, 0.5 ns | 121.5 ps, 0.152 ns | **153.65 ps** (1 pin over; 154.64 ps at caf0597; 132.24 ps on r48's revision B at fbedc23, `--only clocks`), 0.157 ns | 120.1 ps, 0.165 ns | 135.1 ps, 0.159 ns |
| core_clk insertion mean, slow / fast; spread at slow | for the chip's balancing | 3.262 / 1.326 ns; 1.099 ns | 3.280 / 1.336 ns; not measured | 3.212 / 1.311 ns; 0.387 ns | 3.225 / 1.315 ns; 0.394 ns |
| power on the workload (typ) | no limit | 54.55 mW (clock 18.08) | 55.10 mW (clock 18.39) | 55.4 mW (clock 18.1) | 55.9 mW (clock 18.3) |
| clock buffers and dummy loads | no limit | 2,990 (944 sg13g2_buf_4, 1,867 sg13g2_buf_8, 179 sg13g2_buf_16), 65,859 um2, and no dummy loads | as the base | 2,776 (979 sg13g2_buf_4, 1,747 sg13g2_buf_8, 50 sg13g2_buf_16), 57,685 um2, and no dummy loads | as the base |
| hold buffers | no limit | 1,624 (1,372 at the tree stage) | - | 1,483 (1,364 at the tree stage) | - |
| ECO room (R7) | leaves of at most 6 sinks at the ECO targets | pass | - | pass | - |
| IR drop | 3% per rail | 0.110% | 0.110% | 0.101% | 0.101% |
| DRC, LVS | no marker | pass, pass | pass, pass | pass, pass | pass, pass |
| cells added, moved by the ECOs | 300, 1% of the base | - | **1,453** (open), 43 (0.046%; 0.0437% at caf0597) | - | **1,526** (open), 43 (0.048%) |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN (28 passed, goals only) | **SIGNOFF FAIL** (28 passed; failed: clocks; goals open) | SIGNOFF PASS (29 passed); release run 30 passed | SIGNOFF OPEN (29 passed, goals only), not signed off |

The base's clock buffers, hold buffers and core_clk spread on the main line come from `make power-groups` and `make clock-figures`'s commands on r32's database, run by hand in r32's clone; the late end of the spread is the AW line queue's gated registers (`u_placer/g_aw_line[3]` at 4.157 ns at slow, 102 sinks over 3.6 ns). Every figure of release 1.2 comes from run c12's sign-offs, except the clock buffers and the hold buffers of the base. Those come from `make power-groups` on run r24, whose `8_final.odb` c12 built again byte for byte (runs/r23_r24_power_recovery.rst). Sign-off's clock insertion and spread equal those of `make clock-figures` on r24 and of scripts/clock_figures.tcl on c12's revision B. The figures of release 1.1 come from runs/r22_closing_run.rst, runs/c9_clean_make_signoff.rst and runs/m01_power_by_group.rst. The block has 62,708 cells after synthesis against a planned 30,000 (`WINDOW_BYTES` 24, review case P1), which sets the 2520 x 1680 um outline.

## Before and after: release 1.1 against release 1.2

| figure | release 1.1 (r22, c9) | release 1.2 (c12, r24) |
|---|---|---|
| power on the workload (typ), base | 79.71 mW | 55.43 mW (-30.5%) |
| of which clock buffers / dummy loads / clock gates | 40.51 / 1.33 / 0.19 mW | 17.88 / 0 / 0.17 mW |
| of which registers / logic / SRAMs / hold buffers | 27.48 / 4.58 / 5.34 / 0.26 mW | 27.29 / 4.58 / 5.35 / 0.16 mW |
| of which leakage | 0.026 mW | 0.022 mW |
| power on the workload, revision B | 80.14 mW | 55.93 mW (-30.2%) |
| standard-cell area of the base (no fill, taps, diodes) | 1,526,362 um2 | 1,419,659 um2 (-7.0%) |
| clock buffers | 3,188 sg13g2_buf_16, 144,608 um2 | 2,776 (979 buf_4, 1,747 buf_8, 50 buf_16), 57,685 um2 (-60.1%) |
| dummy loads | 598, 6,909 um2 | none |
| hold buffers: tree stage / post-route / in all | 2,141 / 106 / 2,247 | 1,364 / 119 / 1,483 |
| setup, func, slow / typ / fast | +0.166 / +2.969 / +3.335 ns | +0.155 / +2.626 / +3.118 ns |
| worst max-delay check, shift, slow / typ / fast | +0.991 / +3.844 / +5.455 ns | +0.262 / +3.443 / +5.255 ns (recovery from core_rst_n) |
| hold, func and shift, fast / typ / slow | +0.016 / +0.050 / +0.032 ns | +0.016 / +0.036 / +0.021 ns |
| core_clk insertion mean, slow / typ / fast | 3.015 / 1.925 / 1.322 ns | 3.212 / 1.994 / 1.311 ns |
| core_clk spread, slow / typ / fast | 0.371 / 0.291 / 0.221 ns | 0.387 / 0.254 / 0.187 ns |
| IR drop | 0.142% | 0.101% |
| ECO a: cells added / moved | 1,209 / 31 (c9) | 1,227 / 41 (0.046%) |
| ECO b: cells added / moved | 298 / 0 (c9) | 299 / 4 (0.0045%) |
| revision B: cells added / moved | 1,508 / 31 (c9) | 1,526 / 43 (0.048%) |
| revision B: setup at slow, hold at fast | +0.022, +0.019 ns (c9) | +0.155, +0.014 ns |

The base's power by group, clock buffers and hold buffers come from `make power-groups` and `make clock-figures` (runs/m01_power_by_group.rst for r22, runs/r23_r24_power_recovery.rst for r24); everything else from the sign-offs of r22, c9 and c12.

## Closed and open

Closed:

- The five faults of release 1.2 listed above are mended in the RTL and the flow, each with a bench run or check that fails before its mend: `+test=aw_backpressure` (57 failures on release 1.2's files), `+test=segment_latency` (15 cycles on release 1.2's files, and 28 in tiny back-to-back segments on the RTL before 35f9122), `+test=aligned_interleave` (421 stall cycles on release 1.2's files), and `make check-abstract` on the abstract that release 1.2's command writes.
- The base meets every target at release 1.2, built by a clean `make signoff` (run c12: SIGNOFF PASS lemongrass_ddp, 29 passed) and released by `signoff run --release` (30 passed). On the main line the new base (run r32) meets every target but the two listed throughput misses (SIGNOFF OPEN, 28 passed, goals open only on them).
- Power on the workload is 55.4 mW against release 1.1's 79.7 mW (-30.5%), and the clock buffers take 57,685 um2 against 144,608 um2 (-60%), beyond the aims of 20% and half. The clock network's power fell from 42.0 to 18.1 mW by sign-off's split. The tree has no dummy loads, and 1,483 hold buffers against 2,247.
- The leaves of the ECO target registers keep at most 6 sinks (review case R7), and the other leaves take up to 8.
- At release 1.2, revision B was rebuilt on that base by the same run, with every check passed but the cell budget: setup +0.155 ns at slow, hold +0.014 ns at fast, 55.9 mW (runs/e12_ecos_on_r24.rst, runs/c12_clean_make_signoff.rst).
- The frozen check of ECO a and revision B names only the flops that the ECOs add or rename, with the reason for each group, and passed on ECO a, ECO b and revision B in run r32e3.
- Revision B on r32's base meets hold at every corner (+0.001 ns at fast in r32e3): the SRAM data inputs that missed by 0.121 ns in r32e2, behind a clock delay net that ECO b's incremental global route had ripped up, now meet it, and equiv and rtl pass on revision B.
- The hold margins are measured (run h13, `make hold-correlation`): from the tree stage's global routes to the extraction the median endpoint loses 0.005 ns at fast and 0.020 ns at slow, which the tree stage's 0.03 ns covers; the flow's extraction equals sign-off's parasitics at every endpoint.

Open:

- Closed in run r48: revision B's clock pins. ECO b's `u_delineator/marker_countdown[20]`, which stands at its sum and read 154.64 ps at typ in the clean `make signoff` at caf0597, was moved by the first post-route round (eco/postroute.tcl, CLOCK-PIN SLEW) and reads 132.24 ps at typ, the worst of 11,455 register clock pins, in `signoff run signoff/lemongrass_ddp_revb.toml --only clocks,slack` on r48's revision B (clocks 16 of 16 items in func and shift mode, slack 39 of 39; setup +0.006 ns at slow, hold +0.001 ns at fast); its two pending rows are removed. `--only frozen,goals,bench,placement` on it passed placement, frozen and bench, with goals open on the listed rows only (cells_added 1,441; 0.044773% of the base's cells moved). Revision B's full sign-off has not run on this build: the other checks (equiv, rtl, DRC, LVS, power and the rest) are not yet judged on it, and release 1.2's revision B stays the delivered one.
- **Revision B's record is stale**, listed in signoff/pending: runs/signoff.csv holds revision B's figures of run r32e3 (da1431a's ECO scripts; `cells_moved_pct` 0.045843%, against 0.043711% in the clean `make signoff` at caf0597). Run r48 built revision B with the scripts of fbedc23, but its full sign-off with `--record` has not run yet, so the rows are not renewed.
- Closed in run r48: ECO b takes 300 cells by sign-off's count on the new base (288 logic cells and 12 tap and fanout buffers; its post-route rounds added none, since they repair hold only where an endpoint misses it), 0.0139% of the base's cells moved; `signoff run --only frozen,goals,bench,placement` passed placement, frozen and bench, and goals on cells_added and cells_moved_pct, and its pending row is removed. `--only equiv,clocks,slack`: PASS on all three (setup +0.011 ns at slow, hold +0.002 ns at fast).
- ECO b's detailed routing still builds again 23 to 30 of the base's 3,060 clock nets beside its new wires (ECO b's route stage counts them; in a trial they changed by up to twice their wire). No check judges it beyond the clocks and slack items.
- `eco/timing.tcl` counts 5 and 6 pins over their slew, capacitance or fanout limits on ECO b's and revision B's final databases in r32e3, where sign-off's electrical item passed revision B. The difference was not looked into.
- **Requirement 5 is missed** for interleaved pieces off a 16-byte line (0.55 stall cycles per word, 9.7 Gb/s) and, in the base, for sustained placed Data-Outs of 4 to 16 bytes (0.24 per word, 12.1 Gb/s), as listed in signoff/pending. Revision B meets the second case.
- The burst list's reserve of 12 rests on the bench: words past admission closed at most 6 bursts in any run (`make queue-probe` at b5f6783: peak 26 of 32 in `+test=misaligned`, against an admission limit of 20). It is not proven. The AW line queue peaks at 9 of 16, under AWREADY holds.
- **Placed utilization is 51.8%** of the free area against the floorplan check's band of 41% to 51% (`make check-floorplan` in CI at b5f6783), after the burst list's growth. The item stands open in signoff/floorplan_open, which `make check-floorplan` reads, and the outline may grow to the locked 2540 x 1693 um in the next layout.
- The burst list of 32 entries and the AW line queue add 3,132 cells at synthesis (65,840 against 62,708). A first form that kept each line in its list entry gave 68,347 cells and overflow in the tree stage's global route, and was dropped (runs/r27_mended_placer.rst).
- A clean `make signoff` is slow on the host of run r45: scaled from the stages that ran there, the base takes about seven hours to its final database and the whole command about thirteen, since ECO a, revision B on it and revision B's sign-off follow in a chain (an estimate, not a measured run). The stages are stamped by content, so a build folder that is kept goes on from the last stage that finished; the five post-route rounds are one stage, and each round writes `7_postroute.odb`, from which a later round can be run by hand with the Makefile's command.
- **ECO a's 300-cell budget**, and revision B's with it, stays missed and listed in signoff/pending: 1,151 cells by sign-off's count in r32e and revision B's 1,453 in r32e3 (1,227 and 1,526 in c12), as in releases 1.1 and 1.2.
- **Sizing recovery of the logic is not in the flow.** Downsizing 3,837 cells off the critical paths saves 20,924 um2 and, on the base's wires, an estimated 1.27 mW (run m02). Routed again and judged by sign-off (trial sz13, `make sizing-trial-routed`), it gives 55.26 mW against 55.43 (-0.3%) and misses shift-mode recovery by 0.731 ns on 97 reset endpoints, setup by 0.012 ns and the slew or capacitance limit on 13 pins (runs/m02_sizing_trial.rst).
- Setup at slow on the base is +0.088 ns (r32), and hold at fast +0.001 ns; ECO b reads +0.012 ns at slow and revision B +0.071 ns (r32e3): the margins are thin, though met.
- core_clk's spread at slow is 1.099 ns on r32's base (0.387 ns at release 1.2), with a mean insertion of 3.262 ns. The late end is the AW line queue's gated registers behind the clock nets that the post-route rounds split (`u_placer/g_aw_line[3]` at 4.157 ns, 102 sinks over 3.6 ns). Timing is met at every corner with it, but the tree stage does not balance these groups.
- The h13 measurement shows a 1% tail of 0.19 ns (fast) and 0.35 ns (slow) per endpoint between global routes and extraction, which no margin covers; the post-route stage repairs it.
- The resizer's messages give fewer hold buffers than the databases hold (88 against 1,364 at the tree stage in c12); the figures here are the databases'. The cause was not looked into.
- The ECO scripts' own count of nets routed again counts the first post-route round twice when that stage runs again without its route stage (c12: 5,576 against sign-off's 5,434 for ECO a). Sign-off's counts are the ones given.
- The locked tb/pending is not copied, since sign-off allows one list. `signoff run --only lock` passes.

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform and the kit's SRAM views, Yosys with read_slang, Verilator, Icarus Verilog and KLayout with its Python module.

- `make ci` is the test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, the queue probe (`make queue-probe`: every bench run again with the placer's six queues watched for overflow, and their peaks), the flow through placement, `signoff run --early` on the placed database, the floorplan check with its bad input, the abstract check with its bad inputs on an abstract of the placed database, and the ECO rounds' reading of the clock-slew report on one good and five bad reports (`make check-clock-slew-report`).
- `make signoff` rebuilds everything from a clean checkout. It builds the base to GDS and the hand-off views (`make views`: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF per corner, SDC per mode), runs the project's own checks (`make checks`) and the base's sign-off, and builds, checks and signs off ECO a, ECO b and revision B (`make revisions`, `make revision-checks`, `make signoff-revisions`). `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. In run c12 the base took 2 h 9 min to its views; its last invocation, which rebuilt both ECOs' post-route rounds and everything after them and signed off all four configurations, took 1 h 57 min with two job slots. On the host of run r45 the base took 2 h 46 min to its detailed route and 81 minutes for the first of its five post-route rounds, against 1 h 44 min and 45 minutes in run r32, at the same eight threads a step.
- Stages: `make synth floorplan scan pdn place resize stitch cts groute route postroute final gds views`. Each reruns when the content of its inputs changes. `build/` may be a link to a cache folder.
- Reports: `make clock-figures` (insertion and spread per mode and corner), `make power-groups` (power and area by cell group from the base's power check, and the hold buffers of each stage), `make hold-correlation` (hold slack per endpoint between the parasitics of each hold repair and those that judge it, runs/h13_hold_correlation.rst), `make sizing-trial` and `make sizing-trial-routed` (the sizing-recovery trial of runs/m02_sizing_trial.rst, on the base's wires and routed again), `make eco-cones`, `make eco-leaves`, `make picture`, `make picture-ecob` and `make picture-revb`.

## Repository

- `rtl/`: SystemVerilog, one module per file, package `ddp_pkg` (`WINDOW_BYTES`).
- `model/`, `tb/`: the reference model and the self-checking testbench, and the gate-level benches for the reset and scan checks.
- `flow/`: constraints by mode (`flow/sdc/`), ORFS synthesis settings and the block's own Tcl stages.
- `scripts/`: the project's own checks, reports, trials and pictures.
- `signoff/`: the sign-off configurations of the base and of the revisions, the locked limits, the IR-drop feed points and the open items (`signoff/pending`).
- `eco/`: revision B, as patches and ECO scripts on the base's final database.
- `doc/`: specification, interface, integration notes and the design review table.
- `runs/`: the run table, the sign-off figures and a record of each run that decided something.
