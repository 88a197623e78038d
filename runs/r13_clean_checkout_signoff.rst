r13: make signoff from a clean checkout
=======================================

r13 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 72eeb8d with an empty build folder: the RTL that mends the two faults of the ``digests`` run (dfaee55), and estimated parasitics that follow sign-off's extraction (flow/rc.tcl: capacitance 1.12 at slow and 0.88 at fast, 20 ohm cuts). It rebuilt every stage, the GDS and the hand-off views, ran the project's own checks and then ``signoff run`` in full, in 2 h 42 min on 8 threads while other runs shared the machine. Detailed routing took 55 minutes with its antenna rounds, and the decks 58 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - other
   * - synthesis
     -
     -
     - 61,733 cells (52,978 without buffers and ties), 0.993 mm2 without them, 10,286 flip-flops
   * - placement
     - -1.38 / -49.1
     -
     - utilization 47.1%
   * - setup repair
     - -0.07 / -0.34
     -
     -
   * - scan stitching
     - -0.41 / -7.30
     -
     - 17 chains
   * - clock tree and repair
     - -0.12 / -0.52
     - 0.00
     - 1,340 hold buffers; core_clk spread 0.72 ns at slow
   * - repair on global routes
     - -0.32 / -5.97
     - 0.00
     - overflow 0
   * - detailed route
     -
     -
     - 0 violations, 0 antenna nets after one round
   * - sign-off, extracted
     - -0.841 / -16.4
     - -0.057
     - 64 setup endpoints at slow func

Placement reads 0.9 ns worse than in r11, because the estimates now carry sign-off's slow-corner capacitance and cut resistance. The repair stages see the same loads as sign-off, and the gap between the global-route estimate and extraction fell from 0.8 ns (r12) to 0.5 ns.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3482 s
   PASS  lvs          12 of 12 items passed, 1102 s
   PASS  ir           2 of 2 items passed, 908 s
   OPEN  slack        32 of 39 items passed, 215 s
   FAIL  electrical   7 of 19 items passed, 188 s
   OPEN  clocks       14 of 16 items passed, 436 s
   OPEN  rtl          4 of 6 items passed, 902 s
   SIGNOFF FAIL lemongrass_ddp (not signed off): 23 passed; failed: antenna, electrical, record; open: rtl, slack, clocks

The run passed design, bench, coverage, mutants, gatesim (24 of 24), size, equiv, structure, crossings, placement, macros, grid, routing, antenna, power (79.3 mW), IR drop, parasitics, corners, sdc, constrained, exceptions, goals, DRC and LVS. Every project check passed: the final floorplan check, the four-state reset run, the scan trace and shift through all 17 chains, the keep-out and TopMetal2 check on the GDS (the wells that stood 0.16 um inside the keep-out in r11 are gone since the rows end 1 um short), and the ECO leaf check. The verdict was FAIL, not OPEN, for the pending list alone: it still named r11's antenna and record rows, which now pass, and had no row for two new electrical items at the fast corner (the write enables of ``u_rot0`` and ``u_rot2``, and one SRAM output). ``signoff/pending`` was then rewritten from this run's misses:

- setup -0.841 ns at 64 endpoints, worst ``u_delineator/dl_valid`` into the digest compactor's CRC partials;
- hold -0.057 ns at 2 endpoints, ``u_placer/rb_flush_data[56]`` into ``u_rot1`` B_DIN;
- 48 slew and 29 capacitance pins at slow, 2 slew pins (SRAM write enables) at typical and fast, one SRAM output at fast;
- 244 ps of clock slew at 7 pins (typical);
- the rtl check's 1,071 registers and 84 SRAM inputs, from the array naming that e2180de removes.

No stage of this flow repairs on extracted parasitics; the ECO stage (flow/eco.tcl, record r12e) came after 72eeb8d. runs/signoff.csv holds this run's figures.
