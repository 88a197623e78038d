# lemongrass-ddp

lemongrass-ddp is the iSCSI receive data placement engine of a single-port 10GbE storage target NIC, in IHP SG13G2 at 117.5 MHz. It takes in-order TCP payload of up to 64 offloaded connections, one 128-bit word per cycle, strips the fixed-interval markers, delineates iSCSI PDUs, checks the CRC32C header and data digests, and writes the data of accepted Data-Outs into host memory over an AXI4 write master. Headers and everything not placed go to a firmware queue, and completed tasks to a completion stream. The block is one flat level with nine SRAM macros.

![Placed design, standard cells coloured by unit, SRAMs dark grey, PLL keep-out hatched](doc/img/placement.png)

The picture is the placed and repaired database of run r08 (commit 1636fc7): intake blue, marker compactor cyan, delineator green, digest compactor orange, placer red, rotation buffer purple, ring brown.

## Status

The design is **not signed off**. The full-size RTL is placed on the designed floorplan and repaired for setup, but placed timing misses the core clock by 3.5 ns, and the flow stops at placement (clock tree, routing and every later check are not built yet). The bench passes 14 of its 15 runs; the one failing run is a listed design fault. Figures below come from the commits named; the README itself is at the latest commit.

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | no stall for segments of 64 bytes and more | `rx_stall_cycles` 0 over 15,408 words | bench `+test=workload`, 1636fc7 |
| latency | at most 14 cycles, digest word to AW | 14 cycles | bench `+test=workload`, 1636fc7 |
| alignment limit (R3) | measured, no bound | 5,755 stall cycles in 10,406 words | bench `+test=misaligned`, 1636fc7 |
| function | every bench run passes | 14 of 15 (`+test=corners +short_outcomes` overflows the pack window's hold, listed) | `signoff run --only lock,design,bench`, 1636fc7 |
| mutants | 26 of 30 and 14 of 20 caught | **not drawn** while a run fails; last draw 23 of 30 and 17 of 20 | `signoff run --only ...,mutants`, 2eb96ee working tree |
| core clock 117.5 MHz, slow corner with OCV | WNS 0 (placement: within 0.43 ns, 5% of the period) | **-3.54 ns**, TNS -3,467 ns, after placed setup repair | r08, 1636fc7 |
| ring clock 25 MHz | WNS 0 | +1.05 ns placed | r08, 1636fc7 |
| hold, fast corner | 0 | -0.28 ns with ideal clocks, no hold repair yet | r08, 1636fc7 |
| size | about 30,000 cells | **57,361 cells**, 1.013 mm2, 9,735 flip-flops (synthesis, without buffers and ties, `WINDOW_BYTES` 24) | r08, 1636fc7 |
| outline | 3:2 with a 250 x 250 um keep-out at the north-east corner | 2520 x 1680 um, keep-out clear of cells, routing and supply | floorplan check, r08 |
| utilization | 46% at the start | 45.9% placed (cells over the core less macros and keep-out) | floorplan check, r08 |
| constraints | `signoff run --early` in both modes | PARTIAL, lock, sdc, constrained and exceptions pass | CI, 1636fc7 |
| signal layers | Metal1 to Metal5 | set, not routed yet | r08 |
| IR drop, DRC, LVS | | not run | |

The outline is larger than the plan's 2000 x 1333 um because the measured cell area is about twice the planned one (runs/r01_first_synthesis.rst, runs/r07_r08_outline.rst). It is fixed at RTL freeze, which has not been declared.

Known weaknesses beyond the table:

- A queue word can close only one record, and the specification also promises no more queue words than input words per segment. Short records that start and end inside one word (the data of a failed short Data-Out, for example) break the two together, so the pack window's hold overflows in the short-outcome run. The record format or the window's end-of-run flush must change.

- Two input ports (`axi_wready`, `cpl_ready`) still reach logic before their first register.
- Two deliberately broken versions of the digest compactor's CRC source selection and header-error kill passed the bench. They were caught only by a cycle-for-cycle comparison against the previous RTL, so the bench is weak there.
- The pack windows hold 16 bytes behind each word whatever `WINDOW_BYTES` says. The parameter sets how many bytes are held by choice, so it moves the size little.
- A sequence gap that jumps past a marker position leaves the stored marker position behind (doc/specification.rst, Routing decisions).

## Layout

- `rtl/`: SystemVerilog, one module per file, package `ddp_pkg` (`WINDOW_BYTES`).
- `model/`, `tb/`: the reference model and the self-checking testbench.
- `flow/`: constraints by mode (`flow/sdc/`), ORFS synthesis settings and the block's own Tcl stages (floorplan, scan, power grid, placement).
- `signoff/`: the sign-off configuration, the locked limits and the open items (`signoff/pending`).
- `doc/`: specification, interface, integration notes and the design review table.
- `runs/`: the run table and a record of each run that decided something.

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform and the kit's SRAM views, Yosys with read_slang, Verilator and KLayout.

- Test command (CI): `make ci`, which runs `signoff run signoff/lemongrass_ddp.toml --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check with its bad-input test.
- `make bench`, `make mutants`, `make lint`, `make synth`, `make floorplan`, `make scan`, `make pdn`, `make place`, `make resize` (placed setup repair, outside CI), `make early`, `make check-floorplan`.

Flow stages rerun when the content of their inputs changes. `build/` may be a link to a cache folder.
