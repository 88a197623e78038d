# lemongrass-ddp

lemongrass-ddp is the iSCSI receive data placement engine of a single-port 10GbE storage target NIC, in IHP SG13G2 at 117.5 MHz. It takes in-order TCP payload of up to 64 offloaded connections, one 128-bit word per cycle, strips the fixed-interval markers, delineates iSCSI PDUs, checks the CRC32C header and data digests, and writes the data of accepted Data-Outs into host memory over an AXI4 write master. Headers and everything not placed go to a firmware queue, and completed tasks to a completion stream. The block is one flat level with nine SRAM macros, so sign-off's timing is the flat timing of the whole block.

![Routed layout of run r11: Metal2 blue, Metal3 green, Metal4 red, Metal5 orange, TopMetal1 brown; the PLL keep-out is the empty north-east corner](doc/img/routed.png)

The picture is the routed GDS of run r11 (RTL of bb38e30, flow of 35f2e42). doc/img/placement.png shows the placed units of run r10 in colour.

## Status

The design is **not signed off**. The full-size RTL runs through the whole flow to a routed GDS with hand-off views, and `signoff run` has run in every group on that layout (run r11). RTL freeze is declared at **bb38e30**: later RTL changes need a reason from a report, a review or a failing test. The misses of r11 are listed in `signoff/pending` with their figures and causes, and the table below gives each figure with the run and commit behind it.

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | no stall for segments of 64 bytes and more | `rx_stall_cycles` 0 over 15,408 words | bench `+test=workload`, bb38e30 |
| latency | at most 14 cycles, digest word to AW | 14 cycles | bench `+test=workload`, bb38e30 |
| alignment limit (R3) | measured, no bound | 5,757 stall cycles in 10,406 words (0.55 per word), every stall from the burst list | bench `+test=misaligned`, bb38e30 |
| function | every bench run passes | **11 of 12 runs**: `+test=digests` (added after freeze) finds two RTL faults, listed | `signoff run --only ...,bench`, 61c9edf |
| coverage | 90% of lines and branches | 99.5% of lines, 98.5% of branches at bb38e30; cannot run at 61c9edf while `digests` fails | `signoff run --only ...,coverage` |
| mutants | 26 of 30, and 14 of 20 in control logic | **25 of 30**, 19 of 20 in control logic at bb38e30; no draw at 61c9edf while `digests` fails (listed) | `signoff run --only ...,mutants` |
| placed timing (milestone bound) | WNS within 0.43 ns | -0.47 ns after placement, 0.00 after setup repair | r11, bb38e30 |
| size | about 30,000 cells | **53,163 cells** without buffers and ties (61,945 in all), 0.995 mm2, 10,286 flip-flops, `WINDOW_BYTES` 24 | r11 synthesis |
| outline | 3:2 with a 250 x 250 um keep-out at the north-east corner | 2520 x 1680 um, nothing on TopMetal2 or in the keep-out | `make check-keepout`, r11 |
| utilization | 46% at the start | 47.1% placed (cells over the core less macros and keep-out), 53.6% routed | floorplan check, r11 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, no signal above | floorplan check, r11 |
| routing | no DRC marker | 0 router violations, 0 global-route overflow; 58 antenna nets (listed) | r11 |
| clock tree | leaves of at most 8, 6 at the ECO targets | 6 sinks at most; core_clk insertion 2.67 ns mean, 0.82 ns spread at slow | r11 final clock report |
| ECO room (R7) | free sinks and leaf slew at the ECO targets | 123, 66 and 32 free sinks; slow leaf slew 0.129 ns with two more sinks on every probed leaf | `make eco-leaves`, r11 tree |
| grid and macros (R8) | signoff grid and macros checks | pass | r11 |
| IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | 0.16% (1.9 mV) at 77.9 mW, 142 VDD and 149 VSS feed points | signoff ir, r11 |
| DRC, LVS | no marker | DRC pass (main and extra rules), LVS pass | signoff drc and lvs, r11 |
| signoff timing | setup and hold 0 in func and shift at every corner | **setup -1.09 ns** at slow func (typ +2.79, fast +3.32, shift +0.72 at slow); **hold -0.075 ns**; clock-pin slew 366 ps at 18 pins; slew and capacitance misses (listed) | signoff timing, r11 |

The outline is larger than the plan's 2000 x 1333 um because the measured cell area is about twice the planned one. At the placed standard-cell area of r11 (1.345 mm2), 46% gives a 3:2 die of 2540 x 1693 um (4.30 mm2) with the keep-out; the block runs on 2520 x 1680 um (4.23 mm2) at 47.1%, inside the starting band.

Run r12 (the r11 clock tree with repair on the global routes and antenna rounds, flow of 60d8c92) clears the antennas and hold at the slow and typical corners, and brings setup to -0.92 ns, hold at fast to -0.025 ns and the slew misses to 93 pins (runs/r12_repair_on_global_routes.rst). Its GDS and decks were not run, so the table keeps r11.

Known weaknesses beyond the table:

- Two RTL faults found by the bench run `+test=digests` after RTL freeze: the marker compactor takes no pointer from a marker whose second copy starts a segment, so a resynchronizing connection misses its restart, and `PDU_COUNT` counts PDU starts in the words that are discarded after a header digest error. Both are listed in `signoff/pending` and are the first RTL changes that the freeze admits.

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
- `make signoff` rebuilds everything from a clean checkout to the GDS and the hand-off views (`make views`: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF, SDC), runs the project's own checks (`make checks`: feed points, final floorplan check, four-state reset simulation, scan shift through every chain, keep-out and TopMetal2 on the GDS, ECO clock leaves, each with the bad input it must reject) and then `signoff run` in full. It takes about two hours on 8 threads.
- Stages: `make synth floorplan scan pdn place resize stitch cts groute route eco final gds views`. Each reruns when the content of its inputs changes. `build/` may be a link to a cache folder.

The clock report (flow/clock_report.tcl, in the tree and final stages) prints insertion delay and spread of both trees with the SRAM clock pins; it has no bar of its own, since signoff's clocks check judges skew.
