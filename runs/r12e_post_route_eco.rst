r12e: repair on extracted parasitics after routing
==================================================

r12e starts from the routed database of r12 (7_route.odb, after its antenna rounds) and runs the new stage ``make eco`` between ``route`` and ``final``. Nothing in r12 repaired on real parasitics after detailed routing, and the routed nets in the SRAM channels came out far longer than global routing had them. The worst path of r12 ran through an sg13g2_a21oi_1 placed in the channel between two SRAMs, which drove 0.36 pF with a slew of 4.6 ns where global routing had estimated 0.14 pF. The estimates read setup about 1 ns better than extraction on this layout, so the stage trusts extracted parasitics only.

Each round extracts the routed database as sign-off does (flow/extract.tcl: the kit's rules, the cut resistances on the technology layers, capacitance scaled by 1.12 at slow and 0.88 at fast) and reads the slow and fast SPEF. Extraction drops the router's patches, so it runs in a session of its own on the written database. The resizer then estimates only the nets it changes. A round runs, in this order:

- a clock net split where a register clock pin is over 0.16 ns of slew at slow;
- repair_design, setup repair, repair_design again and a sizing pass on the drivers still over their limits;
- hold repair with a margin of 0.02 ns, with scan enable freed as in the tree stage;
- a diode for each SRAM input whose net has none;
- legalization with every unchanged cell locked, so only new and resized cells move;
- incremental global routing with the wires of every changed net destroyed, then detailed routing and up to three antenna rounds as in the route stage.

The Makefile runs a second round in a new session on the extracted result of the first.

Three fixes were needed beyond the stock commands:

- The 19 clock pins over 150 ps at typical hung on 11 upper nets of the tree, with sinks 300 to 700 um from an sg13g2_buf_16. Their slew came from the wire, so a larger driver could not help. The slow sinks of each net get an sg13g2_buf_16 at their centre. On the round-one layout sign-off then measured 123 ps at most.
- repair_design judges a net by its own wire estimate. On the channel nets this reads below the extracted load, so it counted tens of capacitance violations as repaired and left most of those nets as they were (30 pins over after round one of the first attempt). The stage therefore sizes each driver still over its limit one step up (sg13g2_buf_1 to sg13g2_buf_2 doubles the limit from 300 to 600 fF), and an SRAM output gets an sg13g2_buf_4 beside it.
- The repairs can part an SRAM input from its diode, which check_antennas cannot see through the SRAM abstract. 7_route.odb of r12 already had 16 SRAM inputs without a diode. Each round places one again (28 in round one).

Each unchanged cell is locked during legalization and put back to PLACED afterwards. Every net with a pin on a new, resized or moved cell, or with other pins than before, loses its wires ahead of ``global_route -end_incremental``. DRT-1231 did not occur.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r12e, round one
     - r12e
   * - setup WNS / TNS, slow func (ns)
     - -0.918 / -41.38
     - -0.274 / -1.33
     - -0.136 / -0.44
   * - setup endpoints over
     - 148
     - 17
     - 7
   * - hold WNS, fast (ns)
     - -0.025 (10 endpoints)
     - -0.006 (2 endpoints)
     - +0.014 (met at every corner)
   * - slew / capacitance pins over, slow
     - 93 / 63
     - 6 / 30
     - 0 / 3
   * - clock-pin slew at typical (ps)
     - 331 (19 pins over 150)
     - 123
     - 126
   * - core_clk port skew at slow (ns, bound 0.5)
     - 0.389
     - 0.486
     - 0.480
   * - router violations
     - 0
     - 0
     - 0
   * - antenna nets
     - 0
     - 0
     - 0
   * - stage run time (min)
     -
     - 20 (round one)
     - 34 + 23

The r12 column is the sign-off run of r12, and the others are ``signoff run --only slack,electrical,clocks,antenna,routing`` on the final database of each layout. The round-one column is a first attempt without the sizing pass, whose second round stopped with a segmentation fault in ``global_route -end_incremental`` in the same session. The rounds now run in sessions of their own. In the recorded run, round one (with the sizing pass) took 34 minutes beside a sign-off run, and the second round ran alone in 23 minutes on its database. The flow's own figures in reports/eco_timing.txt equal sign-off's to the picosecond:

.. code-block:: text

   before round 1 (7_route.odb)
     setup slow  WNS  -0.918 ns  TNS  -41.380 ns   148 endpoints
     hold  fast  WNS  -0.025 ns  TNS   -0.088 ns    10 endpoints
     pins over at slow: slew 93, capacitance 63, fanout 23 (antenna diodes count)
     clock nets with a register pin over 0.16 ns at slow: 11
   after round 2
     setup slow  WNS  -0.136 ns  TNS   -0.442 ns     7 endpoints
     hold  fast  WNS   0.014 ns  TNS    0.000 ns     0 endpoints
     hold  slow  WNS   0.127 ns  TNS    0.000 ns     0 endpoints
     pins over at slow: slew 0, capacitance 3, fanout 2 (antenna diodes count)
     clock nets with a register pin over 0.16 ns at slow: 1

Sign-off on the final layout:

.. code-block:: text

   FAIL  slack        setup/func/slow_1p08V_125C: -0.13632 ns, u_intake/context_read[22] to u_intake/live_marker_pos[17]; 7 of 21489 endpoints miss, by 0.4424 ns in all
   FAIL  electrical   capacitance/func/slow_1p08V_125C: 3 pins over; worst u_delineator/u_ctx_pdu/u_sram/A_DOUT[45] 75.32 fF (at most 64)
   PASS  clocks       slew/func/typ_1p20V_25C 126.44 ps (at most 150); port_skew/func/slow_1p08V_125C/core_clk 0.4798 ns (at most 0.5)
   PASS  antenna      0 nets break an antenna rule
   PASS  routing      6 of 6

Open items
----------

- Setup misses by 0.136 ns at 7 endpoints (0.44 ns in all). On the worst path (u_intake/context_read[22] to live_marker_pos[17]) the launch clock arrives 0.29 ns after the capture clock, and the data runs through two sg13g2_buf_1 fanout buffers, one of them (u_intake/fanout50347) driving 0.15 pF at 0.79 ns of slew. Why setup repair left these buffers unsized is not yet known.
- Three SRAM outputs of u_ctx_pdu (A_DOUT[45], [21] and [25]) carry 72 to 75 fF against 64 fF, each driving one register 240 to 270 um away. The sizing pass of round two did not list them. The likely cause is that an earlier repair in the round moved those nets onto the placement estimate, which passes, but this was not checked.
- The core_clk port skew at slow rose from 0.389 to 0.480 ns against the bound of 0.5 (u_intake/live_marker_pos[7]), most likely through the buffer that now drives the slow sinks of clknet_7_2__leaf_core_clk_regs.
- The flow still counts one clock net with a register pin over 0.16 ns at slow. Sign-off reads 126 ps at typical there, inside the bound.
- repair_design buffers nets for fanout that only the antenna diodes take over 8 (23 before round one). Sign-off leaves the diodes out, and the Liberty limit cannot be lifted from the SDC.

Sign-off asks for the pending rows of the checks that now pass to be removed (antenna nets, hold at slow and typical, clock slew, slew at every corner, capacitance at fast). signoff/pending still holds them, because the GDS, the decks, the project's own checks (``make checks``, including the ECO clock leaves) and the full sign-off run were not run on r12e. The layout is that of RTL bb38e30, while the sign-off checkout was at the later RTL of dfaee55, which the layout checks above do not read. ``make final`` was run with ``-o`` on 7_eco.odb, since the stage's script changed after round one had run.
