t03: trial synthesis of ECO a in its lean form
==============================================

Run e03.1 made ECO a as a script on the routed base and added 2,191 cells against the limit of 300. Most of them came from the form of the patch, not from the function. The count push (cycle 9) and the end push (cycle 10) were separate ports that could fire together, so each of the 376 slot bits gained a third source (329 ``sg13g2_mux4``), and the count path brought 66 flops and a long select in front of the slots, which the router then had to repair (400 buffers).

The patch is now written so that its netlist change stays where the function needs it:

- Every placed Data-Out enters the end update queue once, in cycle 9 of the word that causes the entry: a count at the header, or the end of the Data-Out that completes its task. One word causes one entry at most, so both use the base's push, first-free slot and slot logic. The slot fields take ``s9_count``, the task of the cursor that the word finds in cycle 10 and ``s9_conn``.
- A count enters with ``eq_have`` set and only writes. Only the completing end reads, and its read gives the desired length for the count field and the completion record, so the head's end-address subtractor and completion compare go.
- The newest waiting entry of the lookup's task is found in cycle 7 (``s8_newest``, one-hot) and decides in cycle 8: a count stands in for the stored one, a completing end makes the task a miss. The base's cycle 8 task compares, its priority select and its compares of waiting end addresses go.
- The count and bounds tests are carry-save levels with a carry tree, and the completion test uses the same carry-save bits. ``s8_length`` takes the place of ``s8_end_offset``, so the cycle 7 adder and the two bounds comparators go.
- The push hangs on the cursor that a change word restores from the placer's history, so the history entry of the word's connection is found in cycle 8 and registered (``s9_hist_pick``). A first form compared the history with ``s9_conn`` in cycle 9, and its push to the slot clock gates ran 0.66 ns longer in the unplaced netlist than with the register.

Synthesis
---------

Both builds went through the flow's synthesis (``flow/config.mk``, Yosys with read_slang, hierarchical, ABC's delay script at 8.51 ns, the slow Liberty, two threads) from ``scripts/eco_apply.sh`` folders of the frozen sources and of the patched ones. The cones are the fan-in of the named registers in ``u_placer``, up to registers, clock gates and macros.

.. list-table::
   :header-rows: 1

   * - measure
     - base
     - ECO a
   * - whole design
     - 62,717
     - 61,467
   * - ``u_placer``
     - 19,570
     - 18,509
   * - flops
     - 10,576
     - 10,624 (+48)
   * - cone of the decision (``accept_status``, ``ev_placed``, ``s9_accept``)
     - 1,830 (340 buffers)
     - 1,486 (314 buffers)
   * - cone of the cycle 8 and 9 registers that change (``s8_end_offset`` or ``s8_length``, ``s8_newest``, ``s9_count``, ``s9_completes``)
     - 236
     - 1,491
   * - cone of the end update queue (flags, slots, slot clock gates)
     - 1,986
     - 1,194
   * - all three together
     - 3,857 (662 buffers)
     - 2,989 (610 buffers)

``u_delineator`` moved from 8,514 to 8,272 cells for one more bit in two queue entries, so differences of a few percent between the builds are ABC's.

The flops added are ``s8_newest`` (8), ``s9_count`` (32), ``s9_completes`` (1), ``s9_hist_pick`` (3), ``eq_have[7:1]`` (7), the ``completes`` bit of the live cursor, its three history entries and ``restore_cursor`` (5) and of the delineator's two cursor queue entries (2), 58 in all. ``s8_length`` takes 24 of the 33 flops of ``s8_end_offset``, and the other 9 and ``s10_end_ok`` go. The revision's synthesis keeps the base's names for the cursor bits except the task index, which the base called ``end_push_task[8:0]`` and the revision ``base[48:40]``. The sign-off configurations of ECO a and revision B list the new names and that one in their ``[frozen]`` exceptions.

New logic alone
---------------

The new logic and the base logic that it frees were written as two modules with the base's registers and nets as ports and mapped as the ECO maps its modules (``eco/synth.tcl`` with ``ECO_KEEP_STRUCTURE=1``).

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - pick of the newest waiting entry in cycle 7, with ``s8_newest``
     - 166 (8 flops)
   * - count select and miss in cycle 8 (8-to-1 of 32 bits, stored count, install bypass)
     - 317
   * - count test and completion test
     - 248
   * - bounds test
     - 233
   * - new count adder
     - 150
   * - desired length select of the install bypass
     - 32
   * - all of the above, mapped together with ``s8_length``, ``s9_count`` and ``s9_completes``
     - 1,080 (65 flops)
   * - read flags behind the head and the ``completes`` bit copies
     - 52 (15 flops, one of them the base's ``eq_have[0]``)
   * - history pick, whose three connection compares move from cycle 9 to cycle 8
     - 3 flops
   * - freed: offset compares, priority select and compares of waiting updates, head subtractor and completion compare, cycle 7 adder, bounds comparators, the cycle 10 end push
     - 1,806 (34 flops)

A second count of the freed cells comes from r20's routed netlist. Cutting the D pins of the decision registers, ``s8_end_offset`` and ``s10_end_ok``, and the head's input to slot 0, leaves 2,019 and 238 cells with no load (2,257, 382 of them buffers). This count is high by the tag, connection and header digest checks that a script would tap rather than rebuild. The freed cells lie in a box of about 600 by 500 um (x 1132 to 1734, y 155 to 654), the placer's logic between the task macros, the queue and the cycle 8 registers.

Script estimate
---------------

A script adds the new cells that no freed base cell of the same master can stand in for:

.. code-block:: text

   against the freed logic mapped alone:   154 (48 flops, 106 logic: a22oi 52, mux2 46, or2 7, nand3 1)
   against r20's freed cells, any place:    113 (48 flops, 65 logic: a22oi 63, nand3b 2)
   new cells at random freed places, nearest freed cell of their master
     within  20 um:  588 to 631 over 20 draws, mean 609
     within  60 um:  300 to 353, mean 334

So the patch fits the limit of 300 with about 115 to 155 cells, plus repair buffers and antenna diodes, where the script reuses freed cells across the placer's logic, and not with the 20 um radius of e03. The count select and the desired length select make most of the logic that has no stand-in, and both can be written in masters that the freed pool holds (``a21oi``, ``nand2``). The 48 flops are added whatever the reuse.

Keeping ``s8_end_offset``, its cycle 7 adder and the base's bounds comparators as they are would take the bounds test (233 cells) out of the new logic and add ``s8_length`` as 24 new flops. By the same model that form leaves 149 cells without a stand-in at any distance, 338 within 60 um and 536 within 20 um (freed cells fed by ``s8_end_offset`` left out of the pool), so it is the better choice only where the script's reuse stays local.

Timing
------

Unplaced slack at the slow corner, ideal clocks, no wires, on both netlists, and the routed slack of the same cone on r20's final database with its slow extraction. The estimate adds the unplaced difference, times 1.5 (the ratio of routed to unplaced delay on the base's task entry and queue paths to the decision), to r20's figure of the matching path.

