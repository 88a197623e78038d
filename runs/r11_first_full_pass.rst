r11: first pass to GDS and full sign-off
========================================

r11 takes the RTL of 35f2e42 (RTL freeze at bb38e30 holds the same RTL) through every stage: synthesis, floorplan, scan replacement, power grid, timing-driven placement, setup repair, scan stitching, clock tree, global and detailed routing, the final database and the hand-off views. Each stage ran once, with 8 threads; detailed routing took 23 minutes and the run about an hour in all.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - other
   * - placement
     - -0.47
     - -1.12
     -
     - utilization 47.1%
   * - setup repair
     - 0.00
     - 0.00
     -
     -
   * - scan stitching
     - -0.45
     - -0.91
     -
     - 17 chains, 10,286 flops
   * - clock tree and repair
     - -0.15
     - -0.24
     - 0.00
     - core_clk insertion 2.92 ns, spread 0.85 ns (slow)
   * - global route
     - -0.42
     - -7.74
     - -0.30
     - overflow 0
   * - detailed route, extracted
     - -1.09
     - -53.4
     - -0.07
     - 0 router violations, 58 antenna nets

Sign-off ran group by group on the final database and GDS (``signoff run --only GROUP`` for function, logic, timing, layout, decks and project). A whole run with ``--record`` was started after them and stopped before it ended, so ``goals`` and ``record``, which need the figures of a whole run, have no verdict yet, and runs/signoff.csv is not written.

.. code-block:: text

   PASS  design, bench (15 of 15), coverage (99.5% lines, 98.5% branches), gatesim (22 of 22)
   OPEN  mutants      25 of 30 caught (26 needed), 19 of 20 in control logic
   PASS  size, structure, equiv, crossings (7 of 7)
   FAIL  rtl          1070 of 10221 registers' next states differ from the RTL
   PASS  placement, grid (7 of 7), macros (15 of 15), power (77.9 mW), routing (6 of 6)
   PASS  ir           0.16% (1.9 mV), fed at 142 VDD and 149 VSS TopMetal2 crossings
   FAIL  antenna      58 nets break an antenna rule
   PASS  parasitics, corners, exceptions, constrained, sdc
   FAIL  slack        setup/func/slow -1.09 ns (204 endpoints); hold -0.075 ns (4 to 18 endpoints at each corner)
   FAIL  clocks       slew at typical 366 ps on 18 of 10,286 clock pins
   FAIL  electrical   138 slew and 68 capacitance pins over at the slow corner
   PASS  drc          3 of 3 items, the kit's main and extra rules (54 minutes)
   PASS  lvs          12 of 12 items

Setup at the typical and fast corners passes (+2.79 and +3.32 ns), and so does shift at every corner (+0.72 ns at slow). The setup miss is at the slow corner only: the worst path, ``u_delineator/stage5_index`` to ``dl_restore_crc[1]``, has its capture clock 0.40 ns earlier than its launch. No repair ran between the clock tree and sign-off, so global routing's longer nets kept the slew and capacitance misses that placement did not see, and the hold misses are on scan data pins that the tree's own hold repair left within a few tens of picoseconds. The next run repairs design, setup and hold on the global routes and repeats antenna repair after detailed routing (flow/groute.tcl and flow/route.tcl as changed after this run).

The project's own checks on r11:

.. code-block:: text

   PASS reset_x: every control output known from two cycles into reset to 800 cycles   (bad input: FAIL without reset)
   PASS chains: all 10286 scan flops on 17 chains
   PASS scan_shift: 17 chains shifted 891 cycles, every bit out at its chain's length   (bad input: FAIL with lengths + 1)
   PASS TopMetal2 shapes: 0 shapes
   FAIL keep-out: shapes by layer 14/0:1, 31/0:61
   PASS leaf slew with two more sinks: 0.129 ns on 68 leaves
   INFO utilization: 53.6% (1532371 um2 of 2856976 um2), judged at placement

The keep-out shapes are the wells and implants of cells whose outlines end exactly at the keep-out's west edge, 0.08 to 0.16 um inside it. The rows now end 1 um short of the keep-out. The scan trace first stopped at chains 12 to 15, because hold repair had put delay cells behind the scan inputs; it now follows them.

The ``rtl`` check fails while ``equiv`` (final against synthesized netlist) and ``gatesim`` (every bench run on both netlists) pass, so the difference lies between the RTL as the check reads it and the synthesized netlist. Its points list names registers in every unit (``packed9``, ``fields``, ``qw_data`` and others). The cause has not been found in this run.

At the placed standard-cell area of r11 (1.345 mm2), 46% utilization gives a 3:2 die of 2540 x 1693 um (4.30 mm2) with the 250 x 250 um keep-out and a 20 um margin. The block runs at 47.1% on 2520 x 1680 um (4.23 mm2).
