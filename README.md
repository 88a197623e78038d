# lemongrass-ddp

lemongrass-ddp is the iSCSI receive data placement engine of a single-port 10GbE storage target NIC, in IHP SG13G2 at 117.5 MHz. It takes in-order TCP payload of up to 64 offloaded connections, one 128-bit word per cycle, strips the fixed-interval markers, delineates iSCSI PDUs, checks the CRC32C header and data digests, and writes the data of accepted Data-Outs into host memory over an AXI4 write master. Headers and everything not placed go to a firmware queue, and completed tasks to a completion stream. The block is one flat level with nine SRAM macros, so sign-off's timing is the flat timing of the whole block.

![Routed layout of run r15: Metal2 blue, Metal3 green, Metal4 red, Metal5 orange, TopMetal1 brown; the PLL keep-out is the empty north-east corner](doc/img/routed.png)

The picture is the routed GDS of run r15 (flow 56da761 with the eco stage of abfe037). doc/img/placement.png shows the placed units of run r14 in colour, on the same floorplan.

## Status

The design is **not signed off**. Two runs stand behind the figures:

- Run r13 is the whole flow and the whole sign-off. `make signoff` rebuilt everything from a clean checkout of 72eeb8d to the GDS and the hand-off views, ran the project's own checks and then `signoff run` in full with `--record` (runs/r13_clean_checkout_signoff.rst; its figures are in runs/signoff.csv). 23 of the 29 groups that apply passed, DRC, LVS and IR drop among them, and every project check passed. Its misses were setup (-0.841 ns), hold (-0.057 ns), slew and capacitance, clock-pin slew and the rtl check. With the pending list of that run (ed2eb0d), its failing groups read OPEN.
- Run r15 is the best layout so far (runs/r15_wide_channels_eco.rst). It adds the synthesis that keeps array element names, wider SRAM channels, hold repair after extraction only, and the eco stage that repairs on extracted parasitics. Sign-off ran on it group by group, without DRC and LVS. Setup and hold meet in both modes at every corner (+0.050 ns setup at slow, +0.004 ns hold at fast), and slew, capacitance, clock-pin slew and the rtl check pass. The one miss is a clock root buffer that drives 32 loads against the fanout limit of 8, which is the only row in `signoff/pending`.

