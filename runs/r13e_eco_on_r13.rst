r13e: the eco stage on r13's routed database
============================================

r13e runs the eco stage of abfe037 (two rounds, each in its own session, then the final stage) on r13's 7_route.odb, which has the plan's narrow channels. Its first attempt stopped in the first round's setup repair:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 388 GRT-0703

The repair runs inside an incremental global route, and one of its moves (pin swap or buffer removal) left a net whose global route no longer reached its pin. Setup repair in the stage now runs with ``-skip_pin_swap -skip_buffer_removal``, and the second attempt ran through.

.. list-table::
   :header-rows: 1

   * - figure (stage's own extraction, as sign-off extracts)
     - r13
     - after round 1
     - after round 2
   * - setup WNS / TNS, slow (ns)
     - -0.841 / -16.4 (64 endpoints)
     - -0.720 / -26.0 (87)
     - -1.187 / -54.6 (87)
   * - hold WNS, fast / slow (ns)
     - -0.019 / -0.057
     - +0.022 / +0.058
     - +0.023 / +0.093
   * - slew / capacitance pins over, slow
     - 48 / 29
     - 0 / 4
     - 0 / 3
   * - clock nets with a register pin over 0.16 ns at slow
     - 9
     - 1
     - 0

Hold, slew and clock slew were cleared, but setup got worse in each round. Each round repaired setup on the extracted parasitics, and the estimate said -0.60 and -0.67 ns. Once the changed nets were routed again through the narrow channels, extraction read worse than before. The worst path after round 2 runs from ``u_delineator/dl_start`` into the digest compactor through 23 ``rebuffer`` cells, most of them sg13g2_buf_1 in series. These are the chains that setup repair strings on a side path, and with buffer removal now off, the stage cannot take them out again. The design went from 340 rebuffer cells in r13 to 554. The rounds took 40 and 14 minutes. The GDS, the decks and sign-off were not run on r13e.
