# lemongrass-ddp

lemongrass-ddp is the iSCSI receive data placement engine of a single-port 10GbE storage target NIC, in IHP SG13G2 at 117.5 MHz. It takes in-order TCP payload of up to 64 offloaded connections, one 128-bit word per cycle, strips the fixed-interval markers, delineates iSCSI PDUs, checks the CRC32C header and data digests, and writes the data of accepted Data-Outs into host memory over an AXI4 write master. Headers and everything not placed go to a firmware queue, and completed tasks to a completion stream. The block is one flat level with nine SRAM macros, so sign-off's timing is the flat timing of the whole block.

![Routed layout of run r20: signal wires of Metal2 (blue), Metal3 (green), Metal4 (red) and Metal5 (orange), SRAM outlines in black; power straps are left out, and the PLL keep-out is the empty north-east corner](doc/img/routed.png)

The picture is the routed GDS of run r20 (4980a0d), drawn by `make picture` (scripts/gds_picture.py). doc/img/placement.png shows the placed units of run r14 in colour, on the same floorplan.

## Status

The design is **not signed off**. The table gives the figures of run r20 (4980a0d, RTL b129a35), the latest whole `make signoff` on a clean clone, unless a row names another run. Run r16 (7e71638) is the last whole run that met setup, on the RTL before the end update queue fix.

- r20 (runs/r19_r20_closing_attempts.rst) gave `SIGNOFF FAIL ... 27 passed; failed: slack`. Setup misses by 0.511 ns at slow in func on 20 endpoints, all from the delineator's `dl_data` registers to the digest compactor's CRC partial sums. Every other check passes, among them electrical, clocks, equiv, rtl, DRC, LVS, routing, antenna, gatesim and IR drop (0.141%). runs/signoff.csv holds r20's figures.
- Cause: the post-route rounds estimated each net that they changed from placement, which read a third to two thirds of the extracted load on those long nets, so they sized and buffered too weakly. The post-route stage was reworked on r20's route in trials p4 to p13 (runs/p04_p13_postroute_estimate.rst). Its first round now estimates its changes from their global routes. Later rounds estimate from placement, because after a round some changed nets' global routes no longer reach every pin and the resizer stops on them (RSZ-0074). The third round sizes cells on the worst setup paths with `replace_cell` on the extraction, which keeps each net's extracted parasitics.
- On r20's route the reworked stage reads, after extraction, -0.811 ns setup before round 1, -0.364 ns after it, -0.192 ns after round 2 and +0.166 ns after round 3, with hold +0.016 ns at fast and no slew or capacitance miss (trials p8, p12 and p13).
- Trial t13 (ad63502) ran the final stage, the GDS and a whole `signoff run` on that database: `SIGNOFF FAIL lemongrass_ddp (not signed off): 28 passed; failed: record`. Every check of the design passes, slack included: setup +0.166 ns at slow func (typ +2.969, fast +3.335), hold +0.016 ns at fast (typ +0.050, slow +0.032), electrical, clocks (clock-pin slew 121 ps, port skew 0.155 ns), equiv, rtl, DRC (0 markers, 55 min), LVS, routing, antenna, gatesim and IR drop (0.142%). The record check fails only because runs/signoff.csv holds r20's setup slack, which a trial does not renew. t13 is not a clean run: it joins the rounds of trials p8, p12 and p13, and p8's first round did not yet keep the nets with an incomplete global route out of the repairs.
- No clean-checkout run of the reworked stage exists yet. Clean runs of each step were started and stopped while the trials went on, since none could finish within the working session. The closing `make signoff SIGNOFF_FLAGS=--record` is the next run.

