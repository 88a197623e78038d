e04: ECO b on r20
=================

ECO b adds the marker pointer check to the delineator and the mismatch counter to the ring node. Runs e01 and e02 developed ``make eco-b`` on r15 and r16. In e04 we ran it on r20's final database, the first base built from the current RTL, with ``ECO_BASE`` pointing at a copy of r20's ``8_final.odb`` (its SPEF and ``1_synth.v`` beside it) and four threads. Sign-off ran on each result with ``signoff/lemongrass_ddp_eco_b.toml``, with the same copy of r20 as the ``[frozen]`` start. The runs are numbered e04.1 to e04.4.

First run on r20
----------------

The script stopped before it placed a cell. On r20 six register outputs that the check reads are at the fanout limit of 8 in every copy (``mc_ptr_pos[0]``, ``mc_ptr_pos[2]``, ``dl_start``, ``section_left[2]``, ``section_left[5]``, ``section_left[12]``), so ``register_tap`` found no copy with room. Such a port now gets one new cell. An inverter goes on an inverted copy where one has room, and otherwise a buffer goes on the register output and takes over its scan input, whose timing only the shift mode sees.

With that, e04.1 ran through and sign-off found three faults:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 132 s
           fail registers: 6 of 10616 registers' next states differ from the synthesised netlist: u_delineator.marker_countdown[15], u_delineator.marker_countdown[16], u_delineator.marker_countdown[19], u_delineator.marker_countdown[22], u_delineator.marker_countdown[23] and 1 more
           fail cells_added: 302 (at most 300)
           fail hold/func/slow_1p08V_125C: -0.61551 ns (at least 0), u_delineator/marker_valid$_DFF_PN0_/Q to u_delineator/marker_countdown[21]$_DFF_P_/SCD; 2 of 22101 endpoints miss, by 0.9149 ns in all

Setup missed by 1.096 ns on ``ev_marker_mismatch``, and sign-off counted 25 cells moved.

Taps
----

The six differing registers took sum taps that match the pointer sum on the 96 random vectors of the tap search but drop a carry from below, which random pointers rarely send past a few bits. The search now adds 76 vectors that run a carry or a borrow from bit 5 up to each bit from 5 to 23. With them, no net of r20 matches bit 23 of the sum or of the saturated countdown. The ECO forms that bit from the pointer's bits 22 and 23, the sign of the shift (a base net) and bit 22 of the countdown, in about four cells. A countdown bit that the base holds whole is now tapped at any position, not only below bit 6.

Sign-off's equiv then found no differing register, but left 148 registers of the digest compactor undecided, as it did for ECO a in e03. The revision's reference netlist came from a second synthesis of the whole patched RTL, and the unchanged digest compactor came out in 18,933 cells against the base's 18,875. ``scripts/eco_splice.py`` now keeps the base's synthesized module of every unit that no patch touches, and of the units below it, where the module's ports read the same. For ECO b that is 69 of 98 modules. Equiv then passes in 38 s on e04.2 and in 44 s on e04.3, the latter against the reference that ``make build/eco/synth_b/1_synth.v`` builds. The ``rtl`` check compares the layout with the patched RTL itself and passed on e04.2 (145 digest compactor points rest on random cycles, as on the base).

Cells
-----

Sign-off counts the script's cells without the antenna diodes. In e04.1 that was 302 against the limit of 300. We took cells out where the base already holds a function:

- the saturation in either polarity (r20 has only one net of it, so this gained nothing here)
- bits 0 and 1 of the pointer's low bits plus the position, which leaves only the count to subtract (3 cells, and one fanout buffer on ``mc_ptr_pos[1]``)
- ``section_left[5:0]`` at 48, a basic header still to come whole (2 cells, and one fanout buffer on ``section_left[4]``)
- the ring's decode of the address pair, searched for but not found on r20
- lane 0's section decode mapped by hand, with one load on ``dl_section[1]`` (one fanout buffer)

.. list-table::
   :header-rows: 1

   * - cells
     - e04.1
     - e04.3
   * - marker check and counter, mapped
     - 288
     - 285
   * - inverters and buffers of full register ports
     - 6
     - 6
   * - fanout buffers (``split_fanout``)
     - 7
     - 4
   * - repair buffers (``repair_design``)
     - 1
     - 0
   * - antenna diodes
     - 3
     - 2
   * - sign-off's cells_added
     - 302
     - 295

Three of the four fanout buffers of e04.3 carry the saturation to 20 countdown bits, since r20's only net of it has room for two loads.

Timing
------

In e04.1 the new flops took the nearest clock net of the core tree with room. A few nets near the tree's root clock registers directly, 1.4 ns earlier than the leaves, and ``marker_valid`` took one of them. Its path into the scan input of the next flop in the chain missed hold by 0.616 ns, and its path into ``ev_marker_mismatch`` by 0.299 ns. The new flops now only take leaves whose latency lies within 0.1 ns of the reference register's.

The check's inputs come from three places up to 0.7 mm apart on r20: the marker compactor's pointer logic, the live state (``section_left``) and the delineator's output registers beside the digest compactor. Placed at the mean of their base pins, the check's cells went back and forth between them, and e04.1's worst path crossed the 0.7 mm between x = 1.0 and 1.7 mm five times::

     5    0.205    0.663    0.831    4.118 ^ u_delineator/marker_countdown[4]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     2    0.101    1.316    1.389    5.507 ^ u_delineator/eco_b_u_end_check_g_bit_4__u_bit_u_differ/X (sg13g2_xor2_1)

