r01: first synthesis at full size
=================================

The first synthesis of the complete RTL ran through ORFS with ``WINDOW_BYTES`` at 32, then the floorplan, scan replacement, power grid and global placement stages on the planned 2000 x 1333 um outline.

.. code-block:: text

   standard cells                       150217    1861538.1
     buffers                             77675     696678.8
     flip-flops                          12373     606138.4
   without buffers and ties              72540    1164844.8
   [ERROR GPL-0301] Utilization 185.257 % exceeds 100%.

The plan estimated 3,700 flip-flops and 0.55 to 0.62 mm2. The placer alone held 7,365 flip-flops: a 16-word queue FIFO, a 16-entry burst list with full addresses, a four-beat staging queue and a W FIFO. A 128-bit pipeline of twelve stages needs about 1,500 data flip-flops by itself, so the plan's estimate was low as well.

Decisions:

- ``WINDOW_BYTES`` set to 24, the end of the allowed range nearest the planned 30,000 cells.
- The placer was rebuilt around a 12-word queue FIFO with admission from the words in flight, burst entries without addresses, no staging queue and the macro output as the W buffer (4,143 flip-flops).
- The outline grows to keep 46% utilization, with the plan's topology kept (see r03).

.. list-table::
   :header-rows: 1

   * - figure
     - r01 (3ada215)
     - after (779c5ef)
   * - cells without buffers and ties
     - 72,540
     - 62,610
   * - flip-flops
     - 12,373
     - 9,063
   * - area without buffers, mm2
     - 1.165
     - 0.943

Placement was not reached, so no timing was read in this run.
