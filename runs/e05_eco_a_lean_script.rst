e05: ECO a in its lean form as a script on r20's final database
===============================================================

``make eco-a ECO_BASE=...`` now builds the lean form of ECO a (run t03) on a copy of a routed base, in the steps of e03: ``eco/a/taps.tcl`` finds the base nets that the change reuses, ``eco/synth.tcl`` maps ``eco/a/placer_update.sv`` and ``eco/a/cursor_queue.sv``, ``eco/a.tcl`` edits, places and routes, and the base's final stage and ``eco/timing.tcl`` run in ``build/eco/a``. The runs below took r20's ``8_final.odb`` with its extraction, four threads, on a machine shared with two flow runs. Each ran in a folder of its own (``ECO_A=build/eco/a2`` for e05.2), and e05.2's final database was copied to ``build/eco/a`` for sign-off.

Logic
-----

Most of the lean form is the base's own logic with other sources. The script moves those sources and lets the base keep its gates:

.. list-table::
   :header-rows: 1

   * - base logic
     - new source
     - pins moved on r20
   * - the end push (a tree whose root holds it inverted)
     - ``push``: a count of ``s9_accept`` and ``!s9_completes``, or a completing end
     - 20 loads (slot selects, slot clock gates, queue flags, ``head_new``)
   * - the no-write flag of a push (install compare with the live task)
     - the next state of the live cursor's dropped bit, and one inverter
     - 8
   * - slot task on a push (the live task)
     - the next state of the live task (the D nets of ``end_push_task``)
     - 72
   * - slot connection on a push (``s10_conn``, merged with ``error_conn[1]``)
     - ``s9_conn`` (``error_conn[0]``)
     - 48
   * - slot value of slots 1 to 7 on a push (the end address)
     - ``s9_count``, from flops with an inverted output where the slot reads the address inverted
     - 224
   * - history matches against ``s9_conn``
     - the same compares against ``s8_conn``, registered as ``s9_hist_pick``, whose outputs take the matches' 6 loads
     - 18 compare inputs
   * - ``s8_end_offset[23:0]`` and its cycle 7 adder
     - ``s7_dsl``, renamed ``s8_length``
     - 24

A buffer of an old tree whose loads all move goes with them, so the base's buffering serves the new source where it only reached the moved pins. The polarity of each address input is read by case analysis with ``s10_valid`` low, where the end address follows the live address.

The patch picked the history entry from ``s9_hist_pick`` with an AND-OR. It now drives the base's priority select, as the matches did, so that the select logic stays. The two forms give the same cursor for every one-hot pick, and the pick is one-hot by construction. Sign-off's equiv compares next states from any register values, where only the priority form matches the base's gates. The revision bench passes on the changed patch (16 of 16 items).

The rest is new logic in ``eco_a_placer_update``: the newest waiting entry (cycle 7), the count select and miss, the count and bounds tests from carry-save levels and a six-level carry tree, a prefix adder for the new count, the decision, ``eq_have``, ``eq_complete[0]``, slot 0's value, the history pick and the completing bit of the cursor copies. The tap search found 7 of its 14 inputs (``undelineated``, ``tag_ok``, ``conn_ok``, ``lookup_read``, ``head_served``, ``end_pop``, ``snoop_entry_ok[0]``), and the module builds the other seven snoops. Mapped on r20's taps it has 1,414 cells, 56 of them flops and one tie cell. ``placer_update.sv`` replaces e03's module, and ``count_check.sv`` and ``slot_bit.sv`` are gone.

The tap search took 30 minutes on r20, most of it in the cycle 8 search (5,206 nets in the cone, 1.5 s a vector).

Reuse
-----

The edits free 2,529 base cells (430 of them buffers) and 10 flops (``s8_end_offset[32:24]``, ``s10_end_ok``). The global placer first places the new cells with the base fixed and the freed cells still in place. In rounds of a growing radius, each new cell without a stand-in then aims at the centre of its pins, counting new neighbours at their stand-in or last aim, and takes the nearest free freed cell of its master within the radius. A cell that finds one pulls its neighbours after it. The freed flops stand in for new flops on the core clock at any distance, since they keep their clock leaf and scan link. New repair buffers take freed buffers within 100 um.

