r04: ABC's delay script
=======================

r03 showed long chains of two-input gates on the placed critical paths. The same commit was synthesized with ``ABC_AREA`` 0 (ABC's delay-oriented script) and placed, to see whether the mapping or the RTL makes the chains.

.. list-table::
   :header-rows: 1

   * - figure
     - r03, ABC_AREA 1
     - r04, ABC_AREA 0
   * - cells without buffers and ties
     - 62,610
     - 50,618
   * - area without buffers, mm2
     - 0.943
     - 0.927
   * - placed WNS after repair_design (ns)
     - -37.87
     - -24.56
   * - window of the digest compactor
     - -37.87
     - -24.56
   * - digest compactor
     - -14.70
     - -14.80
   * - delineator
     - -10.07
     - -8.93
   * - placer
     - -10.49
     - -9.19
   * - rotation buffer
     - -9.23
     - -9.61
   * - marker compactor
     - -4.10
     - -10.07
   * - intake
     - -1.96
     - -3.17

The delay script gives fewer cells and a smaller area, and the worst path improves, so the flow takes it. Most units stay several nanoseconds short either way, so the chains and the long crossings between units are in the RTL and are fixed there. The marker compactor is worse with this script, which points at its lane shifter.
