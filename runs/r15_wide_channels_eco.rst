r15: wider channels, hold after extraction, and the eco stage
=============================================================

r15 runs the synthesis of e2180de (arrays one register per element) on the floorplan of r14 (channels of 160 and 200 um, no rows between the west stacks and the core edge). It went through the tree stage of 56da761 and then the global-route stage, which repairs slew, capacitance and setup on the global routes and leaves hold to the eco stage. A first attempt at the global-route stage also repaired hold there. Its repair met 881 hold endpoints, mostly scan data pins, because the global routes moved the clock arrivals by up to 0.4 ns against the tree stage's estimate. Each change was rerouted, and after 40 minutes the repair had added only a few cells, so the stage was stopped and changed. The eco stage (flow/eco.tcl with the setup-repair fix of abfe037) then ran two rounds on the routed database.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - other
   * - synthesis
     -
     -
     - 61,885 cells (53,049 without buffers and ties), 0.995 mm2 without them
   * - placement
     - -0.20 / -0.64
     -
     - utilization 47.6%
   * - setup repair
     - 0.00 / 0.00
     -
     -
   * - scan stitching
     - -0.26 / -1.98
     -
     - 17 chains
   * - clock tree and repair
     - 0.00 / 0.00
     - 0.00
     - 1,913 hold buffers; core_clk spread 0.68 ns at slow
   * - repair on global routes
     - 0.00 / 0.00
     - -0.37 (not repaired here)
     - overflow 0, 8.22 m of wire
   * - detailed route, extracted
     - -0.191 / -0.71 (7 endpoints)
     - -0.154 fast, -0.217 slow
     - 0 violations, 0 antenna nets after one round; 30 slew and 50 capacitance pins at slow
   * - eco round 1, extracted
     - +0.037 / 0.00
     - -0.078 fast, -0.056 slow
     - 63 hold buffers; 3 capacitance pins; 33 min
   * - eco round 2 and final, extracted
     - 0.00 (met)
     - 0.00 (met)
     - the stage's report of round 2 was lost, see below

Sign-off on the final database, with ``--only`` in three runs (slack, clocks, electrical, parasitics and corners; antenna, routing, placement, macros, grid, power and ir; rtl, equiv, structure, crossings, size and gatesim):

.. code-block:: text

   setup_slack_func_slow_1p08V_125C_ns: 0.050018    hold_slack_func_fast_1p32V_m40C_ns: 0.00434
   setup_slack_shift_slow_1p08V_125C_ns: 0.744253   hold_slack_shift_fast_1p32V_m40C_ns: 0.004337
   clock_slew_ps: 119.487   port_skew_ns: 0.212   clock_skew_ns: 0.755
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_rotation_buffer/out_clk/X 32 (at most 8)
   PASS  rtl (148 of 34453 compare points rest on 20000 random cycles)
   PASS  gatesim      24 of 24 items passed, 444 s
   PASS  ir           drop/VDD 0.18117 %, drop/VSS 0.16267 %
   PASS  power        78.56 mW on the run test=workload

.. list-table::
   :header-rows: 1

   * - figure
     - r13 (narrow channels, no eco stage)
     - r15
   * - setup WNS, slow func (ns)
     - -0.841 (64 endpoints)
     - +0.050
   * - hold WNS, worst corner (ns)
     - -0.057
     - +0.004 (fast)
   * - slew / capacitance pins over, slow
     - 48 / 29
     - 0 / 0
   * - clock-pin slew, typical (ps)
     - 244 (7 pins over 150)
     - 119
   * - fanout pins over
     - 0
     - 1 (clkbuf_0_u_rotation_buffer/out_clk, 32 loads)
   * - rtl check
     - 1,071 registers and 84 SRAM inputs apart
     - pass
   * - wire length (m), power (mW)
     - 6.71, 79.3
     - 6.59, 78.6

Setup and hold now meet in both modes at every corner, and slew, capacitance and clock-pin slew are clean. The wider channels moved placement from -1.38 to -0.20 ns, and extraction after detailed routing read -0.19 ns where r13 read -0.84. Hold after extraction needed 63 buffers in the eco stage, against 881 misses on the global routes' estimate.

The one electrical miss is the root buffer of the rotation buffer's output-register tree, which drives 32 leaf buffers. The tree builder made it so on this placement (8 in r13), and no stage checks clock nets for fanout. The rtl check passes with the synthesis of e2180de.

Not run on r15: DRC and LVS (the GDS is written; a run was started after these figures), the bench-side groups (bench, coverage and mutants pass on the same RTL in r13 and in CI), sdc, constrained, exceptions and the record. The project's checks on r15 were run without the feed-point comparison: final floorplan check, reset simulation, scan shift through all 17 chains, keep-out and TopMetal2, and ECO leaves (leaf slew with two more sinks 0.101 ns) all pass.

Two faults of the run itself:

- flow/eco.tcl changed while r15 ran (the setup-repair fix of abfe037), so the second ``make`` of the run (views and checks) started the eco stage again. It was stopped in its first round, but it had already deleted ``reports/eco_timing.txt`` and overwritten ``eco.log``, so the second round's own figures are gone. The final database and the figures above are from the completed second round (7_eco.odb and 8_final.odb written at 16:29 and 16:30). GDS and checks were then made with ``make -o`` on those files.
- The tree stage of r15 is 56da761's. The tree change merged at 997be29 (record c1) has not run through routing.
