r14: wider SRAM channels
========================

r14 takes the synthesized netlist of r13 onto the floorplan of a60782e: the context and task channels go from 100 to 160 um and the rotation channel from 140 to 200 um, and the rows between the west stacks and the core edge are removed. The cause came from r12's routed database:

- In the global routes of r12, a read-data net of ``u_ctx_stream`` (``mem_rdata_intake[0]``, ends 690 um apart inside and east of the context channel) ran west out of the channel, down the west strip and east along the die margin under ``u_ctx_pdu``, and extracted at 0.32 pF. The global router itself chose that detour, because the channel's horizontal tracks were full: about 400 SRAM nets and 1,792 cells share a 100 um channel that opens only at its ends.
- 636 nets extracted above 80 fF and at more than twice their estimate on a global route rerun without the layer adjustments. Of the 486 whose pins were located, 179 touched the rotation channel, 63 the task channel, 55 the context channel and 48 the west strips.
- The clock leaf ``clkbuf_leaf_*`` nets under ``clkbuf_7_2__f_core_clk_regs`` (placed north of the west stack) reached registers in the context channel and a flop at (70, 223) in the west strip, the clock pin that failed sign-off's slew bar at 331 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - r13 (plan's channels)
     - r14 (wider channels)
   * - utilization (floorplan check)
     - 47.1%
     - 47.6%
   * - placement WNS / TNS (ns)
     - -1.38 / -49.1
     - -0.72 / -22.9
   * - after setup repair (ns)
     - -0.07
     - -0.30
   * - after scan stitching (ns)
     - -0.41
     - -0.35
   * - after the clock tree and repair (ns)
     - -0.12
     - -0.01
   * - global route wirelength (m)
     - 8.37
     - 8.21
   * - setup after repair on the global routes (ns)
     - -0.32
     - -0.24

The floorplan check passed 23 of 23 items on the r14 placement. The run was stopped during hold repair on the global routes, once its placement and global routes had decided the floorplan, to free the machine for r15, which carries the same floorplan with the synthesis change of e2180de. The clock tree's spread did not change (0.71 ns at slow, against 0.72 in r13): its last H-tree level still drives leaves across up to 1,165 um (half-perimeter), so the tree's spread is not the channel's doing. A trial with branch-point buffers every 100 um gave 0.64 ns of spread for 0.45 ns more insertion delay, and was not taken.