RTL freeze is declared at **bb38e30**. Since then the RTL changed at dfaee55, for the two faults that the bench run `+test=digests` found (a marker whose second copy starts a word gave no pointer, and `PDU_COUNT` counted starts in words discarded after a header digest error), and in the placer's end update queue, for the two faults that the bench run `+test=short_pdus +end_burst` found (pushes into a full queue of two entries, and a ring read of a task that stood in for an end update's read). The queue now has eight entries and admission of its own (doc/specification.rst, "End update queue"). No synthesis or layout has run on that RTL yet. Later RTL changes need a reason from a report, a review or a failing test.

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | no stall for segments of 64 bytes and more | `rx_stall_cycles` 0 over 15,408 words | bench `+test=workload`, r13 (RTL dfaee55) |
| latency | at most 14 cycles, digest word to AW | 14 cycles | bench `+test=workload`, r13 |
| alignment limit (R3) | measured, no bound | 5,757 stall cycles in 10,406 words (0.55 per word), every stall from the burst list | bench `+test=misaligned`, r13 |
| function | every bench run passes | 12 of 12 runs; gatesim 24 of 24 on the synthesized and final netlists | signoff bench (r13) and gatesim (r13, r15) |
| coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | signoff coverage, r13 |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 19 of 20 in control logic | signoff mutants, r13 |
| placed timing (milestone bound) | WNS within 0.43 ns | -0.20 ns after placement, 0.00 after setup repair (r15); -1.38 and -0.07 ns with the plan's channels (r13) | r15 (56da761), r13 (72eeb8d) |
| size | about 30,000 cells | **61,885 cells** (53,049 without buffers and ties), 0.995 mm2 without them, 10,286 flip-flops, `WINDOW_BYTES` 24 | r15 synthesis (e2180de) |
| outline | 3:2 with a 250 x 250 um keep-out at the north-east corner | 2520 x 1680 um, nothing on TopMetal2 or in the keep-out | `make check-keepout`, r13 and r15 |
| utilization | 46% at the start | 47.6% placed (cells over the core less macros and keep-out); r13 47.1% placed, 55.1% routed | floorplan check, r15 and r13 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, no signal above | floorplan check, r15 |
| routing | no DRC marker | 0 router violations, 0 antenna nets, 0 global-route overflow | signoff routing and antenna, r15 and r13 |
| clock tree | leaves of at most 8, 6 at the ECO targets | 6 sinks at most on the leaves; core_clk insertion 2.87 ns mean, 0.76 ns spread at slow; port skew 0.21 ns (bound 0.5); **one root buffer with 32 loads** (listed) | r15 final clock report, signoff clocks and electrical |
| ECO room (R7) | free sinks and leaf slew at the ECO targets | leaves of at most 6 sinks at every target; slow leaf slew 0.101 ns with two more sinks on every probed leaf | `make eco-leaves`, r15 |
| grid and macros (R8) | signoff grid and macros checks | pass | r15 and r13 |
| IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | 0.18% (2.2 mV) VDD, 0.16% (2.0 mV) VSS at 78.6 mW, 142 VDD and 149 VSS feed points | signoff ir and power, r15 |
| DRC, LVS | no marker | DRC pass (main and extra rules), LVS pass on r13; not yet run on r15 | signoff drc and lvs, r13 |
| signoff timing | setup and hold 0 in func and shift at every corner | **met** in r15: setup +0.050 ns at slow func (typ +2.77, fast +3.38, shift +0.74 at slow), hold +0.004 ns at fast (+0.047 slow, +0.051 typ); clock-pin slew 119 ps; no slew or capacitance miss. r13 missed by -0.841 ns setup and -0.057 ns hold | signoff slack, clocks and electrical, r15 and r13 |
| rtl check | final netlist equal to the RTL | pass on r15 (148 CRC points over 20,000 random cycles, the rest proved); r13's synthesis failed it | signoff rtl, r15 |

The outline is larger than the plan's 2000 x 1333 um because the measured cell area is about twice the planned one (review table, case P1). At r11's placed standard-cell area (1.345 mm2), 46% gives a 3:2 die of 2540 x 1693 um (4.30 mm2) with the keep-out. The block runs on 2520 x 1680 um (4.23 mm2) at 47.6% placed, inside the starting band.

What changed between r13 and r15:

- Synthesis maps register arrays one register per element (e2180de), so the final netlist keeps the RTL's element names and the rtl check can pair them.
- The SRAM channels are 160 um (context, task) and 200 um (rotation), and no rows lie between the west stacks and the core edge (review table, case P2; runs/r14_wider_channels.rst).
- Hold is repaired on extracted parasitics only (56da761), and the eco stage (`make eco`, flow/eco.tcl) repairs slew, capacitance, setup, hold and slow clock nets on extracted parasitics in two rounds, with the changed nets routed again (runs/r12e_post_route_eco.rst, r13e_eco_on_r13.rst).

The tree stage merged at 997be29 (runs/c1_clock_spread.rst) cuts the core_clk spread on the global routes from 0.96 to 0.57 ns at slow. It has not yet run through routing, so no figure above rests on it.

Known weaknesses beyond the table:

- The core_clk tree spreads 0.76 ns at slow after extraction in r15. Gated groups sit off the ungated mean, and leaves on the last tree level hang on wires round the SRAM stacks (runs/c1_clock_spread.rst, whose tree change is not yet routed).
- The eco stage cannot take out the chains of sg13g2_buf_1 rebuffer cells that setup repair strings on side paths, since buffer removal is off there. On r13's narrow channels its rounds made setup worse (runs/r13e_eco_on_r13.rst).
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
