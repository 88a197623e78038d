r03: full-size placement on the 2400 x 1600 um outline
======================================================

The netlist after the size reductions (62,610 cells without buffers and ties, 9,063 flip-flops, ``WINDOW_BYTES`` 24) was placed on the grown outline with the plan's SRAM topology. The floorplan check passed all 23 items, with utilization at 49.2% against the 46% start (band 41% to 51%), and ``signoff run --early`` passed lock, sdc, constrained and exceptions in both modes.

Placed timing at the slow corner in ``func``, first after repair_design alone and then after a repair_timing pass on the placed database:

.. code-block:: text

   wns max -37.87        (repair_design only)
   final |  19 | 921 | 546 | 0 | 284 | +0.4% | -9.652 | ...
   wns max -10.12        (after repair_timing)
   tns max -12315.28

Worst endpoint per unit after repair_timing:

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack (ns)
     - failing endpoints
     - path
   * - digest compactor, pack window
     - -10.12
     - 397
     - error_conn_q2 to hold_status
   * - digest compactor
     - -8.17
     - 374
     - u_placer.s7_conn to crc_live
   * - rotation buffer
     - -9.23
     - 94
     - u_digest_compactor.pl_count to the port B read enable of u_rot0
   * - placer
     - -8.97
     - 1,401
     - rb_wr_en to end_write_expected
   * - delineator
     - -7.10
     - 431
     - u_digest_compactor.error_q1 to pad_bytes
   * - marker compactor
     - -4.15
     - 71
     - u_intake.in_mark to mc_data
   * - intake
     - -1.99
     - 106
     - u_ring.command_address to live_interval
   * - ring
     - +0.54
     - 0
     -

The units had been closed alone with ideal wires, but the paths above are long chains of two-input gates (area-mapped carry and compare chains), signals that cross from one unit's output register through another unit's logic into an SRAM pin, and high-fanout selects that the placed floorplan spreads over up to 2 mm. repair_timing stops early on the window's paths and cannot restructure the chains. The fixes go into the RTL: registers at both ends of every crossing between units and at every SRAM pin, and the chains restructured, with 2 ns of slack as the unit-alone goal. A run with ABC's delay script instead of the area script (``ABC_AREA`` 0) is judged alongside.

Not reached in this run: clock tree, routing, hold, IR drop, DRC and LVS.
