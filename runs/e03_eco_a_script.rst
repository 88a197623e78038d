e03: ECO a as a script on r19's routed database
===============================================

``make eco-a ECO_BASE=...`` applies ECO a to a copy of a routed base in the same four steps as ECO b. ``eco/a/taps.tcl`` finds the base nets that the new logic reuses, ``eco/synth.tcl`` maps ``eco/a/*.sv`` with those taps, ``eco/a.tcl`` edits, places and routes, and the base's final stage, ``eco/timing.tcl``, the GDS and the views run in ``build/eco/a``. The run below used r19's ``7_route.odb`` with its slow SPEF, because r19's ``8_final.odb`` was not yet written when the script was ready (its post-route stage was still running at 04:20 UTC). The script takes its base from ``ECO_BASE`` only, so the same target runs on ``8_final.odb``.

Logic
-----

Unlike ECO b, ECO a changes the next state of base registers, not only adds to them. The script moves the D pins of 403 base registers (the decision, the end update queue's flags and the 376 slot fields of slots 0 to 7) and the enables of the eight slot clock gates onto new logic. Base cells whose outputs then reach no load are freed, back from those nets. A new cell takes over a freed cell of its master within 20 um, where the freed cell stays in place and keeps its name. The other freed cells are removed.

The new logic is written in four modules:

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``placer_update.sv``
     - cycle 8 decision, pending-count pick, end update queue flags and slots, completing cursor bit, the new registers
   * - ``count_check.sv``
     - fit test (carry-save level, six-level carry tree), Sklansky adder for the new count, completion test
   * - ``slot_bit.sv``
     - one slot bit as one ``sg13g2_mux4_1``: push, count push or shift
   * - ``cursor_queue.sv``
     - bit 49 of the delineator's two cursor queue entries and of the header memory's write data

The revision's synthesis names the cursor bits one higher above bit 48 (``live[51]`` is the open bit, ``base[50]`` the dropped bit, ``hist[i][51]`` and ``hist[i][50]`` likewise), so the script renames those eight base flops before it adds ``base[49]``, ``hist[i][49]`` and ``restore_cursor[49]``. The base's synthesis merged ``s9_conn`` and ``s10_conn`` with ``error_conn[0]`` and ``error_conn[1]``, which the ports use.

The tap search found 17 of the 41 values it looks for: the tag, connection and bounds checks, ``undelineated``, ``lookup_read``, ``head_served``, the base's end push and pop, ``end_write_grant``, the table port's free test and ``lookup``, the install hit of an end push and of queue entry 0, ``snoop_entry_ok[0]`` and the three history matches. The task compares against ``s8_ttt`` and the snoops of entries 1 to 7 are merged into wider gates in the base and are built again. A first search with 96 random vectors also passed six install-hit nets that were wrong. Sign-off's equiv showed them (``eq_no_write[1..7]`` differed), and the vectors now set each compared field equal to its reference, one bit off it, or random.

Checks of the logic:

- ``count_check`` and ``slot_bit`` are proved equal to the patch's expressions (count plus length against the desired length, ``sum_equals``, the 32-bit sum, the slot priority) with Yosys ``sat``.
- After the edits on r19's ``6_cts.odb``, ``signoff run --only equiv`` against the flow's synthesis of the patched RTL finds no register whose next state differs. It leaves 145 registers of ``u_digest_compactor`` undecided. The same 145 are undecided when the unchanged base netlist is compared with that synthesis, and the base passes against its own synthesis in 37 s, so they come from two syntheses of the unchanged digest compactor (18,875 and 18,919 cells), not from the ECO.
- On e03.1's routed netlist (below) equiv again finds no register that differs. It leaves 148 digest compactor registers and six of the count's fan-out (``accept_status[0..2]``, ``s9_accept``, ``s9_completes``, ``s9_count[21]``) undecided, so sign-off's equiv does not pass yet. The count test behind those six is the module proved above.
- The mapped count test, unplaced at the slow corner: fit 1.80 ns and new count 2.82 ns, against 2.29 and 6.68 ns with ripple carries. Synth's generic ABC pass turned the prefix trees back into ripple carries, so ``ECO_KEEP_STRUCTURE=1`` leaves it out for this module.

Placement
---------

Placing the new cells at the mean of their pins and legalizing them gave long wires on every stage of the count path. The global placer now places the new cells with every base and reused cell fixed. On ``6_cts.odb`` with placement parasitics:

.. list-table::
   :header-rows: 1

   * - places of new cells
     - reuse radius
     - cells added
     - setup WNS (ns)
   * - mean of pins, legalized
     - 100 um
     - 1,211
     - -3.40
   * - mean of pins, legalized
     - 20 um
     - 2,150
     - -4.62
   * - global placement
     - 60 um
     - 1,777
     - -1.28
   * - global placement
     - 20 um
     - 2,148
     - -0.33

A larger radius hands more logic to freed cells that lie away from the rest of the new logic, and the count path then crosses those distances, so 20 um was kept. The base reads 0.00 ns in the same analysis.

Run e03.1
---------

.. code-block:: text

   ECO a: 3049 base cells freed, 394 of them reused, 0 diodes on dead nets
   scan: 77 flops between u_placer/g_endq\[6\].value_q\[9\]$_DFF_P_ and u_placer/g_endq\[6\].value_q\[15\]$_DFF_P_
   [INFO RSZ-0038] Inserted 400 buffers in 127 nets.
   [INFO RSZ-0051] Resized 111 instances: 111 up, 0 up match, 0 down, 0 VT
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 26 diodes.
   ECO a: cells added 2191 (limit 300): logic 1765, repair buffers 400, antenna diodes 26
   ECO a: base cells reused 394, cells removed 2655, resized 43, moved 0 of 90299 (0.000%, limit 1%)
   ECO a: nets routed again 6763

.. list-table::
   :header-rows: 1

   * - figure
     - e03.1
     - limit
   * - cells added
     - 2,191: 79 flops, 329 slot mux4, 1,357 other logic, 400 repair buffers, 26 antenna diodes
     - 300
   * - base cells reused in place
     - 394
     -
   * - base cells removed
     - 2,655
     -
   * - base cells resized
     - 43
     -
   * - base cells moved
     - 0 (0.000%)
     - 1%
   * - nets routed again
     - 6,763
     -
   * - router violations, antenna nets
     - 0, 0 (after 26 diodes)
     -

The block has 464 cells fewer than its base. Timing on the revision's own extraction (``eco/timing.tcl``):

.. code-block:: text

   slow setup  WNS  -2.433 ns  TNS  -43.869 ns   158 endpoints
   slow hold   WNS  -0.175 ns  TNS   -0.758 ns    11 endpoints
   fast setup  WNS   3.394 ns  TNS    0.000 ns     0 endpoints
   fast hold   WNS  -0.139 ns  TNS   -3.254 ns    84 endpoints
   pins over their slew, capacitance or fanout limit: 106

The base ``7_route.odb`` itself reads -0.81 ns at slow (``dl_section``) before its post-route stage, and 40 of the 84 hold endpoints at fast are base paths that its post-route stage repairs (SRAM inputs in ``u_intake`` and ``u_delineator``, ``word_q`` of the intake). The ECO's own misses are the decision (``ev_placed`` -2.43 ns, ``accept_status`` and ``s9_accept`` about -2.0 ns), ``end_read_index`` and ``eq_no_write`` (-0.58 ns) and ``s9_count`` (-0.48 ns) at setup, and at fast hold 35 slot field D pins, which take the next slot's register through one mux4 between two gated clock leaves, 8 scan inputs of new or slot flops and one write data pin of ``u_hdr``. On the worst path a base buffer copy of ``end_write_expected[27]`` (``sg13g2_buf_1``) drives 0.47 pF of new routed wire in 2.22 ns, and the decision's last gate drives 0.18 pF to its three registers in 1.96 ns. Neither showed in the placement estimate, where the same cone read -0.31 ns. OpenSTA's SPEF reader also did not find the 329 mux4 instances and their output nets (2,002 warnings), whose names kept the brackets and dots of their submodule paths, so those nets were timed without their wires and the slot figures above are optimistic. ``create_gate_netlist`` now writes those characters as underscores.

The budget
----------

The ECO cannot meet 300 added cells as the patch is written. Every slot bit of the end update queue gains a third source (the count push) and its value must hold on an end push, so each of the 329 slot bits of slots 1 to 7 needs one more cell than the base's select, and the 79 new flops come on top. Those two alone are 408 cells. The selects of each slot then drive 47 mux4 inputs, which with the fanout limit of 8 needs about six buffers a select. The remaining 1,357 logic cells are the pending-count pick (eight 9-bit compares against ``s7_ttt``), the pending-count select, the count test, and the queue and decision logic that the base had merged with the parts that the ECO removes.

Open
----

- Setup at slow on the decision (-2.43 ns) and hold at fast on the slot fields: the script has no repair after routing and no hold repair.
- Run e03.2, with wires over 400 um split by ``repair_design`` and the new cell names, was stopped unfinished in its third antenna pass (7 nets left after 26 diodes) at the end of this work. It had inserted 677 repair buffers in 298 nets (400 in e03.1) and read -0.001 ns on placement parasitics after sizing (-0.310 ns in e03.1). Its routed timing is not known.
- The run on r19's ``8_final.odb`` was not made.
- Cells: 2,191 against 300, see above.
- Equiv on the routed revision leaves six count registers and 148 digest compactor registers undecided.
- Not run: sign-off of the revision (its configuration does not exist yet), the bench on its netlist, ``scripts/eco_leaves.tcl``, the GDS and views of the revision, and ECO b on top of ECO a.
