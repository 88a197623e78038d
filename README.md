# lemongrass-ddp

lemongrass-ddp is the iSCSI receive data placement engine of a single-port 10GbE storage target NIC, in IHP SG13G2 at 117.5 MHz. It takes in-order TCP payload of up to 64 offloaded connections, one 128-bit word per cycle, strips the fixed-interval markers, delineates iSCSI PDUs, checks the CRC32C header and data digests, and writes the data of accepted Data-Outs into host memory over an AXI4 write master. Headers and everything not placed go to a firmware queue, and completed tasks to a completion stream. The block is one flat level with nine SRAM macros.

![Placed design, standard cells coloured by unit, SRAMs dark grey, PLL keep-out hatched](doc/img/placement.png)

The picture is the placed database of run r03 (commit 779c5ef): intake blue, marker compactor cyan, delineator green, digest compactor orange, placer red, rotation buffer purple, ring brown. Grey cells are those whose names synthesis did not keep.

## Status

The design is **not signed off**. The full-size RTL is placed on the designed floorplan, but placed timing misses the clock by far, and the flow stops at placement. The bench passes 12 of its 13 runs. What is closed and what is open:

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | no stall for segments of 64 bytes and more | `rx_stall_cycles` 0 over 15,408 words | bench `+test=workload`, a64a31e |
| latency | at most 14 cycles, digest word to AW | 14 cycles | bench `+test=workload`, a64a31e |
| alignment limit (R3) | measured, no bound | 5,618 stall cycles in 10,406 words | bench `+test=misaligned`, a64a31e |
| function | bench runs pass | 12 of 13 (`+test=checks` open) | `make bench`, a64a31e |
| core clock 117.5 MHz, slow corner with OCV | WNS 0 (placement: within 0.43 ns) | **-37.87 ns** placed, before timing repair | r03, 779c5ef |
| ring clock 25 MHz | WNS 0 | +0.58 ns placed | r03, 779c5ef |
| size | about 30,000 cells | **62,610 cells**, 0.943 mm2, 9,063 flip-flops (synthesis, without buffers and ties, `WINDOW_BYTES` 24) | r03, 779c5ef |
| outline | 3:2 with a 250 x 250 um keep-out at the north-east corner | 2400 x 1600 um, keep-out clear | floorplan check, r03 |
| utilization | 46% at the start | 49.2% placed (cells over the core less macros and keep-out) | floorplan check, r03 |
| signal layers | Metal1 to Metal5 | set, not routed yet | r03 |
| hold at the fast corner, DRC, LVS, IR drop | | not run | |

The outline is larger than the plan's 2000 x 1333 um because the measured cell area is about 1.6 times the planned one (see runs/r01_first_synthesis.rst). It is fixed at RTL freeze.

## Layout

- `rtl/`: SystemVerilog, one module per file, package `ddp_pkg` (`WINDOW_BYTES`).
- `model/`, `tb/`: the reference model and the self-checking testbench.
- `flow/`: constraints by mode (`flow/sdc/`), ORFS synthesis settings and the block's own Tcl stages (floorplan, scan, power grid, placement).
- `signoff/`: the sign-off configuration, the locked limits and the open items (`signoff/pending`).
- `doc/`: specification, interface, integration notes and the design review table.
- `runs/`: the run table and a record of each run that decided something.

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform and the kit's SRAM views, Yosys with read_slang, Verilator and KLayout.

- Test command (CI): `make ci`, which runs `signoff run signoff/lemongrass_ddp.toml --only lock,design,bench`, the flow through placement, `signoff run --early` on the placed database and the floorplan check.
- `make bench`, `make lint`, `make synth`, `make floorplan`, `make scan`, `make pdn`, `make place`, `make early`, `make check-floorplan`.

Flow stages rerun when the content of their inputs changes. `build/` may be a link to a cache folder.
