r12: repair on the global routes and antenna rounds
===================================================

r12 starts from the clock-tree database of r11 and runs the routing stages of 60d8c92: electrical, setup and hold repair on the global routes with incremental rerouting, and up to three rounds of antenna repair after detailed routing, each with the fill lifted and the touched nets routed again.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12
   * - global route setup WNS (ns)
     - -0.42
     - -0.11
   * - global route hold WNS (ns)
     - -0.30
     - 0.00
   * - router violations after detailed routing
     - 0
     - 0
   * - antenna nets after detailed routing
     - 58
     - 61, then 7 after one round and 0 after two
   * - extracted setup WNS / TNS, slow func (ns)
     - -1.09 / -53.4
     - -0.92 / -41.4
   * - extracted hold WNS, fast (ns)
     - -0.07
     - -0.02

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   wns max -0.92
   tns max -41.38

Repair on the global routes cured hold and the antennas, but extraction still reads setup 0.8 ns worse than the global-route estimate, and the core_clk tree still spreads 0.83 ns at the slow corner, so the setup misses remain where the capture clock arrives early. The next step is the tree: the leaves behind the clock gates arrive late and the SRAM leaves early, and the repair after global routing needs the extracted parasitics rather than the estimate. Sign-off on r12 ran only the checks that r11 failed on the layout (``--only slack,clocks,electrical,antenna,routing``):

.. code-block:: text

   PASS  antenna      no net over the ratio
   PASS  routing      6 of 6
   FAIL  slack        setup/func/slow -0.918 ns (148 endpoints, 41.4 ns in all); hold only at fast, -0.025 ns (10 endpoints, placer flush data into u_rot0 B_DIN), in func and shift
   FAIL  clocks       slew at typical 331 ps on 19 of 10,286 clock pins
   FAIL  electrical   93 slew and 63 capacitance pins over at slow (worst 4.70 ns on a delineator clock gate's enable, 456 fF on a placement buffer)

The GDS, the decks and the other checks of r12 were not run, so signoff/pending keeps the r11 figures.
