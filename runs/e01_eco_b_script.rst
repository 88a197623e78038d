e01: ECO b as a script on r15's routed database
===============================================

``make eco-b`` applies ECO b to a copy of r15's final database (``8_final.odb`` with its slow SPEF) in four steps. ``eco/b/taps.tcl`` finds the base nets that the new logic can reuse. ``eco/synth.tcl`` maps the logic of ``eco/b/*.sv`` with those taps. ``eco/b.tcl`` adds the cells, places and routes them. The base's final stage (``flow/finish.tcl``), ``eco/timing.tcl``, the GDS and the views then run in ``build/eco/b``. We ran the script seven times on the same base while the logic and the script changed. The figures below are those of the last run (e01.7) unless a row says otherwise.

Logic
-----

The patch's marker check needs the pointer countdown of cycle 5, a 24-bit sum with saturation. Synthesized alone it took about 250 cells, so it is not rebuilt. The base has no net named after it, but the tap search sets random values on the marker compactor's registers by case analysis and reads the constants that OpenSTA propagates. In 96 vectors it found nets that hold the sum bits 5 to 23 before saturation, the saturation flag and countdown bits 2 to 5. It found the digest compactor's ``end_after6`` and ``end_trailing6`` and its decodes of an empty word and of lane 0 as well. On each countdown bit the new logic is then one gate. The checks against the PDU end and against the bytes left are carry-free compares, and each bit above bit 3 is a slice of three gates kept as a module of its own through mapping.

Two results came out of an equivalence run of the modules against the patch's expressions, with the registers matched (Yosys, not part of the repository). A saturated countdown has bit 5 clear for a count of 31, and the difference of count and PDU end reaches 30, so it needs a sixth bit. Both were wrong in the first form, which the tap vectors (counts up to 16) had not shown. The count now takes all 32 values in the tap search, and the fixed modules prove equal with and without taps.

.. list-table::
   :header-rows: 1

   * - mapping (r15's taps)
     - marker check
     - mismatch counter
   * - ABC, the flow's delay script
     - 247
     - 65
   * - ABC, one choice-based pass (``eco/abc.script``)
     - 236 (30 flops)
     - 57 (9 flops)

Run
---

.. code-block:: text

   taps: 63 base nets, countdown bits 5 to 0 found 111100, decodes 1111111111111
   scan: 30 flops between u_delineator/pad_bytes\[1\]$_DFFE_PN0P_ and u_delineator/pick_left\[4\]$_SDFF_PP1_
   [INFO RSZ-0038] Inserted 10 buffers in 5 nets.
   [INFO RSZ-0051] Resized 65 instances: 65 up, 0 up match, 0 down, 0 VT
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 14 diodes.
   ECO b: cells added 317 (limit 300): logic 293, repair buffers 10, antenna diodes 14
   ECO b: cells removed 0, resized 43, moved 0 of 88201 (0.000%, limit 1%)
   ECO b: nets routed again 569

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells added
     - setup WNS / TNS, slow (ns)
     - hold WNS, fast (ns)
   * - e01.1
     - first end-to-end run, logic without taps of the decodes
     - 329 (7 diodes)
     - -1.53 / -87.0
     - met
   * - e01.3
     - taps chosen by slack, one load per bit of section_left
     - 312 (12 diodes)
     - -1.98 / -4.7
     - +0.004
   * - e01.4
     - base pins weigh 16 in the initial places, repair_design
     - 329 (15 buffers, 14 diodes)
     - -1.42 / -2.4
     - -0.017
   * - e01.7
     - saturation spread over its base copies, only changed nets repaired, setup repair by sizing
     - 317 (10 buffers, 14 diodes)
     - -0.859 / -5.12 (34 endpoints)
     - +0.002

Timing of e01.7 on its own extraction (``build/eco/b/reports/eco_timing.txt``):

.. code-block:: text

   slow setup  WNS  -0.859 ns  TNS   -5.122 ns    34 endpoints
   slow hold   WNS   0.063 ns  TNS    0.000 ns     0 endpoints
   fast setup  WNS   3.415 ns  TNS    0.000 ns     0 endpoints
   fast hold   WNS   0.002 ns  TNS    0.000 ns     0 endpoints

The traced scan chains hold all 10,325 flops (chain 1 gained 9 and chain 4 gained 30).

Open
----

- Cells: 317 against 300. The logic takes 293, so the margin has to come from the repairs. Eight of the 14 diodes sit on one net, section_left[19], whose route also runs about 1 mm west to a scan input in ``u_intake``. Destroying its wires for the new load makes the router build that long branch again with an antenna violation that the base did not have. The jumper-only pass did not clear it. Four more diodes sit on a copy of dl_count[1] in the digest compactor.
- Setup: ev_marker_mismatch misses by 0.859 ns on the new logic, behind the late end_trailing6 tap (6.6 ns arrival). Base paths from section_left to dl_section miss by up to 0.54 ns, because of the diodes and the new load on section_left[19].
- Fanout: section_left[19] has 14 loads with the diodes, and a dl_count[1] buffer copy has 9.
- Not run: sign-off, the bench on the revision's netlist, the clock-leaf slew check (scripts/eco_leaves.tcl) on the result.
