r02: trial placement on a larger outline
========================================

The r01 netlist was placed on a 2595 x 1730 um outline to exercise every stage before the size reductions landed. Placement finished at 61% of the whole core, but slow-corner setup was far off:

.. code-block:: text

   Startpoint: u_placer.s7_conn[1]$_DFF_P_
   Endpoint: u_digest_compactor.crc_live[9]$_SDFFCE_PP1P_
   ...  62.32 data arrival time   -54.44 slack (VIOLATED)
   wns max -54.44
   tns max -34106.07

The path runs through about 100 XOR gates in series. The CRC trees were written as a byte-serial loop, and the mask and rotate muxes between the steps kept synthesis from rebalancing them. The trees and the four-byte unshift are now constant 32-row matrices applied with a parity reduction per row, which synthesis builds as balanced XOR trees (commit 6391f5c). The digest compactor's unit regression passed 20 of 20 seeds after the change.

The window logic of the digest compactor is the next long path, measured in the unit alone without buffering at 51 ns. It is being restructured.