Run e05.2 (``eco_reuse.txt``), new logic cells that found a stand-in by radius:

.. list-table::
   :header-rows: 1

   * - radius (um)
     - 10
     - 20
     - 40
     - 60
     - 100
     - 150
     - 200
   * - of 1,362
     - 184
     - 319
     - 497
     - 649
     - 872
     - 1,044
     - 1,123

At 20 um far fewer cells find a stand-in than in t03's model of random places (1,043 without one here, about 610 there), because the placer puts the new cells beside their base pins and not on the freed cells. At 200 um 239 logic cells are left, 84 of them ``a22oi`` (56 freed). At any distance the pool would leave about 119, against t03's 65 to 106, because this module also builds slot 0's value, the queue flags and seven snoops. Mapping without ``a22oi`` would leave about 95 at any distance, for 47 more cells in all.

The radius decides the timing. On the placement estimate after repair:

.. list-table::
   :header-rows: 1

   * - run
     - reuse radius
     - cells left (logic and flops)
     - repair buffers (net of freed buffers)
     - setup WNS, estimate (ns)
   * - e05.3
     - 20 um
     - 1,091
     - 363 (284)
     - -2.62
   * - e05.1
     - 200 um, buffers within 40 um
     - 285
     - 439 (364)
     - -5.88
   * - e05.2
     - 200 um, buffers within 100 um
     - 287
     - 418 (305)
     - -6.93

Run e05.1 used the script before trees moved with their pins and with buffers reused within 40 um, and was stopped in its first detailed route, which had started at 9,087 violations, to stay within the memory share. Run e05.3 (20 um) was stopped after placement, since its cell count already decided it.

Run e05.2
---------

.. code-block:: text

   ECO a: 2529 base cells and 10 flops freed, 0 diodes on dead nets
   ECO a: 1133 freed cells reused, 287 new cells left
   [INFO RSZ-0038] Inserted 392 buffers in 250 nets.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   ECO a: 113 of 418 new buffers take a freed buffer
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 47 diodes.
   [INFO GRT-0015] Inserted 1 diodes.
   ECO a: cells added 684 (limit 300): logic 339, repair buffers 297, antenna diodes 48
   ECO a: base cells reused 1246, cells removed 1327, resized 113, moved 0 of 90545 (0.000%, limit 1%)
   ECO a: nets routed again 5716

