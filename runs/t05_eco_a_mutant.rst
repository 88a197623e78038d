t05: a test for ECO a's surviving queue mutant
==============================================

Sign-off's mutant check on ECO a's lean sources (run t03) left one mutant of the new logic alive:

.. code-block:: text

   note: survivor 96 (control): ../ecoa3_build/eco/src_a/rtl/ddp_placer.sv:629: u_placer.push stuck at 1
         in 'push && !eq_kept[i]', in the logic of u_placer.eq_push_at

Cause
-----

Line 629 of the patched placer is the push position of the end update queue, ``eq_push_at[i] = push && !eq_kept[i] && ((i == 0) || eq_kept[i - 1])``. In the mutant's netlist the constant sits in the term of slot 4. We made the same change by hand in a copy of ``build/eco/src_a`` (``((i == 4) ? 1'b1 : push)``). Slot 4 then loads whenever exactly four entries stay after the pop, which is four entries and no pop, or five with the head leaving. A push in that state lands in slot 4 anyway, so the copy differs only in a cycle without a push. There slot 4 takes an entry that no Data-Out made, with the task of the live cursor, the connection of the word in cycle 9 and no read flag.

This breaks the specification's rule that a push takes the first entry free after the head has left, and with it the admission bound. The false entry reads its task at the head and can complete it in place of the real end, which the completion records do not show. The queue, though, never again holds fewer than five entries, because every pop from five leaves four and slot 4 fills again. Admission holds input while the third entry is valid, so the receive stream stops for good.

No bench run reached that state. In revision B a count only writes and leaves the queue two cycles after its write, and only the Data-Out that completes its task reads. We bound a counter of ``eq_valid`` into the placer of a Verilator build of the correct sources (not kept) and ran the twelve bench runs. The queue never held four entries, so the mutated term never saw its trigger:

.. list-table::
   :header-rows: 1

   * - bench run
     - most entries in use
   * - ``+test=checks +out_of_order``, ``+test=short_pdus +end_burst``
     - 3
   * - ``+test=interleave``, ``+test=misaligned``
     - 2
   * - the other eight
     - 1 or 0

The base's end burst reached four entries because every end read there. Revision B turns most of those ends into counts.

Test
----

``run_update_queue_depth`` follows the out-of-order cases in the run ``+test=checks +out_of_order`` (eco/a/03_tb.patch). It works from the specification's admission rule: input is held while the third entry is valid, the 11 words in flight hold at most six entries, and the queue has eight.

- Sustained run: 80 Data-Outs on four connections, each a whole task of 0 to 16 bytes, in segments of 64 to 96 bytes. Every entry is an end that reads, so ends arrive faster than the head drains them, and admission closes with ends still in flight. The queue reaches five entries.
- Admission's worst case: with the completion output held, the ends of connection 50 wait behind the first one that finds no room, and four 64-byte segments then bring ends in their words 3, 4, 7, 8, 11 and 12, the pattern from which the specification derives its six. The specification gives no depth for the completion queue, so 3 to 9 ends are sent in turn. With 5, 6 and 7 ends the queue reaches six, seven and eight entries, and no push meets a full queue, which the placer's assertion would report.
- At the end every queue record and completion is compared with the model, ``rx_ready`` must be high once everything has drained, and the count and valid bit of every fourth task are read through the memory window.

The test needs line 629 of the placer as eco/a/01_rtl.patch writes it, and the admission test on ``eq_valid[ENDQ_DEPTH - ENDS_IN_FLIGHT]``.

Results
-------

``signoff run signoff/lemongrass_ddp_eco_a.toml --only lock,design,bench,coverage,mutants`` after ``make eco-src``, on the correct sources:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  mutants      2 of 2 items passed, 567 s
   figures: bench_rx_stall_cycles=0 bench_rx_words=15408 bench_placement_latency_cycles=14 bench_short_pdu_stall_cycles=0 bench_misaligned_stall_cycles=5757 bench_misaligned_rx_words=10406

   96,control,caught,"test=checks,out_of_order","../ecoam_build/eco/src_a/rtl/ddp_placer.sv:629: u_placer.push stuck at 1 in 'push && !eq_kept[i]', in the logic of u_placer.eq_push_at"

The mutated copy, through a sign-off configuration that differs from ECO a's only in its design file, with ``--only design,bench``, first with t03's testbench and then with the new test:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 86 s

   FAIL  bench        15 of 16 items passed, 107 s
         fail run/test=checks,out_of_order: BENCH FAIL 5093592.4 ns: receive stream stopped

.. list-table::
   :header-rows: 1

   * - measure
     - testbench of t03
     - with the new test
   * - bench on the correct sources
     - 16 of 16
     - 16 of 16
   * - bench on the mutated copy
     - 16 of 16
     - 15 of 16 (``checks,out_of_order`` fails)
   * - most queue entries in use, ``+test=checks +out_of_order``
     - 3
     - 8
   * - mutants caught, all
     - 27 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 19 of 20
   * - coverage, lines and branches
     - 99.8% and 99.1%
     - 99.8% and 99.1%
   * - ``+test=workload``
     - 0 stall cycles, 14 cycles of latency
     - unchanged

Revision B's sources (ECO a with ECO b on top) pass with the new test too, with the same figures:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 134 s

Every other figure of the bench is unchanged. The run ``+test=checks +out_of_order`` took 6.1 s here against 2.5 s in t03, on a machine shared with routing runs, and all twelve runs took 24.6 s together.

Not checked
-----------

- The lock check had nothing to compare in this checkout and returned N/A.
- The copy fails at the bench's guard of 400,000 cycles on the receive stream, after about 9 s of simulation, and not at the first false entry.
- Slots 5 to 7 take pushes in the new test, but the same mutant in their terms was not simulated.
- ``tb/endq_monitor.sv`` binds to ``end_push_task``, which revision B removes, so ``scripts/endq_probe.sh`` does not build on revision B's sources. The queue figures above come from a bind written for this run.
- The remaining survivors (19, 20, 29 and 92) are in the digest compactor and its window, outside ECO a.