.. list-table::
   :header-rows: 1

   * - path
     - stages base / ECO
     - unplaced base / ECO (ns)
     - r20 (ns)
     - estimate (ns)
   * - task entry (connection) to decision
     - 22 / 16
     - 3.44 / 5.21
     - +0.37
     - +3.0
   * - task entry (desired length, count) to decision
     - 18 / 15
     - 4.77 / 5.14
     - +2.00
     - +2.5
   * - end update queue to decision
     - 22 / 21
     - 3.51 / 4.14
     - +0.59
     - +1.55
   * - offset and length to decision
     - 18 / 16
     - 4.87 / 5.24
     - +2.20
     - +2.7
   * - install bypass to decision
     - 15 / 19
     - 4.50 / 4.41
     - +2.15
     - +2.0
   * - task entry to ``s9_count``
     - / 20
     - / 4.57
     -
     - +1.7
   * - end update queue to ``s9_count``
     - / 22
     - / 3.95
     -
     - +1.26
   * - end push to slot clock gates
     - 15 / 14
     - 5.33 / 5.47
     - +2.31
     - +2.5
   * - end push to the not-to-write flags
     - 19 / 18
     - 5.17 / 5.14
     - +1.47
     - +1.4

The base's worst path through the cone (``entry_lo[61]`` to ``ev_placed``, +0.372 ns on r20) ran from the connection compare of the waiting entries through their priority select, and the select is gone. The new cone's worst is the queue to the count, at about +1.3 ns. The base's path into slot 0 through the head subtractor (+0.456 ns on r20) is gone too. The push now starts at ``s9_accept`` and the history registers and ends at the same slot gates and flags as the base's end push, within 0.14 ns of it in the unplaced netlists. Before ``s9_hist_pick`` it started at ``s9_conn`` through the history compare and would have had about +0.4 ns at the slot gates.

Bench
-----

``signoff run signoff/lemongrass_ddp_eco_a.toml --only lock,design,bench`` after ``make eco-src``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 98 s
   figures: bench_rx_stall_cycles=0 bench_rx_words=15408 bench_placement_latency_cycles=14 bench_short_pdu_stall_cycles=0 ...

The run ``+test=short_pdus +end_burst`` stalls 18 cycles in 846 words, against 231 in the base and 25 with the patch of t01. ``+test=checks +out_of_order`` covers offsets out of order, holes, repeats, overlaps past the desired length, out of bounds, completion at exactly the desired length, zero-length Data-Outs, data digest errors in the middle and on the completing Data-Out, 40 short Data-Outs of one task back to back, and a completing end followed by a count from the next segment's first word. Its last case holds the completion output, so that the sixth completing end stays at the head of the queue with a count of another task behind it, and installs that task again: the new entry must keep a count of 0. With the queue's install cancel switched off in a copy of the RTL, that case fails (``installed over a waiting count task 227 count 304, expected 0``).

Not checked
-----------

- No script was written, so nothing was placed, routed or compared for equivalence. The figures above rest on two syntheses, a mapping of the new logic alone and a model of reuse.
- ``eco/a/placer_update.sv``, ``count_check.sv`` and ``slot_bit.sv`` build the form of e03 (count push in cycle 9 beside the end push in cycle 10, a third source for every slot bit) and no longer match this patch. ``cursor_queue.sv`` (bit 49 of the delineator's queue) still does. ``eco/a.tcl`` and ``eco/a/taps.tcl`` were left as they were.
- Hold was not estimated. The slot fields keep the base's sources apart from the push data, so the hold paths between slots stay the base's.
- Coverage passes on ECO a's sources (99.8% of lines, 99.1% of branches), with every line and branch of the placer reached. Mutants pass too (27 of 30 caught, 18 of 20 in control logic). Two of the 15 placer mutants fell in the new logic: ``s8_newest`` inverted in the count select is caught, and ``push`` held at 1 in one term of the push position (``eq_push_at``) survives. That survivor was not traced.
- ``signoff run signoff/lemongrass_ddp_revb.toml --only design,bench`` passes on revision B (ECO a with ECO b on top), 16 of 16 items, with the same workload figures.