.. list-table::
   :header-rows: 1

   * - figure
     - e05.2
     - limit
   * - cells added
     - 650: 239 logic, 48 flops, 305 repair buffers (8 of them from the fanout split), 10 hold delay cells, 48 antenna diodes (sign-off's frozen check: 636)
     - 300
   * - base cells reused in place
     - 1,246: 1,123 logic cells, 10 flops, 113 buffers
     -
   * - base cells removed, resized, moved
     - 1,293 (1,327 less 34 renamed flops), 113, 0 (sign-off counts 62 moved, 0.07%)
     - 1% moved
   * - nets routed again
     - 5,716 (sign-off: 6,708)
     -
   * - router violations, nets over the antenna rule
     - 0, 0 (after 48 diodes in two passes)
     - 0, 0

Timing on the revision's own extraction (``eco/timing.tcl``), functional mode:

.. code-block:: text

   slow setup  WNS -10.176 ns  TNS -732.006 ns   476 endpoints
   slow hold   WNS  -0.242 ns  TNS   -1.208 ns    11 endpoints
   fast setup  WNS   1.965 ns  TNS    0.000 ns     0 endpoints
   fast hold   WNS  -0.153 ns  TNS   -1.856 ns    38 endpoints
   pins over their slew, capacitance or fanout limit: 16

Every setup miss starts at ``s8_newest`` and ends at the decision or ``s9_count`` (``ev_placed`` -10.18 ns, ``s9_count[31]`` -9.59 ns, ``s9_accept`` -9.50 ns), so the new cone's stand-ins spread over up to 200 um cost about 3 ns more than the placement estimate (-6.93 ns) showed. The base itself reads -0.511 ns at slow (r20). At fast, hold misses from ``s9_count`` into the slots' value fields (-0.15 ns), one gate behind the flop on the slots' gated clocks, and into ``eq_have``.

The counts of ``eco_changes.txt`` and of sign-off include 34 flops twice, as added and removed, because they change names: the 24 flops of ``s8_end_offset`` that become ``s8_length`` and the 10 freed flops that take the names of new flops. The table gives the count without them.

Sign-off
--------

``signoff run signoff/lemongrass_ddp_eco_a.toml --only frozen,goals,equiv --out build/signoff/eco_a_checks`` on e05.2:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 68 s
   PASS  frozen       7 of 7 items passed, 130 s
   FAIL  goals        0 of 6 items passed, 0 s
           fail cells_added: 636 (at most 300)
           error cells_moved_pct: this run measured no figure placed_cells; it has cells_added, cells_moved, cells_removed, cells_resized, nets_rerouted
   SIGNOFF FAIL lemongrass_ddp_eco_a (not signed off): 2 passed; failed: goals

``--only slack,electrical --out build/signoff/eco_a_timing``, on sign-off's own extraction:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 152 s
           fail slew/func/slow_1p08V_125C: 10 pins over; worst u_placer/_18940_/B 2.943 ns (at most 2.507)
   FAIL  slack        31 of 39 items passed, 152 s
           fail setup/func/slow_1p08V_125C: -10.176 ns (at least 0), u_placer/s8_newest[1]$_DFF_P_/Q to u_placer/ev_placed$_DFF_PN0_/D; 476 of 22173 endpoints miss, by 732 ns in all
           fail setup/func/typ_1p20V_25C: -2.3949 ns (at least 0), u_placer/s8_newest[1]$_DFF_P_/Q to u_placer/ev_placed$_DFF_PN0_/D; 23 of 22173 endpoints miss, by 31.67 ns in all
           fail hold/func/fast_1p32V_m40C: -0.1526 ns (at least 0), u_placer/s9_count[8]$_DFF_P_/Q_N to u_placer/g_endq[4].value_q[8]$_DFF_P_/D; 38 of 22119 endpoints miss, by 1.856 ns in all

Hold also misses at slow (-0.242 ns) and typical on the same slot path, in both modes.

Equiv compares the revision with ``make eco-synth``'s netlist, which now keeps the base's synthesis of every module that no patch touches (``scripts/eco_synth_merge.py`` in that run, since replaced by ``scripts/eco_splice.py``, which does the same for every revision). Against a whole second synthesis, the same check on e05.1's placed netlist left 146 digest compactor registers undecided (690 s), as e03 found on r19, and proved every other register. The frozen check needed the revision's own exceptions for ``s8_end_offset`` and ``s10_end_ok``. The goals that rest on other checks (bench figures, die area, placed cells) report no figure in this partial run.

Open
----

- The cell limit. The new logic has 1,362 cells and 56 flops, and at 200 um 239 logic cells and 48 flops find no stand-in. Repair then buffers the new fanouts (``s8_newest`` and the count select drive 33 to 46 pins) and the long wires of the moved slot sources, about 400 buffers, of which a freed buffer stands in for about 110. Mapping the module for the freed pool (without ``a22oi``) and keeping more of the old trees to the slots would take off some tens of cells, not hundreds.
- Setup. The count path (``s8_newest`` through the count select, carry-save level and adder to ``s9_count`` and the decision) is 6.5 ns unplaced with ideal clocks, and the stand-ins spread it over up to 200 um (-10.18 ns on e05.2's extraction). With local stand-ins only (e05.3) the estimate is -2.62 ns, so the path needs a faster form or a stage of its own, which is an RTL change.
- Hold. Repair on the placement estimate added 10 delay cells, and the extraction still misses by 0.15 ns at fast on the slots, where ``s9_count`` reaches them through one gate. The base's end address came through the live cursor's adder instead.
- Sign-off counts a renamed flop as added, so the 34 renamed flops cost 34 of the limit. Keeping their base names would avoid that, at the price of names that differ from the revision's synthesis.
- Not run on the revision: GDS, views, the bench on its netlist, the project's revision checks, and ECO b on top of it. The script takes its base from ``ECO_BASE`` only but has not run on r21, whose final database did not exist yet. The tap search takes 30 minutes.
