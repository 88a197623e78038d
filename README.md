# lemongrass-ddp

lemongrass-ddp is the iSCSI receive data placement engine of a single-port 10GbE storage target NIC, in IHP SG13G2 at 117.5 MHz. It takes in-order TCP payload of up to 64 offloaded connections, one 128-bit word per cycle, strips the fixed-interval markers, delineates iSCSI PDUs, checks the CRC32C header and data digests, and writes the data of accepted Data-Outs into host memory over an AXI4 write master. Headers and everything not placed go to a firmware queue, and completed tasks to a completion stream. The block is one flat level with nine SRAM macros, so sign-off's timing is the flat timing of the whole block.

![Routed layout of the base, runs r24 and c12: signal wires of Metal2 (blue), Metal3 (green), Metal4 (red) and Metal5 (orange), SRAM outlines in black; power straps are left out, and the PLL keep-out is the empty north-east corner](doc/img/routed.png)

The picture is the routed GDS of run r24, drawn by `make picture`; run c12's clean build gave the same final database byte for byte. doc/img/revb_routed.png is revision B's from run c9, on release 1.1's base.

## Release

The current release is **1.1, commit 408d98f**. It holds the base, signed off (runs r22 and c9), and revision B, built by a clean `make signoff` (run c9) with timing met and **not signed off**, because ECO a's 300-cell budget is missed (signoff/pending). Its history is in runs/history_to_release_1_1.md.

Main has moved on since then, and release 1.2 is not declared yet:

- **Base.** The clock tree and the tree stage's hold repair were reworked to recover power and area (runs/m01_power_by_group.rst, runs/r23_r24_power_recovery.rst). Run c12, a clean `make signoff SIGNOFF_FLAGS=--record` from an empty build folder (runs/c12_clean_make_signoff.rst), built the base at 5c8161a and signed it off: `SIGNOFF PASS lemongrass_ddp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`. Its final database is byte for byte run r24's. The release run on c12's files, `signoff run signoff/lemongrass_ddp.toml --release`, gave `SIGNOFF PASS lemongrass_ddp: 30 passed; not applicable: frozen, rebuilt, levels, faults`.
- **Revision B.** On the new base, the ECO scripts needed four changes (run e12 and run c12). With them, ECO b alone is built and meets timing. ECO a's post-route round stopped in detailed routing with DRT-0218 on one base tie net, in three invocations of c12; 8adb2cf is the fix under test. So revision B is **not rebuilt** on the new base yet. Until a run shows otherwise, main's `make signoff` is known to build and sign off the base, and not known to finish revision B. Release 1.2 waits for revision B's sign-off in a clean `make signoff`.

## Targets

