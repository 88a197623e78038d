r10: placed timing met
======================

Between r09 and r10 the units were reworked for the paths that r09 left (commits c89414c to aabc956):

- digest compactor: the word behind a Data-Out header forms both record variants, so the accept decision only picks between registered results; lanes are counted a cycle earlier, the running CRC compares against targets with the residue folded in, and the CRC clear flag left the CRC loop,
- pack window: a queue word carries an inner record, so words go out whole or are held whole, and the end-of-run flush is gone,
- ports: every ready and valid input goes straight into a register, and the output stages are skid registers,
- placer and rotation buffer: the task entry and the rotation buffer's read data are registered beside the macros with no clock gate or select,
- delineator: the cycle 5 start state comes through one-hot selects registered in cycle 4, one copy each for the section chain, the bytes left and the header fields.

r10 is commit aabc956 through placement and setup repair, on the same outline and flow as r09.

.. code-block:: text

   after placement and electrical repair   wns max -0.25   tns max -2.99
   after setup repair                      wns max 0.00    tns max 0.00
   PASS utilization: 47.1% (1346198 um2 of 2856976 um2), band 41% to 51%
   23 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - unit
     - r09 worst (ns)
     - r10 worst (ns)
   * - delineator
     - +0.42
     - +0.07
   * - digest compactor
     - -0.81
     - +0.07
   * - intake
     - +0.87
     - +1.07
   * - marker compactor
     - +3.13
     - +3.06
   * - placer
     - -0.48
     - +0.60
   * - rotation buffer
     - +0.04
     - +0.45
   * - ring
     - +2.73
     - +1.90

The worst path left is the delineator's context read into ``section_left`` (about 20 cells, 7.81 ns arrival) and the delineator's ``dl_count`` into the compactor's partial CRC tree. Synthesis gives 52,826 cells without buffers and ties (61,469 in all), 0.993 mm2 and 10,286 flip-flops. The margin of 0.07 ns is small against what the clock tree and routing take, so both paths are the next to shorten.