RTL freeze was declared at **bb38e30**. The RTL changed after it at dfaee55, for two faults that `+test=digests` found, and at 6a7aadb and b129a35, for the two faults that `+test=short_pdus +end_burst` found.

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | no stall for segments of 64 bytes and more | `rx_stall_cycles` 0 over 15,408 words | bench `+test=workload`, r20 |
| latency | at most 14 cycles, digest word to AW | 14 cycles | bench `+test=workload`, r20 |
| alignment limit (R3) | measured, no bound | 5,757 stall cycles in 10,406 words (0.55 per word) | bench `+test=misaligned`, r20 |
| function | every bench run passes | 16 of 16 bench items, with `+end_burst` in the short_pdus run; gatesim 24 of 24 on the final netlist | signoff bench and gatesim, r20 |
| coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | signoff coverage, b129a35 |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 19 of 20 in control logic | signoff mutants, b129a35 |
| size | about 30,000 cells | **62,708 cells** (53,896 without buffers and ties), `WINDOW_BYTES` 24; 90,536 placed instances with the tree, repair buffers and antenna cells | signoff size, r20 |
| outline | 3:2 with a 250 x 250 um keep-out at the north-east corner; die at most 4,300,220 um2 | 2520 x 1680 um (4,233,600 um2), nothing on TopMetal2 or in the keep-out | signoff goals, `make check-keepout`, r20 |
| utilization | 46% at the start | 47.6% placed, 67.1% routed as sign-off counts it (cells over the core less macros) | floorplan check and signoff placement, r16 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, no signal above | floorplan check, r16 |
| routing | no DRC marker | 0 router violations, 0 antenna nets | signoff routing and antenna, r20 |
| clock tree | fanout 8, leaves of 6 at the ECO targets | no clock net above 8 loads; core_clk insertion 3.018 / 1.926 / 1.322 ns mean, spread 0.382 / 0.294 / 0.223 ns at slow / typ / fast (r15: 0.755 / 0.517 / 0.402); ring_clk spread 0.484 ns at slow behind one post-route clock split; clock-pin slew 117.5 ps; port skew 0.162 ns | `make clock-figures` and signoff clocks, r20 |
| ECO room (R7) | free sinks and leaf slew at the ECO targets | leaves of at most 6 sinks at every target; slow leaf slew 0.055 ns with two more sinks on every probed leaf | `make eco-leaves`, r20 |
| grid and macros (R8) | signoff grid and macros checks | pass | r20 |
| IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | 0.141% (1.7 mV) on VSS and 0.117% on VDD at 79.7 mW | signoff ir and power, r20 |
| DRC, LVS | no marker | DRC pass (main and extra rules, 0 markers, 52 min), LVS pass | signoff drc and lvs, r20 |
| signoff timing | setup and hold 0 in func and shift at every corner | **missed**: setup -0.511 ns at slow func on 20 endpoints (typ +2.97, fast +3.33; shift +0.987 at slow), hold +0.016 ns at fast (+0.044 typ, +0.023 slow). r16 met setup at +0.053 ns on the RTL before the fix | signoff slack, r20 |
| electrical | slew, capacitance, fanout | pass | signoff electrical, r20 |
| rtl check | final netlist equal to the RTL | pass | signoff rtl, r20 |

The outline is larger than the plan's 2000 x 1333 um because the measured cell area is about twice the planned one (review table, case P1). The die limit of 4,300,220 um2 is the 3:2 outline at 46% of r11's placed standard-cell area with the keep-out, and the block runs on 2520 x 1680 um inside it.

Revision B is not signed off. Its records are runs/t01 to t03 (trial syntheses) and runs/e01 to e06 (ECO scripts).

- Both ECOs are specified (doc/specification.rst and doc/interface.rst, "Revision B"). Each is a set of patches in eco/ with its own bench runs, and 16 of 16 bench items pass on each ECO's sources and on revision B's.
- Worst setup slack at slow through each ECO's cone on r20 (`make eco-cones`): ECO a +0.372 ns (task entry to the accept decision), ECO b +0.055 ns (into the delineator's section registers).
- ECO b (`make eco-b`, eco/b.tcl and eco/b/postroute.tcl, runs/e06_eco_b_t13.rst) on trial t13's final database adds 298 cells by sign-off's count (312 by the script's, 14 of them antenna diodes), resizes one base cell and moves and removes none. It routes clean. Sign-off's frozen, equiv, bench, placement, goals, electrical and slack checks pass on it, with setup +0.009 ns at slow on `ev_marker_mismatch` and hold +0.015 ns at fast. A whole `signoff run` on it gave `SIGNOFF FAIL lemongrass_ddp_eco_b (not signed off): 29 passed; failed: record`. DRC, LVS, rtl, gatesim, mutants and IR drop (0.142%) passed, and the record check failed only because runs/signoff.csv had no row for the revision. A run with `--record` has since written those rows, and record passes against them, but no single whole run has yet printed SIGNOFF PASS for ECO b. The margin of 0.009 ns is small, so a new base can miss again.
- ECO a has missed the budget in two attempts. The first patch gave 2,191 added cells as a script (e03.1 on r19's route), because every end update queue slot gained a third source. The lean patch (runs/t03_eco_a_lean.rst) keeps one push port, but as a script on r20 (`make eco-a`, runs/e05_eco_a_lean_script.rst) it adds 650 cells (636 by sign-off's count), misses setup at slow by 10.18 ns on the new count path and hold at fast by 0.15 ns, while equiv and frozen pass. About 1,360 cells of new logic need stand-ins among the freed base cells, which lie up to 200 um away, and repair adds about 400 buffers. A third attempt needs a shorter count path in the RTL.
- `make revb`, `make revision-checks` and `make signoff-revisions` are written but have not run, and `make signoff` does not build the revisions yet.
- Sign-off's frozen check counts added cells without antenna diodes, counts a renamed flop as added and removed, and counts as moved any base cell that an ECO resized and legalization shifted. The revision configurations share signoff/lemongrass_ddp.common.toml with the base and take their [frozen] table and goals from signoff/lemongrass_ddp.eco.toml (at most 300 cells added and 1% of the base's instances moved). Requirement 10 allows 300 added cells for each ECO. Revision B, which applies both, is held to 300 in all, as its goal states.
- `make eco-synth` synthesizes each revision's patched RTL for equiv and keeps the base's synthesis of every module that no patch touches (scripts/eco_splice.py). scripts/eco_frozen.tcl compares SRAM places and grid shapes with the base, and `make eco-frozen-bad` shows it rejecting a moved SRAM.

