Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and later by a second reading of the plan against the requirements. Each finding below gives its failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs.

The first review did not reach resets of one domain in mid-traffic, the change between ``func`` and ``shift``, or the crossings between ``core_clk`` and ``ring_clk``. The testbench covers these (run ``+test=resets`` and ``+test=reset_sweep``), and the ``shift`` mode has its own constraints and sign-off timing.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two connections send 8 KB Data-Outs in 1448-byte segments A1, B1, A2. An AW sized from DataSegmentLength waits for A2, which is queued behind B1, and the buffer hangs.
     - serious
     - An AW covers only beats already written, and bursts end at each piece end and 4 KB line.
     - ``+test=interleave``
   * - R2
     - With 64-byte segments A1, B, A2 and A1 ending inside a basic header, A2's restore reads ``u_hdr`` before A1's save lands.
     - serious
     - Live registers, a history of leaving connections and a four-cycle spacing of connection changes give every restore the latest state.
     - ``+test=interleave``
   * - R3
     - Interleaved 64-byte pieces starting 12 bytes into a line need five beats for four input words, so input stalls one cycle in five once the buffer is full.
     - moderate
     - No fix. The alignment limit of a 128-bit port is stated in the specification and measured, and the miss of the one-word-per-cycle target is listed in signoff/pending.
     - ``+test=misaligned`` (figure ``misaligned_stall_cycles``, 5,688 in 10,406 words; doc/specification.rst gives the cause)
   * - R4
     - A word holding a header end, a header digest, four data bytes, a data digest and the next header's first byte has three CRC spans.
     - moderate
     - Three byte-masked partial trees in the digest compactor.
     - ``+test=short_pdus +end_burst``
   * - R5
     - Small Data-Outs took three header words and a status word on the queue for 3.25 input words.
     - serious
     - Queue words are packed per connection and the status rides on the word that closes a record.
     - ``+test=workload`` (``rx_stall_cycles`` 0)
   * - R6
     - Without the marker pointer reaching the delineator, ECO b cannot fit 300 cells.
     - serious
     - The base uses the pointer to resynchronize after a header digest error.
     - ``+test=checks`` (resynchronization, markers on and off)
   * - R7
     - Clock leaves full at the fanout limit leave no room for revision B's flops.
     - serious for revision B
     - Leaves driving the ECO target registers keep at most six sinks.
     - scripts/eco_leaves.tcl on the routed base (``make eco-leaves``): sinks per leaf, free area beside the targets, and leaf slew with two more sinks
   * - R8
     - ``u_ctx_stream`` turned R90 had its supply stripes parallel to the Metal5 straps.
     - moderate
     - Every SRAM stays in R0 or MX, ``u_ctx_stream`` back to back with ``u_hdr``.
     - floorplan check, sign-off grid and macros checks
   * - R9
     - The stream context had no room for the in-order check, so a gap passed unseen.
     - moderate
     - The expected sequence bits 21:0 share the stream context word.
     - ``+test=checks`` (sequence gaps)
   * - R10
     - The task-table macros reached x 1980.48 against a core edge at 1980.
     - serious
     - Both at x 1175.
     - floorplan check, sign-off macros check
   * - R11
     - A header digest could wait in the pack window with idle input after it.
     - moderate
     - The marker compactor never waits for a full word, and the pack windows send a partial word when no word of the same connection follows.
     - ``+test=workload`` (``placement_latency_cycles``)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A header's last byte ends a segment and its digest opens the connection's next segment. With the status required on the header's last word, the word cannot leave and another connection's 9,000 bytes fill the buffer behind it.
     - serious
     - The record stays open and the connection's next queue word closes it, with zero bytes if needed.
     - ``+test=interleave``
   * - B2
     - With A (64 bytes: header, digest, 12 data bytes), B (64 bytes), A continuing, A's cursor was restored before it had been computed.
     - serious
     - The placer keeps the cursor at its own cycle with its own history, and restores from ``u_hdr`` only what is older.
     - ``+test=interleave``
   * - B3
     - A core reset left old task entries valid, so a Data-Out with an old TTT could write into freed host memory.
     - serious
     - Initialization after every core reset clears all 512 valid bits and closes all 64 connections, with ``rx_ready``, ``ti_ready`` and ring access held off until it ends.
     - ``+test=resets``
   * - B4
     - A header digest error was found after the connection's context had been written back as normal.
     - serious
     - The connection state is the section field of ``u_ctx_pdu``, written once after the digest result, and the error also updates the live registers and the history.
     - ``+test=checks``
   * - B5
     - ECO b needs a next-PDU position and a held pointer for a marker inside the first bytes of a basic header, which the base does not keep.
     - moderate
     - Revision B compares no marker inside header segments, so no pointer is held, and the check runs in cycle 6 on registered values. Markers from the end of a header to the end of its PDU are compared.
     - run t02 (trial synthesis and cone timing), ``+test=reset_sweep +marker`` on revision B
   * - B6
     - With a marker interval of 260, a compactor that waits for full words delays the first payload beat to cycle 15.
     - moderate
     - The marker compactor passes all bytes every cycle, packing is done after digest removal, and a beat waits at most until its piece pauses.
     - ``+test=workload`` (``placement_latency_cycles``)

Changes to the plan from runs
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan's 2000 x 1333 um outline at 46% assumed 0.55 to 0.62 mm2 of cells. The measured placed area is 1.35 mm2, which would run at about 100%.
     - serious
     - The 3:2 outline is 2520 x 1680 um, fixed at RTL freeze from the measured area.
     - floorplan check (utilization), run r11
   * - P2
     - Each channel carries the pins of the two SRAM rows that face it, about 400 nets in the context and task channels and 500 in the rotation channel, and they leave only through the channel ends. At 100 and 140 um, global routing in run r12 sent channel nets round the stacks through the die margin (0.32 pF on a read-data net whose ends lie 700 um apart), and cells placed between the west stacks and the core edge hung on clock wires round the macros (331 ps of clock slew at the typical corner).
     - serious
     - The context and task channels are 160 um and the rotation channel 200 um, and no rows lie between the west stacks and the core edge.
     - run r15 against r13 (routed wire, clock slew, setup after extraction)
