r07 and r08: timing work in the units, and the outline for 46%
===============================================================

Between r06 and r07 the units were restructured for the placed paths of r03 to r06: the running CRC source is chosen a cycle early and the pack window updates a one-hot fill (digest compactor), the ring bus is registered into the intake and the position sums are formed per source, the delineator keeps the header digest error and the padding out of its section chain, and the placer registers the flush of partial beats and carries each beat's 16-byte line. After placement and setup repair r07 reached -3.14 ns, but hierarchical synthesis and the repair buffers had grown the placed area, and the floorplan check failed:

.. code-block:: text

   FAIL utilization: 53.1% (1310064 um2 of 2469394 um2), band 41% to 51%

The outline was derived again for 46% at the placed area of 1.31 mm2, which gives 2520 x 1680 um. r08 is the same netlist on that outline:

.. code-block:: text

   PASS utilization: 45.9% (1311671 um2 of 2856976 um2), band 41% to 51%
   23 passed, 0 failed
   wns max -3.54
   tns max -3466.71

.. list-table::
   :header-rows: 1

   * - unit
     - r06 worst (ns)
     - r08 worst (ns)
     - r08 failing endpoints
   * - delineator
     - -4.29
     - -3.51
     - 256
   * - digest compactor
     - -4.76
     - -3.54
     - 933
   * - intake
     - -3.28
     - -3.25
     - 55
   * - marker compactor
     - -1.28
     - -1.52
     - 53
   * - placer
     - -3.82
     - -3.53
     - 586
   * - rotation buffer
     - -4.71
     - -2.71
     - 36
   * - ring
     - +1.43
     - +1.05
     - 0

The slightly worse WNS of r08 against r07 comes from the longer wires of the larger outline. Placed timing is still 3.1 ns outside the 0.43 ns (5% of the period) that placement is held to. Two of the remaining paths start at input ports (``axi_wready`` into the rotation buffer's read pointer, ``cpl_ready`` into the completion queue), which breaks the rule that every port is registered next to its pin. Fast-corner hold with ideal clocks shows -0.28 ns before any hold repair, which the clock tree stage will redo.

Not run: clock tree, routing, hold repair, IR drop, DRC, LVS.
