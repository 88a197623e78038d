r09: timing-driven placement
============================

The placed paths of r08 were mostly chains of ``sg13g2_buf_1`` fanout buffers, each 0.4 to 1.0 ns, that electrical repair had built after a wire-length-driven placement, and that setup repair did not resize. The delineator's path from ``restore`` to ``next_pending[3]`` had seven of them:

.. code-block:: text

     4    0.13    0.77    1.36 ^ u_delineator/fanout20699/X (sg13g2_buf_1)
     6    0.06    0.59    1.96 ^ u_delineator/fanout20690/X (sg13g2_buf_1)
     8    0.06    0.48    2.44 ^ u_delineator/fanout20689/X (sg13g2_buf_1)
     8    0.04    0.42    2.86 ^ u_delineator/fanout20688/X (sg13g2_buf_1)

Global placement now runs timing-driven, which keeps the sizing and buffer trees of its trial repairs (``-keep_resize_below_overflow 0.3``), and setup repair uses the default move sequence with ``-repair_tns 100``. The first trial (e1) used the r08 netlist; r09 is commit 3987356, which also pads the registers that the revision B ECOs change.

.. list-table::
   :header-rows: 1

   * - unit
     - r08 worst (ns)
     - e1 worst (ns)
     - r09 worst (ns)
     - r09 failing endpoints
   * - delineator
     - -3.51
     - +0.04
     - +0.42
     - 0
   * - digest compactor
     - -3.54
     - -1.00
     - -0.81
     - 460
   * - intake
     - -3.25
     - +0.53
     - +0.87
     - 0
   * - marker compactor
     - -1.52
     - +3.10
     - +3.13
     - 0
   * - placer
     - -3.53
     - +0.10
     - -0.48
     - 117
   * - rotation buffer
     - -2.71
     - +0.16
     - +0.04
     - 0
   * - ring
     - +1.05
     - +2.39
     - +2.73
     - 0

.. code-block:: text

   r09  wns max -0.81
        tns max -254.68
        PASS utilization: 50.3% (1438133 um2 of 2856976 um2), band 41% to 51%

The digest compactor misses on paths from ``conn8`` into ``var_extra9`` and the pack window, and the placer's worst path starts at the compactor's ``pl_count``. The utilization rose from 45.9% to 50.3% with the larger cells and buffers that timing-driven placement keeps, which is at the top of the band. The ECO padding did not bring the rows around the targets near 40%: the densest 60 um window around a target read 68.5 to 71.8% (scripts/eco_leaves.tcl).
