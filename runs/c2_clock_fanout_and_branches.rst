c2 to c4: clock fanout and branch groups
========================================

These trials rerun the tree stage (4 threads) on the stitched database of r15, which the clean checkout of r16 reproduces exactly (the same lines in both logs up to the tree). Spread is the latest minus the earliest register clock pin of core_clk. "Stage route" is the stage's own global route of the clock, read before its repairs. "Fresh route" is a new global route of the whole design on the stage's final database, with the global-route stage's layers and adjustments, read with ``estimate_parasitics -global_routing``.

Fanout
------

In r15, ``clkbuf_0_u_rotation_buffer/out_clk`` drove 32 leaf buffers. The tree builder buffers the branches of its H-tree only every 200 um (``-distance_between_buffers``), and the 129 registers behind the output register's clock gate lie within 141 x 186 um. All five levels of that H-tree are shorter than one buffer distance, so the builder reported a path depth of 2 and put every leaf buffer on the root net::

  [INFO CTS-0023]  Original sink region: [(2348597, 727395), (2489717, 913125)].
  ...
  [INFO CTS-0098] Clock net "u_rotation_buffer\/out_clk"
  [INFO CTS-0099]  Sinks 160
  [INFO CTS-0102]  Path depth 2 - 2

The tree stage now splits every clock net with more than 8 loads right after the builder. The loads are halved by place along the longer side until each group has 8 at most, and each group gets a sg13g2_buf_16 at its centre. On r15's placement this is one net::

  clknet_0_u_rotation_buffer\/out_clk: 32 loads split under 4 buffers

The later steps of the stage keep the limit, since every move there checks it. No clock net of the stage's database has more than 8 loads.

Branch groups
-------------

With the fanout split (c2, commit 869241c), the latest registers on the fresh route were the ungated registers in the channel of the north-west stack, at 3.33 ns, under ``clkbuf_7_44`` and ``clkbuf_7_45``. Their leaf buffers sit within 400 um of those branch buffers, and the whole group was late (3.25 to 3.33 ns), so the lateness arrives from above. The earliest were the ``u_ring_data_gate`` registers at 2.875 ns. Of 516 groups of registers under one branch buffer, 44 groups (1,091 registers) lay more than 0.7 of a buffer delay (0.077 ns) after the ungated mean and 33 groups (820 registers) before it.

c3 adds a pass after the gate rounds that moves such a branch buffer up its branch, or puts buffers in front of it, as the gate rounds do for clock gates. Repeated passes did not converge:

.. list-table::
   :header-rows: 1

   * - pass
     - branch moves
     - registers after it, stage route, slow (ns)
     - spread (ns)
   * - none
     -
     - 2.876 to 3.376
     - 0.499
   * - 1
     - 106
     - 2.885 to 3.230
     - 0.345
   * - 2
     - 32
     - 2.779 to 3.371
     - 0.592
   * - 3
     - 27
     - 2.914 to 3.661
     - 0.747

A branch buffer that moves up takes a longer input wire from the buffer two levels above and adds a load to that net, so the change in its delay is not one buffer delay, and the groups beside it move too. c4 keeps one pass, and this is the stage at a011e93.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (core_clk, 10,160 registers)
     - r15 tree (56da761)
     - c2 (869241c)
     - c4 (a011e93)
   * - clock nets above 8 loads
     - 1 (32)
     - 0
     - 0
   * - spread, stage route, slow (ns)
     - 0.475 (c1)
     - 0.499
     - 0.345
   * - spread, fresh route, slow / fast (ns)
     - 0.963 / 0.654 (c1)
     - 0.457 / 0.356
     - 0.388 / 0.333
   * - registers, fresh route, slow (ns)
     - 2.550 to 3.513 (c1)
     - 2.874 to 3.331
     - 2.916 to 3.305
   * - hold buffers of the tree stage
     - 1,913
     - 1,879
     - 1,901

The r15 column's route figures come from c1 (runs/c1_clock_spread.rst), which read the later global route of the repaired database. None of these trials were routed in detail. The extracted figures of these trees are in the records of runs r16 (869241c) and r17 (a011e93).

What remains
------------

- The placement estimate that the stage's hold repair reads spreads 0.617 ns (c2) and 0.694 ns (c4) at slow, against 0.46 and 0.39 ns on the fresh routes. The 1,900 hold buffers of the tree stage are therefore sized to skews that routing does not show, and the balance that c4 gains on the routes reads as a loss on the estimate.
- ``u_word_gate``'s tree still drives leaves 400 um from its branch buffer ``clkbuf_4_0`` at (538, 544) um, on both sides of the west stack.
- If these patches cannot bring the extracted spread well below 0.5 ns, the next step is a designed trunk: a few root buffers placed by script at the centres of the datapath band, the placer region and the rotation channel, with a tree built below each.
