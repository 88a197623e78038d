m01: where the base's power goes
================================

Measurement m01 sorts every cell of the signed-off base into groups and adds up the power that the sign-off power check gives each cell on the workload. It builds nothing and changes no file of the design. It was made on the databases of run c9 (runs/c9_clean_make_signoff.rst), a clean ``make signoff`` whose base equals r22's in every figure.

What ran
--------

- ``scripts/cell_groups.tcl`` on c9's ``6_cts.odb``, ``7_groute.odb``, ``7_postroute.odb`` and ``8_final.odb``. It traces the clock network from the ports ``core_clk`` and ``ring_clk`` through buffers, inverters and the clock inputs of the clock gates, and sorts every other cell by kind (registers, SRAMs, hold buffers by their name ``hold<N>``, fill, taps and diodes, logic). Clock buffers get their level, the number of buffers between them and the port.
- ``scripts/power_groups.py`` on c9's base power table ``build/signoff/lemongrass_ddp/power/instances.tsv`` (the power check's per-instance figures: 79.71 mW on the run test=workload, mode func, corner typ_1p20V_25C) and those groups. It fails when a cell of the table has no group or a cell has a group but no row: a copy of the table without its first register row failed with ``FAIL: 1 instances have a group but no power row, e.g. ['u_core_reset_sync/second$_DFF_PN0_']``.
- ``make power-groups`` runs both on a build folder once its base sign-off has run.
- ``scripts/clock_figures.tcl`` at each corner, on c9's final database and extraction.

Power by group
--------------

.. code-block:: text

   group            cells    area_um2  internal_mW  switching_mW  leakage_mW  total_mW  share
   clock_buffer      3188      144608        26.80         13.70       0.005     40.51  50.8%
   register         10576      671803        26.50          0.98       0.007     27.48  34.5%
   sram                 9     1153886         5.32          0.02       0.003      5.34   6.7%
   logic            60970      664030         1.54          3.03       0.010      4.58   5.8%
   dummy_load         598        6909         1.33          0.00       0.000      1.33   1.7%
   hold_buffer       2247       36667         0.19          0.07       0.001      0.26   0.3%
   clock_gate          76        2344         0.16          0.03       0.000      0.19   0.2%
   physical        125134      972923        -0.00          0.00       0.001      0.00   0.0%
   all             202798     3653171                                  0.026     79.71
   standard-cell area without fill, taps and diodes: 1526362 um2

The power check's own split of the same 79.71 mW is clock 42.03 mW, sequential 27.48, combinational 4.85, macro 5.34 and leakage 0.026 mW (c9's ``report.json``). Its clock figure holds the clock buffers, the dummy loads and the gates.

Clock cells by size and level
-----------------------------

.. code-block:: text

   clock cells by size                  cells    area_um2  total_mW
   clock_buffer sg13g2_buf_16            3188      144608     40.51
   dummy_load sg13g2_buf_16                34        1542      0.56
   dummy_load sg13g2_buf_8                 78        1840      0.56
   dummy_load sg13g2_inv_1                321        1747      0.06
   dummy_load sg13g2_inv_16                 5         172      0.02
   dummy_load sg13g2_inv_2                 69         501      0.03
   dummy_load sg13g2_inv_4                 75         816      0.07
   dummy_load sg13g2_inv_8                 16         290      0.03

   clock buffers by level               cells    area_um2  total_mW
   level 1                                  2          91      0.06
   level 2                                  4         181      0.06
   level 3                                  5         227      0.09
   level 4                                  6         272      0.09
   level 5                                  8         363      0.12
   level 6                                 17         771      0.17
   level 7                                 14         635      0.23
   level 8                                 24        1089      0.28
   level 9                                 11         499      0.23
   level 10                                12         544      0.24
   level 11                                14         635      0.26
   level 12                                16         726      0.31
   level 13                                27        1225      0.50
   level 14                                48        2177      0.60
   level 15                                80        3629      0.87
   level 16                               145        6577      1.28
   level 17                               317       14379      1.88
   level 18                               792       35925      4.17
   level 19                               523       23723      3.94
   level 20                               289       13109      6.94
   level 21                               827       37513     18.01
   level 22                                 4         181      0.09
   level 23                                 2          91      0.07
   level 24                                 1          45      0.02


Hold buffers by stage
---------------------

.. code-block:: text

   hold buffers by stage               in database  added there
   6_cts                                      2141         2141
   7_groute                                   2141            0
   7_postroute                                2247          106
   8_final                                    2247            0

Clock figures (c9 final, extracted)
-----------------------------------

.. code-block:: text

   core_clk  func  slow   10450 sinks  min 2.873  mean 3.015  max 3.244  spread 0.371 ns
   core_clk  func  typ    10450 sinks  min 1.823  mean 1.925  max 2.114  spread 0.291 ns
   core_clk  func  fast   10450 sinks  min 1.252  mean 1.322  max 1.473  spread 0.221 ns
   ring_clk  func  slow     126 sinks  min 1.589  mean 1.630  max 2.048  spread 0.460 ns

What it shows
-------------

- The clock network is half of the block's power, and every one of its 3,188 buffers is an sg13g2_buf_16. The tree stage gave the builder ``-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16``, and its log reads ``Sink buffer is sg13g2_buf_16`` and ``Characterization buffer is sg13g2_buf_16``: it infers the sink and branch buffers from the list by a derated capacitance limit, which favours the largest size, and the flow's own buffers (branch splits, buffers in front of gates and single registers) were sg13g2_buf_16 by name.
- The leaves (levels 20 and 21, about 1,100 buffers) take 25 mW. A leaf drives six flop clock pins within 60 um, a load that an sg13g2_buf_4 drives within the slew limit.
- A register sits 20 to 21 buffers below the port. The first 12 levels hold 133 buffers: the trunk from the east edge to the middle of the die, with a buffer every 200 um, and the gated branches below their gates. The mean insertion is 3.015 ns at slow, 35% of the period.
- The registers themselves take 27.5 mW, almost all of it internal power at each clock edge; sg13g2_sdfrbpq_1 is the smallest scan flop, so sizing cannot lower it.
- Logic takes 4.6 mW and hold buffers 0.26 mW. Sizing the logic down could recover at most a part of 4.6 mW, so the clock tree is where the aims (20% lower power, half the clock buffer area) can be met, and it comes first.
- 2,141 of the 2,247 hold buffers went in at the tree stage, on the placement estimate.
