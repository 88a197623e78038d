t01: trial synthesis and cone timing of ECO a
=============================================

ECO a places any in-bounds Buffer Offset and keeps a byte count in the task's expected-offset field. The end update of the base writes offset plus length when a placed Data-Out ends, but at that point only the cursor survives a segment boundary, and the cursor carries the end address, not the length or the start. So the count cannot be formed at the end without about 24 more bits of per-connection state, which the saved cursor in ``u_hdr`` has no room for. The patch therefore counts at the header:

- cycle 8 tests count plus DataSegmentLength against the desired length (code 7 where it passes it) and finds the Data-Out that reaches it exactly,
- a Data-Out that leaves the task short writes the new count through the end update queue, entered in cycle 9 from registers,
- the Data-Out that reaches the desired length carries one more cursor bit (``completes``, bit 49 of the saved cursor) and completes the task at its end with a good data digest, as the base did.

We synthesized the frozen RTL and the RTL with ``eco/a/01_rtl.patch`` (``scripts/eco_apply.sh``) in the same way, with the flow's synthesis of ``flow/config.mk`` (Yosys with read_slang, hierarchical, ABC's delay script at 8.51 ns, the slow Liberty), so that ``u_placer`` and ``u_delineator`` keep their own cell counts.

Cells
-----

.. list-table::
   :header-rows: 1

   * - measure
     - base
     - ECO a
   * - whole design, without buffers and ties
     - 53,049
     - 52,516 (-533)
   * - ``u_placer`` logic / flops / buffers
     - 11,681 / 4,672 / 2,393
     - 10,987 / 4,736 / 2,341
   * - ``u_delineator`` flops
     - 1,327
     - 1,329
   * - fan-in cone of the decision, count and end update registers in ``u_placer``
     - 2,561
     - 1,955
   * - new logic synthesized alone (count test, completion test, count adder, pending-count select)
     -
     - 502 (358 without the select)
   * - flops added
     -
     - 66

The flops are ``s8_length`` (24), ``s9_count`` (32), ``s9_completes``, ``s8_pick`` (2), the ``completes`` bit of the live cursor, its three history entries and the restored cursor (5), and the delineator's two cursor queue entries (2). ``ddp_ring`` and ``ddp_digest_compactor`` are the same RTL in both builds and moved by -80 and +233 cells, so module differences below about 1% are ABC's variation.

The ECO removes more than it adds. The base's offset compares, the two end-address subtractors of the end update queue and three carry-free sum compares go, and the changed cone shrinks by about 600 cells. Counted as added logic alone, though, the new function is about 500 cells and 66 flops, against the specification's 30 cells and the limit of 300 cells for both ECOs. The estimate of 30 assumed that the end update still had the placed byte count, which it does not. The ECO fits the limit only if the cells it frees are reused or the limit counts the net change.

Timing
------

Slow corner on r15's routed database (``8_final.odb`` with ``8_final_slow.spef``, propagated clocks, functional mode), worst path of each group through the cone today:

.. code-block:: text

   from                         to                       stages  slack (ns)
   entry_hi[63:32] (count)      ev_placed                  14     2.122
   entry_hi[31:0] (desired)     ev_placed                  17     1.255
   entry_lo (connection)        ev_placed                  13     0.625
   eq_valid and eq_task         ev_placed                  18     1.940
   eq_value                     accept_status[3]           16     2.326
   s8_offset, s8_end_offset     ev_placed                  17     1.446
   entry_lo                     eq_value[21]               15     1.757
   entry_lo                     s9_host_low[31]            15     2.029

The entry registers sit at the task macros and reach the checks over long wires (``entry_hi[43]`` drives 0.248 pF with 1.56 ns of slew), so the count path starts at 4.51 ns. Its 14 stages take 4.13 ns, about 0.30 ns a stage, which we use for the estimate below. The same paths were compared in the unplaced netlists of both builds:

.. list-table::
   :header-rows: 1

   * - path
     - stages base / ECO
     - estimate after the ECO (ns)
   * - count to decision
     - 13 / 20
     - 0.0 by stages, +0.6 by the unplaced delay (+0.85 ns scaled by the routed ratio of 1.77)
   * - desired length to decision
     - 16 / 19
     - +0.35 to +1.15
   * - count to ``s9_count`` (was ``eq_value``)
     - 19 / 20
     - about +1.7
   * - pending count select to decision
     - 18 / 17
     - at least +1.9, since the select is now a register
   * - connection compare to decision (unchanged)
     - 13 / 13
     - +0.6

The first form of the patch formed the sum and then compared it. Its count path was 40 stages (6.75 ns unplaced) and would have missed by about 1.4 ns. The carry-save form in the patch gives the compare one carry chain. A second form entered the new count in cycle 8, which hung the queue flags on the decision (28 stages unplaced, about -1.3 ns routed), so the count now enters in cycle 9 from ``s9_count``. Selecting the pending count in cycle 8 put a task-index compare ahead of the arithmetic, so ``s8_pick`` now holds the select from cycle 7.

Not checked
-----------

- The ECO was not placed or routed, and hold was not estimated. The estimates above rest on stage counts and on unplaced delays, not on a timed ECO netlist.
- Which base cells a netlist ECO can reuse was not studied, so the added-cell figure is a bound from the new logic alone.
- The bench runs on these sources pass (12 of 12, with ``+out_of_order`` in the checks run), the workload with 0 stall cycles and 14 cycles of placement latency, and coverage passes. Mutants were not run.
- No run reaches an end update queue that is full when an entry arrives. The queue keeps two entries, and a count and an end can now arrive in one cycle (``+out_of_order`` makes this happen eight times), so the room rests on the queue draining between pushes, as it did in the base.