Known weaknesses beyond the table:

- The fixed end update queue passed every check of r20, and none of r20's failing paths runs through it.
- The tree stage's hold repair reads the placement estimate, which spreads the clock 0.62 ns at slow against 0.41 ns after extraction, so about 1,900 hold buffers go in for skews that routing does not show.
- The reworked post-route stage has closed only a trial (t13), not yet a clean run. Its later rounds cannot estimate from global routes, because some changed nets' global routes then miss a pin (RSZ-0074), and each antenna pass of a round reruns the detailed router's first passes (about 12 minutes a pass on a loaded machine).
- Antenna repair marks guides congested where the block's restored global routes overflow, and the post-route stage takes those marks off so that the detailed router runs (887 guides in trial p8). The router's violations and sign-off's DRC judge the result.
- The alignment limit: each misaligned 64-byte piece flushes its last partial beat through the rotation buffer's read port, and the burst list admits nine bursts in flight, so the buffer never absorbs its 8 KB (doc/specification.rst, Routing decisions).
- A sequence gap that jumps past a marker position leaves the stored marker position behind (doc/specification.rst, Routing decisions).
- On ECO a's lean sources one mutant of the new logic survives (the push held at 1 in one term of `eq_push_at`), and no test has been added for it yet (runs/t03_eco_a_lean.rst).
- ECO b compares no marker inside header segments, which settles review case B5 without the held pointer (doc/specification.rst, "ECO b").

## Layout

- `rtl/`: SystemVerilog, one module per file, package `ddp_pkg` (`WINDOW_BYTES`).
- `model/`, `tb/`: the reference model and the self-checking testbench, and the gate-level benches for the reset and scan checks.
- `flow/`: constraints by mode (`flow/sdc/`), ORFS synthesis settings and the block's own Tcl stages: floorplan, scan replacement, power grid, placement, setup repair, scan stitching, clock tree, global and detailed routing, repair on extracted parasitics, final database and views.
- `scripts/`: the project's own checks and pictures.
- `signoff/`: the sign-off configurations of the base and of the revisions, the locked limits, the IR-drop feed points and the open items (`signoff/pending`).
- `doc/`: specification, interface, integration notes and the design review table.
- `eco/`: revision B: the patches of RTL, model, testbench and bench list, one folder an ECO, applied to a copy by scripts/eco_apply.sh, and the ECO scripts on the base's final database with the added logic as SystemVerilog modules.
- `runs/`: the run table and a record of each run that decided something.

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform and the kit's SRAM views, Yosys with read_slang, Verilator, Icarus Verilog and KLayout with its Python module.

- Test command (CI): `make ci`, which runs `signoff run signoff/lemongrass_ddp.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check with its bad-input test.
- `make signoff` rebuilds everything from a clean checkout to the GDS and the hand-off views (`make views`: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF per corner, SDC per mode), runs the project's own checks (`make checks`: feed points, final floorplan check, four-state reset simulation, scan shift through every chain, keep-out and TopMetal2 on the GDS, ECO clock leaves, the comparison of SRAM places and grid shapes that the revisions use, each with the bad input it must reject) and then `signoff run` in full (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv). Run r16 took 2 h 24 min on 8 threads, 48 minutes of it in sign-off's DRC, and r20 4 h 59 min on a machine shared with other runs (1 h 47 min in the route, 1 h 36 min in the post-route rounds, 52 minutes in DRC).
- Stages: `make synth floorplan scan pdn place resize stitch cts groute route postroute final gds views`. `make clock-figures` prints insertion and spread of both trees per mode and corner from the extracted parasitics, `make eco-cones` the worst setup slack through the revision B cones, `make picture` draws doc/img/routed.png, and `make eco-src` writes the patched sources of each ECO and of revision B to build/eco/. Each reruns when the content of its inputs changes. `build/` may be a link to a cache folder.

The clock report (flow/clock_report.tcl, in the tree and final stages) prints insertion delay and spread of both trees with the SRAM clock pins; it has no bar of its own, since signoff's clocks check judges skew.