Base nets with at least 1.5 ns of setup slack now count once in all when the cells are spread, so that they carry the long wires and the check gathers at the inputs that arrive late. The mismatch flop is placed at the gate that drives it. Register ports take the copy nearest to the live state among those with room and 0.3 ns of slack. In e04.2 that put the start of the check's worst path at a copy of ``dl_count[4]`` five buffers down its tree (5.59 ns, against 3.55 ns at the register), and the path still missed by 0.228 ns. e04.3 adds the cell savings of the previous section and misses by 0.042 ns. e04.4 tried two more changes: a copy's slack less 1 ns for every millimetre from the live state as the measure, and setup repair aiming 0.5 ns above zero rather than 0.3. The check then missed by 0.085 ns, so neither change was kept, and the script stands as in e04.3.

Setup repair had sized 38 base cells in e04.1, most of them on the digest compactor's own failing paths, and legalization moved 25 of them. Repair now holds every base cell but the drivers of changed nets, and a resized base cell that legalization moves goes back to its master and place.

Results
-------

Figures from the script's report (``build/eco/b/reports/eco_changes.txt``), ``eco/timing.tcl`` on the revision's own extraction (functional mode) and sign-off's frozen check.

.. list-table::
   :header-rows: 1

   * - measure
     - e04.1
     - e04.2
     - e04.3
     - e04.4
   * - cells added by the script, diodes included
     - 305
     - 305
     - 297
     - 296
   * - logic, buffers, diodes
     - 290, 12, 3
     - 294, 10, 1
     - 287, 8, 2
     - 287, 8, 1
   * - cells resized, moved by the script's count
     - 38, 0
     - 0, 0
     - 0, 0
     - 1, 0
   * - sign-off: cells added, moved (limits 300, 1%)
     - 302, 25
     - 304, 0
     - 295, 0
     - 295, 0
   * - nets routed again by the script's count
     - 606
     - 487
     - 480
     - 483
   * - router violations, nets over the antenna rule at the end
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup WNS slow / fast (ns)
     - -1.096 / +3.362
     - -0.532 / +3.361
     - -0.530 / +3.365
     - -0.522 / +3.362
   * - ``ev_marker_mismatch`` setup slack at slow (ns)
     - -1.096
     - -0.228
     - -0.042
     - -0.085
   * - hold WNS slow / fast (ns)
     - -0.616 / -0.341
     - +0.024 / +0.016
     - +0.029 / +0.013
     - +0.026 / +0.015

Every setup miss at slow but ``ev_marker_mismatch`` is one of the base's own, the CRC partial sums of the digest compactor that r20's sign-off failed by 0.511 ns on 20 endpoints. On the revisions they read up to 0.02 ns worse (0.530 ns on e04.3, on 23 endpoints). ECO b adds no cell on those paths, but the detailed router also moves wires of nets next to the ones it routes again.

Sign-off on e04.3, the script at the head of the branch (``--only frozen,goals,equiv,placement,bench``, then ``--only slack,electrical``)::

  PASS  placement    3 of 3 items passed, 39 s
  PASS  equiv        6 of 6 items passed, 73 s
  PASS  frozen       7 of 7 items passed, 134 s
  PASS  bench        16 of 16 items passed, 134 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  electrical   19 of 19 items passed, 192 s
  FAIL  slack        38 of 39 items passed, 193 s
          fail setup/func/slow_1p08V_125C: -0.52986 ns (at least 0), u_delineator/dl_data[93]$_DFF_P_/Q to u_digest_compactor/partial2_7[11]$_DFF_P_/D; 24 of 22155 endpoints miss, by 4.669 ns in all

Its figures are 295 cells added, 0 removed, 0 resized, 0 moved (0% against 1%) and 806 nets rerouted. The project's scan shift simulation (``scripts/scan_shift.sh``) passes on it: all 10,615 scan flops on 17 chains, with 30 new flops in chain 5 and 9 in chain 1, shift through in 939 cycles. ``rtl`` passed on e04.2 in 715 s (145 digest compactor points over 20,000 random cycles). e04.4 gave the same verdicts, with 295 cells added, one base cell resized and the slack line at -0.52223 ns on 22 endpoints.

Open
----

- Setup at slow on ``ev_marker_mismatch``: -0.042 ns on e04.3. Its worst path runs from ``dl_end_lane[1]`` through the digest compactor's decode of the end lane, an xnor2_1 whose net had 6.6 ns of slack and so took a 0.1 pF branch to the PDU end gate, and that nand2_1 drives 0.1 pF back to the end check. The two wires take 2.4 ns. e04.4's path has the same form on a buf_1 copy of ``dl_count[4]``. The next step is to judge a base net by its driver's strength as well as its slack, or to place the end check and the PDU end beside the delineator's output registers with the long wire on ``end_differs``.
- Setup at slow: the base's digest compactor misses by 0.511 ns on r20 and by up to 0.530 ns on the revision. It belongs to the base's closure.
- The six full register ports cost six cells on r20, and the saturation's three fanout buffers three more. A base whose post-route repair leaves room on those nets gives the margin back.
- r21 was not run. The script takes its base, the SPEF and the base's synthesis from ``ECO_BASE``'s folder only and finds every net by query, but the tap search has to find the countdown bits, the sign of the shift and the decodes again on that base, and stops where a sum bit above 4 is missing other than bit 23.
- Not run: the full sign-off of the revision (DRC, LVS, antennas, IR drop, clocks and the rest), the gate-level bench on its netlist, the other project checks of ``make revision-checks`` and revision B (ECO b on ECO a).
