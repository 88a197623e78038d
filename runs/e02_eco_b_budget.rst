e02: ECO b within the cell limit
================================

ECO b adds the marker pointer check to the delineator and the mismatch counter to the ring. Run e01 put it on r15's routed database with 317 added cells against the limit of 300 and missed setup by 0.859 ns. In e02 we changed the added logic, the fanout repair and the routing of the changed nets, and ran ``make eco-b`` on r16's final database, 4 threads. The runs are numbered e02.0 to e02.8, and e02.1, e02.4, e02.6 and e02.7 stopped or were stopped before their timing report. r19, the base from the current main, was to be run too, but its build stopped in the post-route stage at 03:19 and wrote no final database, so this record has no r19 figure.

Logic
-----

e01's end check took the digest compactor's ``end_trailing6`` (the word's count less the end lane plus one) as a tap. That net is a subtraction behind the buffer trees of ``dl_count`` and arrived at 6.6 ns on r15. The end check now proves that the countdown plus the count equals the PDU end, where the PDU end is the end lane plus one gated by ``dl_end``. Each of its low five bits is a slice of four gates checked against the carry that the sum would have if it held. Every input is a register or a decode of one, so the digest compactor's subtraction is no longer tapped.

ABC mapped some small functions poorly for this use. It built a multiplexer from two gates, and it decoded the live section with three loads on a register bit whose net had room for one. The end check's bits, the live check's low bits, the section decode, the event and the fresh-marker term are therefore mapped by hand, like the existing ``eco_b_greater``. The base's decode of ``section_left`` below 64 arrives late (5.97 ns on r16) and now enters the fresh-marker term at its last gate. In e02.3 it sat five gates deep and ``ev_marker_mismatch`` missed by 0.306 ns.

Each form was proved equal to the patch's logic before it ran. The proof used Yosys (``equiv_make``, ``equiv_simple``, ``equiv_induct``) on the modules against the patch's expressions with the registers matched, once with r16's taps and once with none. It is not part of the repository, and sign-off's equiv has not run on the result.

.. list-table::
   :header-rows: 1

   * - cells on r16's taps
     - e01's logic
     - e02's logic
   * - marker check
     - 236 (30 flops)
     - 231 (30 flops)
   * - mismatch counter
     - 57 (9 flops)
     - 57 (9 flops)

Fanout
------

The saturation of the pointer countdown is one base net on r16 with six loads, and 20 bits of the countdown need it. In e01 repair_design met this net and four others over the fanout limit of 8 and inserted 10 buffers (e02.0 on r16: 10 buffers in 5 nets). ``split_fanout`` now moves new loads to copies in the net's buffer tree first and then adds the least number of buffers that the limit allows, the later ones hanging on free slots of the earlier ones. On r16 that is 3 buffers on the saturation and none elsewhere, since the hand-mapped section decode and event keep ``dl_end`` and the section bits within their room. repair_design adds one buffer for capacitance on the long net from the mismatch flop to the ring wherever the flop stays in the delineator (e02.3, e02.8).

Routing
-------

We tried whether the router keeps the wires of a net that only gains a load. It does not. ``global_route -end_incremental`` destroys the wire of every net whose pins changed and clears its guides (``GlobalRouter::updateDirtyNets`` in OpenROAD), and ``detailed_route`` then builds the whole net again. A probe buffer put beside the drivers of ``dl_end`` and of ``section_left[19]`` on r16 changed their wire from 149 to 212 um and from 273 to 254 um. Had the wire been kept, the detailed router's incremental passes would have left the net alone, since they route only nets without wires, and the new pin would have stayed open. With these commands a base net that gains a load is always routed again in full.

What the base does keep is the guides that each net was routed in, with the layer changes of the global route stage's antenna repair. A base net that only gains loads gets its base guides back after the incremental global route, together with those new guides that lie between each new load and the nearest base guide. Where these would not join every pin by the detailed router's rules, the net keeps all of its guides. e02.1 stopped with DRT-0218 ("Guide is not connected to design") before that check followed the router's rules, and a failed route now retries with all guides.

Routed so, a long net can still break the antenna rule at the gates it ends on. The route stage repairs this with layer jumpers, but ``repair_antennas`` places jumpers only where no net is detail routed, which on a routed block is never, so e01 could only add diodes. ``lift_guides`` now moves each Metal2 or Metal3 guide of a rerouted net that runs at least five global route cells (36 um) to Metal4 or Metal5, and keeps the old level and the one between where it meets another guide or a pin.

.. list-table::
   :header-rows: 1

   * - run on r16
     - route of the changed nets
     - nets over the antenna rule after routing
     - diodes added
   * - e02.0 (e01's script)
     - new guides for all
     - 6
     - repair not finished
   * - e02.2
     - base guides for nets that only gain loads
     - 7
     - 17 in two passes
   * - e02.3
     - and long runs of the other nets two layers up
     - 4
     - 7 in two passes
   * - e02.5
     - as e02.3
     - 2
     - 9 in one pass

The two nets of e02.5 were the net of ``section_left[19]``, whose 1 mm branch to a scan input in ``u_intake`` was rebuilt in its base guides on Metal3 (8 diodes, as in e01), and ``net48097``, a base buffer's net that was routed again because a cell on it was resized. e02.7 and e02.8 lift the base guides of the nets that only gain loads too.

Wire of the 162 base nets that only gain loads, in e02.5::

  guides: wire of the nets that only gain loads 21984 um in the base, 35630 um now

Timing
------

e02.5 placed the flop of ``ev_marker_mismatch`` at the gate that drives it, so that the long net to the ring would carry the counter's loads. It joined a clock leaf 0.48 ns earlier than in e02.3 (2.28 against 2.76 ns of latency at slow), and the live check's path missed::

   0.51    3.53 ^ u_delineator/section[1]$_DFFE_PN1P_/Q (sg13g2_sdfrbpq_2)
   ...
   1.26    9.31 v u_delineator/eco_b_141/Y (sg13g2_nand4_1)
   ...
  10.71   data arrival time
  10.22   data required time
  -0.49   slack (VIOLATED)

The flop stays where the spreading of the new cells puts it from e02.8 on. e02.6 held every base cell out of setup repair, so that no base net would be routed again for a resized cell. The placement estimate then read -1.14 ns over 14 endpoints against -0.37 ns over 1, and the run was stopped.

The hand-mapped cells kept the dots and brackets of their module paths in their names up to e02.3, and STA found none of their nets in the extracted SPEF (STA-1648, STA-1650), so those nets were timed without wire. From e02.5 on, new cells and nets take plain names.

Results
-------

Figures from ``build/eco/b/reports`` (``eco_changes.txt``, ``eco_timing.txt``, ``eco_checks.txt``) and the logs. Timing is eco/timing.tcl on the revision's own extraction, functional mode.

.. list-table::
   :header-rows: 1

   * - measure
     - e01 (r15)
     - e02.5 (r16)
     - e02.8 (r16)
   * - cells added (limit 300)
     - 317
     - 300
     - 304
   * - logic, flops included
     - 293
     - 288
     - 288
   * - repair buffers
     - 10
     - 3
     - 4
   * - antenna diodes
     - 14
     - 9
     - 12
   * - cells removed, resized, moved
     - 0, 43, 0
     - 0, 36, 0
     - 0, 35, 0
   * - nets routed again
     - 569
     - 555
     - 550
   * - router violations, nets over the antenna rule at the end
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup WNS slow / fast (ns)
     - -0.859 / +3.415
     - -0.493 / +3.400
     - -0.077 / +3.400
   * - hold WNS slow / fast (ns)
     - +0.063 / +0.002
     - +0.113 / +0.015
     - +0.112 / +0.015
   * - pins over slew, capacitance or fanout
     - 7
     - 2
     - 2

e02.8 lifts the base guides of the nets that only gain loads too and leaves the mismatch flop where the spreading puts it. The flop's clock came back (2.77 ns of latency) and setup improved to -0.077 ns, but the route broke the antenna rule on five nets and took 12 diodes. The lift left ``section_left[19]``'s net over the rule at Metal3 as before (cumulative ratio 245.6 against 200), which we did not trace further, and four other nets broke it at Metal3 and Metal4, three of them base nets.

e02.5's report::

  ECO b: cells added 300 (limit 300): logic 288, repair buffers 3, antenna diodes 9
  ECO b: cells removed 0, resized 36, moved 0 of 88189 (0.000%, limit 1%)
  ECO b: nets routed again 555
  slow setup  WNS  -0.493 ns  TNS   -0.493 ns     1 endpoints
  slow hold   WNS   0.113 ns  TNS    0.000 ns     0 endpoints
  fast setup  WNS   3.400 ns  TNS    0.000 ns     0 endpoints
  fast hold   WNS   0.015 ns  TNS    0.000 ns     0 endpoints

Of e02.5's two pins over a limit, one is the base's own (``u_delineator/dl_data[80]`` Q, 0.30 pF, as in r16's sign-off). The other is the fanout of ``section_left[19]``'s flop, 14 with its 8 diodes, which OpenROAD counts as loads and sign-off does not. The 39 new flops joined two core chains::

  scan: 30 flops between u_delineator/pad_bytes\[1\]$_DFFE_PN0P_ and u_delineator/pick_left\[4\]$_SDFF_PP1_
  scan: 9 flops between u_delineator/g_history\[0\].conn\[4\]$_DFF_P_ and u_ring/command_data\[3\]$_DFF_P_

Open
----

- No run met both goals. e02.5 (bc86f17) adds 300 cells and misses setup by 0.493 ns. e02.8 (8b3c83f, the script at the head of the branch) misses setup by 0.077 ns and adds 304 cells. Both miss on ``ev_marker_mismatch`` alone, through the live check, whose last gate (``eco_b_141``, a nand4) drives 0.08 pF of wire to the event logic in 1.28 ns. The next step is e02.8 with the base guides of the nets that only gain loads kept as they are (e02.5's route, 2 antenna nets), and the live check's last gates placed beside the event.
- r19 was not run, since its build wrote no final database. The tap search, the fanout split and the guides are found by query, and eco/b.tcl takes its base from ``ECO_BASE`` only, but no second base has shown that.
- The antenna rule still takes diodes where a rerouted net's long run ends at a gate from a layer below the one that reaches its driver. A resized base cell reroutes its nets as well, and holding base cells out of setup repair cost 0.8 ns on the estimate (e02.6).
- The wire of the base nets that only gain loads grew by 60% (21,984 to 35,630 um in e02.5), since each new cell sits at the mean of the base pins that it reads and its branches run to the others.
- Each antenna pass costs a full detailed route, about 10 minutes, and a run takes about 70 minutes to its timing report.
- e02.5's ``eco/b.tcl`` was edited while it ran. The script stopped with a Tcl error after it had written its database and its change report, and the final stage, timing, GDS and views ran from that database.
- Not run: sign-off (equiv above all, which alone proves the taps), the bench on the revision's netlist, the scan shift simulation through the two chains that gained flops, and the clock-leaf slew check (scripts/eco_leaves.tcl) on the result.
