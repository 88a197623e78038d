# lemongrass-ddp

lemongrass-ddp is the iSCSI receive data placement engine of a single-port 10GbE storage target NIC, in IHP SG13G2 at 117.5 MHz. It takes in-order TCP payload of up to 64 offloaded connections, one 128-bit word per cycle, strips the fixed-interval markers, delineates iSCSI PDUs, checks the CRC32C header and data digests, and writes the data of accepted Data-Outs into host memory over an AXI4 write master. Headers and everything not placed go to a firmware queue, and completed tasks to a completion stream. The block is one flat level with nine SRAM macros, so sign-off's timing is the flat timing of the whole block.

![Routed layout of run r13: Metal2 blue, Metal3 green, Metal4 red, Metal5 orange, TopMetal1 brown; the PLL keep-out is the empty north-east corner](doc/img/routed.png)

The picture is the routed GDS of run r13 (72eeb8d). doc/img/placement.png shows the placed units of run r14 in colour, with the wider SRAM channels.

## Status

The design is **not signed off**. `make signoff` rebuilt everything from a clean checkout of 72eeb8d to the GDS and the hand-off views, ran the project's own checks and then `signoff run` in full with `--record` (run r13, runs/r13_clean_checkout_signoff.rst; its figures are in runs/signoff.csv). Of the 29 groups that apply, 23 pass, DRC, LVS and IR drop among them, and every project check passes. The misses are setup and hold, slew and capacitance, clock-pin slew and the rtl check, each in `signoff/pending` with its figure and cause. With that list, the failing groups of r13 read OPEN (`signoff run --only antenna,electrical,slack,clocks,rtl,record`, run on r13's layout).

RTL freeze is declared at **bb38e30**. Since then the RTL changed once, at dfaee55, for the two faults that the bench run `+test=digests` found (a marker whose second copy starts a word gave no pointer, and `PDU_COUNT` counted starts in words discarded after a header digest error). Later RTL changes need a reason from a report, a review or a failing test.

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | no stall for segments of 64 bytes and more | `rx_stall_cycles` 0 over 15,408 words | bench `+test=workload`, r13 (dfaee55) |
| latency | at most 14 cycles, digest word to AW | 14 cycles | bench `+test=workload`, r13 |
| alignment limit (R3) | measured, no bound | 5,757 stall cycles in 10,406 words (0.55 per word), every stall from the burst list | bench `+test=misaligned`, r13 |
| function | every bench run passes | 12 of 12 runs; gatesim 24 of 24 on the synthesized and final netlists | signoff bench and gatesim, r13 |
| coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | signoff coverage, r13 |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 19 of 20 in control logic | signoff mutants, r13 |
| placed timing (milestone bound) | WNS within 0.43 ns | -1.38 ns after placement on sign-off's parasitics, -0.07 ns after setup repair | r13 (72eeb8d) |
| size | about 30,000 cells | **61,733 cells** (52,978 without buffers and ties), 0.993 mm2 without them, 10,286 flip-flops, `WINDOW_BYTES` 24 | r13 synthesis |
| outline | 3:2 with a 250 x 250 um keep-out at the north-east corner | 2520 x 1680 um, nothing on TopMetal2 or in the keep-out | `make check-keepout`, r13 |
| utilization | 46% at the start | 47.1% placed (cells over the core less macros and keep-out), 55.1% routed; 47.6% placed with the wider channels | floorplan check, r13 and r14 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, no signal above | floorplan check, r13 |
| routing | no DRC marker | 0 router violations, 0 antenna nets, 0 global-route overflow | signoff routing and antenna, r13 |
| clock tree | leaves of at most 8, 6 at the ECO targets | 6 sinks at most; core_clk insertion 2.82 ns mean, 0.72 ns spread at slow; port skew 0.26 ns (bound 0.5) | r13 final clock report, signoff clocks |
| ECO room (R7) | free sinks and leaf slew at the ECO targets | 99, 77 and 32 free sinks; slow leaf slew 0.139 ns with two more sinks on every probed leaf | `make eco-leaves`, r13 |
| grid and macros (R8) | signoff grid and macros checks | pass | r13 |
| IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | 0.18% (2.2 mV) VDD, 0.13% VSS at 79.3 mW, 142 VDD and 149 VSS feed points | signoff ir and power, r13 |
| DRC, LVS | no marker | DRC pass (main and extra rules), LVS pass | signoff drc and lvs, r13 |
| signoff timing | setup and hold 0 in func and shift at every corner | **setup -0.841 ns** at slow func (64 endpoints; typ +2.62, fast +3.10, shift +6.90 at slow); **hold -0.057 ns** (2 endpoints); clock-pin slew 244 ps at 7 pins; 48 slew and 29 capacitance pins at slow (listed) | signoff slack, clocks and electrical, r13 |
| rtl check | final netlist equal to the RTL | fails on r13's synthesis (1,071 registers, 84 SRAM inputs named apart); passes on a fresh synthesis and floorplan since e2180de | signoff rtl |