| target | limit | base, main (c12 = r24) | ECO b alone, main (c12) | base, release 1.1 (r22) | revision B, release 1.1 (c9) |
|---|---|---|---|---|---|
| function | every bench run passes | 16 of 16 bench items, gatesim 24 of 24 | 16 of 16 bench items | 16 of 16 bench items, gatesim 24 of 24 | 16 of 16, gatesim 24 of 24 |
| throughput, latency | 0 stall cycles, at most 14 cycles | 0, 14 | 0, 14 | 0, 14 | 0, 14 |
| coverage | 90% of lines and branches | 99.6%, 98.9% | - | 99.6%, 98.9% | 99.77%, 99.13% |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 in control | - | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| outline | 3:2, die at most 4,300,220 um2 | 2520 x 1680 um | 2520 x 1680 um | 2520 x 1680 um | 2520 x 1680 um |
| setup, func, slow / typ / fast | 0 | +0.155 / +2.626 / +3.118 ns | +0.146 ns at slow (flow's extraction) | +0.166 / +2.969 / +3.335 ns | +0.022 ns at slow |
| hold, func, fast / typ / slow | 0 | +0.016 / +0.036 / +0.021 ns | +0.008 / - / +0.021 ns (flow's extraction) | +0.016 / +0.050 / +0.032 ns | +0.019 / - / +0.036 ns |
| electrical | slew, capacitance, fanout | pass | - | pass | pass |
| clock-pin slew at typ, port skew at slow | 150 ps, 0.5 ns | 120.1 ps, 0.165 ns | - | 121.2 ps, 0.123 ns | pass |
| core_clk insertion mean, slow / fast; spread at slow | for the chip's balancing | 3.212 / 1.311 ns; 0.387 ns | - | 3.015 / 1.322 ns; 0.371 ns | 3.032 / 1.330 ns; 0.383 ns |
| power on the workload (typ) | no limit | 55.4 mW (clock 18.1) | - | 79.7 mW (clock 42.0) | 80.1 mW |
| clock buffers and dummy loads | no limit | 2,776 (979 sg13g2_buf_4, 1,747 sg13g2_buf_8, 50 sg13g2_buf_16), 57,685 um2, and no dummy loads | as the base | 3,188 sg13g2_buf_16, 144,608 um2, and 598 dummy loads, 6,909 um2 | as the base |
| hold buffers | no limit | 1,483 (1,364 at the tree stage) | - | 2,247 (2,141 at the tree stage) | as the base |
| ECO room (R7) | leaves of at most 6 sinks at the ECO targets | pass | - | pass | - |
| IR drop | 3% per rail | 0.101% | - | 0.142% | 0.142% |
| DRC, LVS | no marker | pass, pass | - | pass, pass | pass, pass |
| cells added, moved by the ECOs | 300, 1% of the base | - | 299, 4 (0.0045%); frozen passed | - | **1,508** (open), 31 (0.034%) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS lemongrass_ddp: 29 passed (c12); release run 30 passed | SIGNOFF PARTIAL (frozen, placement, bench, goals passed) | SIGNOFF PASS (c9, 29 passed; release run 30 passed) | SIGNOFF OPEN (29 passed, goals only), not signed off |

The base's figures come from run c12's sign-off at 5c8161a, whose final database is byte for byte run r24's. Insertion and spread, the clock buffers and the hold buffers come from `make clock-figures` and `make power-groups` on r24 (runs/r23_r24_power_recovery.rst). ECO b's counts come from `signoff run signoff/lemongrass_ddp_eco_b.toml --only frozen,goals,bench,placement` on c12's ECO b, which is what `make signoff-revisions` runs for an ECO alone. Its slack comes from `eco/timing.tcl` on the flow's extraction, since sign-off times only revision B in full. The figures of r22 and c9 come from runs/r22_closing_run.rst, runs/c9_clean_make_signoff.rst and runs/m01_power_by_group.rst. The block has 62,708 cells after synthesis against a planned 30,000 (`WINDOW_BYTES` 24, review case P1), which sets the 2520 x 1680 um outline.

## Closed and open

Closed:

- The base meets every target at main, built by a clean `make signoff` (run c12, SIGNOFF PASS lemongrass_ddp, and the release run's 30 passed), with the reworked clock tree.
- Power on the workload is 55.4 mW against release 1.1's 79.7 mW (-30.5%), and the clock buffers take 57,685 um2 against 144,608 um2 (-60%), beyond the aims of 20% and half. The clock network's power fell from 42.0 to 18.1 mW by sign-off's split. The tree has no dummy loads, and 1,483 hold buffers against 2,247.
- The leaves of the ECO target registers keep at most 6 sinks (review case R7), and the other leaves take up to 8.
- ECO b alone is rebuilt on the new base with 299 cells of its 300, 4 cells moved, and timing met on the flow's extraction (run c12).

Open:

- **Revision B is not rebuilt on the new base.** ECO a's post-route round stopped in detailed routing with `[ERROR DRT-0218] Guide is not connected to design for net net6632`, a base tie net to which ECO a adds a load (run c12, three invocations). A retry that destroyed the net's wires and routed it again did not help. Since 8adb2cf the net takes back the guides that ECO a's route stage gave it. In a trial the router then went past the error, and c12's fourth invocation runs with that change. Until revision B is rebuilt and signed off, release 1.1's revision B stands, and release 1.2 is not declared.
- ECO a's 300-cell budget, and revision B's with it, stays missed and listed in signoff/pending. c12's ECO a came to 1,180 cells by its own count before its post-route round, against 1,187 on release 1.1's base.
- Sizing recovery of the logic (run m02) is a trial only. Downsizing 3,837 cells off the critical paths saves 20,924 um2 and an estimated 1.27 mW (2.3%), with setup at slow unchanged at +0.155 ns. It is not in the flow, because the swapped cells' nets must be routed again.
- Setup at slow on the base is +0.155 ns, 0.011 ns below r22's +0.166 ns.
- core_clk's mean insertion at slow is 3.212 ns, 0.197 ns above r22's, and its spread at slow 0.387 ns against 0.371. The tree stage still balances the gated groups before it moves the SRAM clock pins; a post-route step catches the result.
- The tree stage's 0.03 ns hold margin on the global routes comes from experience, not from a correlation study.

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform and the kit's SRAM views, Yosys with read_slang, Verilator, Icarus Verilog and KLayout with its Python module.

- `make ci` is the test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check with its bad input.
- `make signoff` rebuilds everything from a clean checkout. It builds the base to GDS and the hand-off views (`make views`: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF per corner, SDC per mode), runs the project's own checks (`make checks`) and the base's sign-off, and builds, checks and signs off ECO a, ECO b and revision B (`make revisions`, `make revision-checks`, `make signoff-revisions`). `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. Run c9 took about 7 h 30 min with two job slots; in run c12 the base took 2 h 9 min to its views.
- Stages: `make synth floorplan scan pdn place resize stitch cts groute route postroute final gds views`. Each reruns when the content of its inputs changes. `build/` may be a link to a cache folder.
- Reports: `make clock-figures` (insertion and spread per mode and corner), `make power-groups` (power and area by cell group from the base's power check, and the hold buffers of each stage), `make sizing-trial` (runs/m02_sizing_trial.rst), `make eco-cones`, `make eco-leaves`, `make picture` and `make picture-revb`.

## Repository

- `rtl/`: SystemVerilog, one module per file, package `ddp_pkg` (`WINDOW_BYTES`).
- `model/`, `tb/`: the reference model and the self-checking testbench, and the gate-level benches for the reset and scan checks.
- `flow/`: constraints by mode (`flow/sdc/`), ORFS synthesis settings and the block's own Tcl stages.
- `scripts/`: the project's own checks, reports and pictures.
- `signoff/`: the sign-off configurations of the base and of the revisions, the locked limits, the IR-drop feed points and the open items (`signoff/pending`).
- `eco/`: revision B, as patches and ECO scripts on the base's final database.
- `doc/`: specification, interface, integration notes and the design review table.
- `runs/`: the run table, the sign-off figures and a record of each run that decided something.