The outline is larger than the plan's 2000 x 1333 um because the measured cell area is about twice the planned one (review table, case P1). At r11's placed standard-cell area (1.345 mm2), 46% gives a 3:2 die of 2540 x 1693 um (4.30 mm2) with the keep-out. The block runs on 2520 x 1680 um (4.23 mm2) at 47.1%, inside the starting band.

Work after r13, not yet through a whole sign-off run:

- Synthesis maps register arrays one register per element (e2180de), so the final netlist keeps the RTL's element names. The rtl check then proves 10,362 of 10,510 registers and all 2,656 SRAM inputs, and passes the other 148 CRC points over 64 random runs, on a fresh synthesis and floorplan.
- The SRAM channels are 160 um (context, task) and 200 um (rotation), and no rows lie between the west stacks and the core edge (review table, case P2; runs/r14_wider_channels.rst). Placement WNS went from -1.38 to -0.72 ns.
- A stage repairs on extracted parasitics after detailed routing (`make eco`, flow/eco.tcl). On r12's routed database it took setup from -0.918 to -0.136 ns, cleared hold, clock-pin slew and the slew misses, and left 3 capacitance pins on SRAM outputs (runs/r12e_post_route_eco.rst).

Known weaknesses beyond the table:

- The core_clk tree spreads 0.72 ns at slow. Its last H-tree level drives leaf buffers across up to 1,165 um (half-perimeter), and the sinks on long leaf wires arrive late (runs/r14_wider_channels.rst). A trial with branch-point buffers did not help.
- The alignment limit: each misaligned 64-byte piece flushes its last partial beat through the rotation buffer's read port, and the burst list admits nine bursts in flight, so the buffer never absorbs its 8 KB (doc/specification.rst, Routing decisions). A fix moves the flush write off the read port and enlarges the burst list.
- A sequence gap that jumps past a marker position leaves the stored marker position behind (doc/specification.rst, Routing decisions).
- Revision B's held marker pointer (review case B5) is estimated and not built.
- The one-hot next-header lane of the delineator (506325e, +0.26 ns of placed slack) was taken out again at RTL freeze, because the routed run predates it.

## Layout

- `rtl/`: SystemVerilog, one module per file, package `ddp_pkg` (`WINDOW_BYTES`).
- `model/`, `tb/`: the reference model and the self-checking testbench, and the gate-level benches for the reset and scan checks.
- `flow/`: constraints by mode (`flow/sdc/`), ORFS synthesis settings and the block's own Tcl stages: floorplan, scan replacement, power grid, placement, setup repair, scan stitching, clock tree, global and detailed routing, repair on extracted parasitics, final database and views.
- `scripts/`: the project's own checks and pictures.
- `signoff/`: the sign-off configuration, the locked limits, the IR-drop feed points and the open items (`signoff/pending`).
- `doc/`: specification, interface, integration notes and the design review table.
- `runs/`: the run table and a record of each run that decided something.

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform and the kit's SRAM views, Yosys with read_slang, Verilator, Icarus Verilog and KLayout with its Python module.

- Test command (CI): `make ci`, which runs `signoff run signoff/lemongrass_ddp.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check with its bad-input test.
- `make signoff` rebuilds everything from a clean checkout to the GDS and the hand-off views (`make views`: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF, SDC), runs the project's own checks (`make checks`: feed points, final floorplan check, four-state reset simulation, scan shift through every chain, keep-out and TopMetal2 on the GDS, ECO clock leaves, each with the bad input it must reject) and then `signoff run` in full (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv). Run r13 took 2 h 42 min on 8 threads on a shared machine, before the repair stage on extracted parasitics (`make eco`, about 45 to 60 minutes more) joined the flow.
- Stages: `make synth floorplan scan pdn place resize stitch cts groute route eco final gds views`. Each reruns when the content of its inputs changes. `build/` may be a link to a cache folder.

The clock report (flow/clock_report.tcl, in the tree and final stages) prints insertion delay and spread of both trees with the SRAM clock pins; it has no bar of its own, since signoff's clocks check judges skew.
