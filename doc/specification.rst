Specification of lemongrass-ddp
===============================

lemongrass-ddp is the iSCSI receive data placement engine of a single-port 10GbE storage target NIC. It takes in-order TCP payload of up to 64 offloaded connections, interleaved by segment, at one 128-bit word per cycle of ``core_clk`` (117.5 MHz). It strips the fixed-interval markers, delineates the iSCSI PDUs, checks the CRC32C header and data digests, strips padding and digests, and writes the data of each accepted Data-Out into the task's host buffer over an AXI4 write master. Every PDU header and every PDU that is not placed goes to the firmware queue. The block is one flat level in IHP SG13G2, with nine SRAM macros and about 30,000 standard cells.

Ports, records, registers and reset behaviour are in :doc:`interface`. This note gives the design: the pipeline, the per-connection state and its bypasses, the memories and their port schedule, the rules that decide where each byte goes, and the derived sizes and margins. :doc:`integration` covers the outline, pins, clocks and power for the chip, and :doc:`design_review` the review findings.

Data flow
---------

A word passes seven units in a fixed pipeline with no internal backpressure. Input is admitted only when every buffer behind the pipeline has room for every word that can be in flight, so a word never waits once it has left the port. An accepted word waits in one of two port slots while admission holds input.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - cycles
     - memories
   * - segment intake and marker locator
     - ``ddp_intake``
     - 1 to 3
     - ``u_ctx_stream``
   * - marker compactor
     - ``ddp_marker_compactor``
     - 4
     -
   * - PDU delineator
     - ``ddp_delineator``
     - 5
     - ``u_ctx_pdu``, ``u_hdr``
   * - pad and digest compactor
     - ``ddp_digest_compactor``
     - 6 to 9
     -
   * - rotation buffer
     - ``ddp_rotation_buffer``
     - 10 on
     - ``u_rot0`` to ``u_rot3``
   * - task lookup and placement writer
     - ``ddp_placer``
     - 6 to 11, and the output side
     - ``u_task_lo``, ``u_task_hi``
   * - register ring
     - ``ddp_ring``
     - on ``ring_clk``
     -

Cycle numbering: cycle 1 is the cycle in which a word leaves its port slot (the port register), and cycle 0 is the cycle before. Where admission holds no input, the word is accepted on ``rx_`` at the end of cycle 0. The logic of cycle ``k`` reads the register loaded at the end of cycle ``k-1`` and loads the next one.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - word accepted, where admission holds no input
   * - 1
     - word leaves the port register, ``u_ctx_stream`` read issued, connection compare
   * - 2
     - SRAM access, read data registered at the macro
   * - 3
     - context select (live, history or SRAM), marker locate, stream position update
   * - 4
     - marker byte removal and pointer extraction
   * - 5
     - section tags per lane, PDU position update, header field capture
   * - 6
     - task lookup read issued, CRC32C partial trees
   * - 7
     - running CRC and digest compare, task entry registered
   * - 8
     - task checks and accept decision, removal of pad and digest lanes
   * - 9
     - split into queue and placed bytes, pack windows, host address
   * - 10
     - write aligner and beat assembly, queue FIFO write, burst sizing from the written beats
   * - 11
     - rotation buffer write, AW output register loaded
   * - 12
     - ``axi_awvalid`` high with the address of the first payload byte

The bound of 14 cycles runs from the acceptance of the word that holds a Data-Out's header digest (or its last header byte with header digests off) to the cycle in which ``axi_awvalid`` shows the address of its first payload byte. A burst covers whole 16-byte beats, so the first AW waits until the first beat is complete, its run pauses or ends, or the next word of its run arrives. After a stripped marker the first beat can complete up to two words after the digest, which gives 14 cycles, so the bound holds with no margin in that case and with two cycles otherwise. Where the header digest ends a segment, no payload has arrived and a write cannot be requested without risking deadlock. The bound then counts from the word that brings the first payload byte. It holds without backpressure. Where admission holds the header word, or the words after it, at the port, that wait adds to the count.

Period budget
~~~~~~~~~~~~~

The period is 8.51 ns. At the slow corner (1.08 V, 125 C) the constraints subtract 0.26 ns of setup uncertainty and 5% of late derate on the data path, which leaves about 7.8 ns of logic and wire per cycle. The SRAM read paths are the tightest: the macros give data 5.2 ns (64x64), 6.4 ns (512x64) and 6.6 ns (two-port 512x32) after the clock, so the read data is registered right at the macro with 1.2 to 2.4 ns for the wire and setup. No logic sits between a macro output and its register. Macro addresses and write data come from registers, and the macros' address setup is below 0.1 ns at the slow corner.

Port budgets count from the mean clock arrival at the registers. An input delay of 3.8 ns leaves 4.7 ns to the port register less uncertainty and derate, so every input goes straight to a register. An output delay of 4.25 ns (AXI) or 3.4 ns (queue, completions) leaves 4.2 to 5.1 ns from the output register. Every ``ready`` output is a register, and no input reaches an output in the same cycle.

Per-connection state
--------------------

Each unit keeps the state of the connection it is working on in live registers, and a short history of the final state of the connections that left it most recently. When a segment of another connection reaches the unit's consuming cycle, its state comes from:

1. the live registers, where the previous segment at this cycle was of the same connection,
2. else the newest history entry of that connection,
3. else the SRAM word read for this segment.

The SRAM read is issued two cycles ahead of the consuming cycle, or earlier where the word is carried down the pipeline. A history entry is kept until every read issued before its write to the SRAM has been consumed. A history entry that is not yet written is never dropped. Writes wait in the history for a cycle in which the port is free, because reads have fixed slots.

Input stalls for one rule that bounds this: a word of another connection than the word before it leaves the port at least four cycles after the previous change of connection, and waits in its port slot until then. ``rx_ready`` is registered, so the port can still take one word after the held one. Segments of 64 bytes or more (four words) therefore never stall on it, and one-word segments of one connection follow back to back because they never change connection.

.. list-table::
   :header-rows: 1

   * - state
     - memory
     - owner
     - final at cycle
     - consumed at cycle
     - read issued at cycle
     - history
   * - stream context
     - ``u_ctx_stream``
     - intake
     - 3
     - 3
     - 1
     - none
   * - section, bytes left, padding
     - ``u_ctx_pdu`` 63:32
     - delineator
     - 5
     - 5
     - 3
     - 2
   * - running CRC
     - ``u_ctx_pdu`` 31:0
     - digest compactor (written through the delineator)
     - 7
     - 7
     - 3 (carried)
     - 2
   * - accepted Data-Out, record open, rejected Data-Out
     - ``u_ctx_pdu`` 63:61
     - digest compactor, from the placer's decision (written through the delineator)
     - 8
     - 8
     - 3 (carried)
     - 2
   * - header fields
     - ``u_hdr`` entries 0 and 1
     - delineator
     - 5
     - 5
     - 1 and 2
     - 2
   * - placement cursor
     - ``u_hdr`` entry 2
     - placer (written through the delineator)
     - 9
     - 9
     - 5, only where the restored section is the data, padding or data digest of an accepted Data-Out
     - 3

The intake needs no history: it writes the leaving connection back in cycle 3 of the change word, a slot that the four-cycle rule keeps free of reads, and any later read of that connection comes after the write. The ``u_ctx_pdu`` word of a leaving connection is written once, in cycle 10 of the next change word or the first free cycle after it, from the fields of the three owners, so the header digest result and the accept flag are in the same write as the section (see the review table, case B4). A consumer at cycle ``c`` of a segment that starts at word ``s`` sees a state that became final at cycle ``f`` of the last word ``p`` of the same connection's previous segment when ``s + c >= p + f + 1``. With the four-cycle rule ``s >= p + 5``, so every row above with ``f <= c + 4`` is covered by the history alone.

A header digest error is known at the end of cycle 7. The digest compactor then sends the connection to the delineator, which sets its section to resynchronizing (markers on) or closed (markers off) in the live registers and in the history. Words of that connection that were tagged in the two cycles before are marked undelineated by the digest compactor. A marker pointer in those two words is not used, and the connection waits for the next marker.

Header save and restore
~~~~~~~~~~~~~~~~~~~~~~~

Raw header bytes are never saved. They reach the firmware queue as they arrive. Where a segment ends inside a header, the delineator saves the fields captured so far (``u_hdr`` entries ``8*c`` and ``8*c+1``). Where it ends inside the data of an accepted Data-Out, the placer saves its cursor (entry ``8*c+2``). Each segment start reads entries 0 and 1 of the new connection in cycles 1 and 2, and entry 2 in cycle 5 only where the restored section is the data, padding or data digest of an accepted Data-Out. A boundary therefore needs at most four ``u_hdr`` accesses: two reads and two writes (inside a header) or three reads and one write (inside data).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - accesses per segment boundary
     - other users
   * - ``u_ctx_stream``
     - 1P 64x64
     - one read, one write
     - initialization, ring
   * - ``u_ctx_pdu``
     - 1P 64x64
     - one read, one write
     - initialization, ring
   * - ``u_hdr``
     - 1P 512x64
     - at most four
     - ring
   * - ``u_task_lo``, ``u_task_hi``
     - 1P 512x64 each
     - one lookup read per Data-Out header, one read and one write per placed Data-Out end
     - installs, initialization, ring
   * - ``u_rot0`` to ``u_rot3``
     - 2P 512x32 each
     - port A writes beats, port B reads them and writes a partial beat flushed by a pause
     -

With a change of connection at most every four cycles, each single-port memory has at least four slots per boundary and needs at most four. The task table is the exception, since its accesses follow Data-Outs rather than boundaries, and its end updates wait in a queue (see "End update queue"). Ring accesses take free slots only and never stall traffic. Installs take the task table's free slots, and ``ti_ready`` falls while an install waits, and for one cycle after every cycle in which it was high, because ``ti_valid`` is registered before it is used. The four two-port macros form one 128-bit FIFO of 512 words (8 KB). The SRAM wrappers tie the BIST pins off and ``A_DLY``/``B_DLY`` to 1.

Task table
~~~~~~~~~~

The task index is TTT bits 8:0 and the tag is TTT bits 24:9. A TTT with any of bits 31:25 set (0xFFFFFFFF among them) never matches. The lookup read is issued in cycle 6 of the word that completes the header (the digest word, or the last header byte with header digests off), from the captured TTT. The entry is registered in cycle 7 and checked in cycle 8 against the TTT, the connection, the Buffer Offset and the bounds, with the header digest result. Expected-offset updates wait in the end update queue until the port is free, and a lookup of the same index takes the pending value. Of an install and a lookup in one cycle, the install is applied first.

The port serves one access a cycle, in this order of priority:

.. list-table::
   :header-rows: 1

   * - access
     - when
     - per placed Data-Out
   * - initialization write
     - the 512 cycles after reset
     -
   * - lookup read
     - cycle 6 of the word that completes a Data-Out header, a fixed slot
     - one
   * - end update read
     - the queue's head has not read its entry yet, and no lookup read of its task has served it
     - one at most
   * - end update write
     - the queue's head has its entry
     - one
   * - install
     - free slot
     -
   * - ring access
     - free slot
     -

End update queue
~~~~~~~~~~~~~~~~

A placed Data-Out that ends with a good data digest, or with data digests off, pushes its task index and end address into the end update queue in cycle 10, because only the cursor has crossed the segment boundaries. The queue is a shift register of ``ENDQ_DEPTH`` = 8 entries, and a push takes the first entry free after the head has left. The head reads its task entry, subtracts the buffer address from the end address to get the new expected offset, and compares the end address with the buffer address plus the desired length to find whether the task completes. It then writes the expected offset, clears the valid bit where the task completes, and leaves one cycle after the write. A completing head also waits for room in the completion queue and for the task's beats to leave the aligner. A lookup read of the head's task serves the head as its own read would. A ring read does not, because it enables one half of the entry only and the other half shows stale data.

Only the head has the subtractor and the completion compare. The entries behind it keep their end address until they reach the head and read. A lookup therefore needs no value from them, only their end address: in cycle 8 it picks the newest entry of its task whose write an install has not cancelled and compares that entry alone. For a head that has read, the Buffer Offset must equal the expected offset, and the completion bit is the one the head found. For any other entry, the lookup's own buffer address plus the Buffer Offset must equal the end address, and the task completes where the buffer address plus the desired length equals it. An entry behind the head counts only where the lookup's read shows the task valid on the entry's connection. Both compares stand for the entry's own read, because the buffer address and the desired length change only by an install, which also cancels the entry's write.

An entry that a lookup read passed while it waited behind the head still reads once it is the head. In the bench run ``+test=short_pdus +end_burst`` this adds 10 stall cycles to a queue that took its value from such a read (231 against 221), and every other bench run prints the same figures as before.

The head thus takes at least five cycles: the read, two cycles to the entry registers, the write and the cycle after it. Lookups go first, so the queue drains one end every five cycles at best.

Admission holds input while the third entry of the queue is valid. The test is registered, so it governs the word that leaves the port register one cycle later, whose end is pushed nine cycles after that. The queue that the test reads therefore lacks the ends of 11 words: the word it admits and the ten that left before it. The ends of one connection lie at least 48 bytes, and so three words, apart, and a connection keeps the port for at least four cycles. Four consecutive words therefore hold at most two ends, and 11 words hold at most ``ENDS_IN_FLIGHT`` = 6 (for example words 3, 4, 7, 8, 11 and 12 of runs of four words). Input is admitted with at most two entries waiting, so the six fit in the eight entries and a push never meets a full queue. The two entries beyond the six keep the bench run ``+test=workload`` free of stalls. The completion queue needs no place in the test, because a completing head waits for it.

Routing decisions
-----------------

- Every PDU header goes to the firmware queue. A Data-Out's header segments always form a record of their own, closed with its check status. A Data-Out that passes has status ``placed`` there, and its data is placed. A Data-Out that fails goes whole: its data follows as a second record with status ``rejected_data``. The decision is thus needed only at the header, and a connection keeps one bit of it (``u_ctx_pdu`` bit 63) until its data ends.
- The queue words are packed per connection within a segment, so one word can hold the end of one record, a whole short record and the start of the next. The short record is the data of a rejected Data-Out, an undelineated run or the zero-byte ``placed_data_digest`` record, which the word carries as its inner record. A partial queue word is sent when its segment ends. The queue never gets more words than came in for that segment, except for a zero-byte word that closes a record whose header digest arrived in a later segment.
- The accept decision is made in cycle 8, before the first payload byte reaches the pack windows in cycle 9, so data never waits for its decision.
- A placed piece is the run of one Data-Out's data bytes within one segment. The placer's write aligner rotates each piece to its host address as it is written, so the rotation buffer holds host-aligned 16-byte beats. Where the connection's next segment follows in the next cycle and starts with the rest of the same data, the two pieces form one run and share a beat. Runs never share a beat.
- A beat is written when it is complete, and in the word where its run ends or pauses (no byte of the run in the next word of the pipeline, which the digest compactor sees one cycle ahead as ``pl_run_end``). Where that word also completes a beat, the bytes above it follow one cycle later through the flush register. The first beat of a new cursor is also written in the cursor's second word, complete or not, so that tiny back-to-back segments cannot hold it. A beat flushed by a pause, or a first beat written before it is complete, is continued by a new beat on the same 16-byte line, with the other strobes.
- An AW request covers only beats already written, ends at the end of a run, at a flushed partial beat, at 16 beats and at a 4 KB line, and the placement cursor carries the next address. The first beat of a new cursor, loaded by a header or by a change of connection, closes its burst at once, so that its AW leaves early. The burst list holds 32 bursts, each with its lanes, length, task and connection, from the builder until its B response, with one pointer each for AW, W and B. A burst's line waits for AW in a queue of 16 lines indexed by the same pointer. Admission holds input while more than 20 bursts are in the list or more than four wait for AW, which leaves room for the 12 bursts that words past admission can still close. The W side reads the beats in order and takes each beat's strobes and ``axi_wlast`` from the list.
- A piece that starts and ends off a 16-byte line costs one beat more than its words. Sustained interleaved 64-byte misaligned pieces need five beats for four input words, which a 128-bit port at the input clock cannot carry. Each such piece also flushes its last partial beat through the rotation buffer's read port, so it takes six read-port cycles for four input words. The burst list admits 20 bursts in flight, and a 64-byte piece makes two bursts, so the backlog stays bounded by the list and the rotation buffer never absorbs more. The bench run ``+test=misaligned`` measures 5,688 stall cycles in 10,406 input words (0.55 per word, input at 65% of the clock, 9.7 Gb/s against the 10 Gb/s line), which misses the one-word-per-cycle target. Moving the flush write off the read port would bring this to about 0.32 per word. Interleaved 64-byte pieces on a 16-byte line need four beats for four words and two bursts per piece, and 20 bursts in flight cover them (``+test=aligned_interleave``, no stall).
- After a header digest error the PDU's length cannot be trusted. Its record closes with status ``header_digest`` right after the digest. With markers on, the connection's bytes then go to the queue as ``undelineated`` records until the byte that a later marker's pointer names, where delineation restarts with a basic header (see "Per-connection state" for the markers that are skipped). With markers off the connection is closed, and firmware must reopen it.
- A segment whose sequence number is not the expected one is forwarded as a ``sequence_gap`` record and the connection resynchronizes or closes as after a header digest error. Its marker bytes are stripped like any other, since markers stand at their sequence positions, but their pointers are not used, so resynchronization starts at the first marker after the segment. A gap that jumps past a marker position leaves the stored marker position behind, and markers are found again only when the 19-bit distance wraps, so firmware must rewrite the stream context after such a gap. Only the stored low 22 bits are compared, so a gap of a multiple of 4 MB passes.
- A task's expected offset is written back when a placed Data-Out ends with a good data digest. A data digest failure on placed data cannot be recalled, so the offset is not advanced and the queue gets a ``placed_data_digest`` record of zero bytes.
- A task completes when its expected offset reaches the desired length. The completion record leaves after the B responses of all the task's bursts, which the AW tracker knows because B returns in AW order with one ID.

Markers
~~~~~~~

A marker is 8 bytes, the 32-bit next-PDU pointer sent twice. Markers start at every sequence number ``M + k * interval``, where ``M`` is the stored next-marker position and the interval is 256 bytes or more, counted in sequence space with the marker bytes included. A marker can straddle words and segments. Where a segment holds at least four of its bytes, one of its two copies lies whole in one word, from which it is taken. A marker split by segments of three bytes or fewer gives no pointer, and a resynchronizing connection then waits for the next marker. The pointer counts the stream bytes, markers excluded, from the byte after the marker to the first byte of the next PDU, so 0 means that a PDU starts right after it. The base revision uses the pointer only to restart delineation while resynchronizing.

CRC32C
~~~~~~

Digests are CRC32C (polynomial 0x1EDC6F41, reflected, initial value 0xFFFFFFFF, final inversion), sent least significant byte first, as iSCSI uses them. The header digest covers the basic and additional header segments, and the data digest covers data and padding. A data digest is present only where the data segment length is not 0. The delineator marks the last byte of each PDU (``dl_end``, ``dl_end_lane``), so the digest compactor closes records without counting bytes of its own. One running CRC per connection suffices because a connection is never in its header and its data at once. A word can hold the end of one digest span, a whole short data span and the start of the next header, so the digest compactor has three byte-masked partial trees.

Throughput and stalls
---------------------

The engine takes one word per cycle for any mix of markers, padding and digests in segments of 64 bytes or more, and for one-word segments of one connection back to back, with two exceptions that miss that target. Interleaved pieces off a 16-byte line stall 0.55 cycles per word (``+test=misaligned``, input at 9.7 Gb/s against the 10 Gb/s line, see "Routing decisions"). Placed Data-Outs of under about five words that follow each other stall at the end update queue (last reason below), 0.24 cycles per word for 4 to 16 data bytes each in segments of 64 to 400 bytes on four connections (``+test=short_dataouts``, input at 12.1 Gb/s). Both stand as open items in signoff/pending. A 9,000-byte segment enters in 563 cycles. ``rx_ready`` falls only for these reasons:

- reset, and the 512 cycles of initialization after it,
- a change of connection less than four cycles after the previous one (segments under 64 bytes of changing connections),
- fewer free words in the rotation buffer or the queue FIFO, or fewer free burst-list entries, than words that can be in flight, because AXI or the firmware queue holds back, or because of the alignment limit above, which fills the burst list,
- three or more waiting end updates (see "End update queue"). The queue drains one end every five cycles at best, so only placed Data-Outs of fewer than about five words each in a sustained run fill it. The bench run ``+test=short_pdus +end_burst`` sends 191 Data-Outs of 4 to 16 data bytes back to back on four connections and stalls 231 cycles in 846 words there. In the same run, ``tb/endq_monitor.sv`` (``scripts/endq_probe.sh``) saw at most four entries in use and at most five ends pushed within 11 cycles.

The queue FIFO holds 12 words in flops, its head being the output register. Admission counts the words that left the port register in the last ten cycles and reserves one zero-byte closing word, so a word in flight always finds room.

Clocks, resets and test
-----------------------

``core_clk`` runs the whole pipeline. ``ring_clk`` runs only the ring's serial side. A ring access crosses into ``core_clk`` by a four-phase request and acknowledge, with each level through a two-stage ``ddp_sync``, and the frame fields held stable while the request is high. The four-phase handshake survives a reset of either side alone, which a toggle handshake would not.

Each reset has a ``ddp_reset_sync`` in its own domain. The core logic is reset by the synchronized ``core_rst_n``, the ring node by the synchronized ``ring_rst_n``, and the two handshake halves by their own domain's reset. The minimum assertion of 160 ns is four ``ring_clk`` periods, which lets the slower synchronizer see the reset with both clocks running. Initialization after ``core_rst_n`` writes all 512 task entries invalid and all 64 connections closed, and ends when the last write is done.

Registers are clocked through ``ddp_clock_gate`` (``sg13g2_slgcp_1``) where a group of 32 bits or more loads under one enable: the header fields, the pack windows, the write aligner, the queue FIFO entries, the end update queue's entries and the counters. The clock gates of the AXI, queue and completion output registers open while their input ready is high or while the register is empty. ``test_mode`` forces every gate open and every reset synchronizer to follow its pin. Scan replaces every flip-flop, with 16 chains on ``core_clk`` and one on ``ring_clk``.

Size and floorplan
------------------

The size follows the pack windows, which hold ``WINDOW_BYTES`` each: the queue window of the digest compactor and the beat assembler of the write aligner. Both need 31 bytes to pack without gaps. Below 32 they send partial words early, which costs throughput and never correctness. The first synthesis sets ``WINDOW_BYTES`` within 24 to 48 to come nearest 30,000 cells.

The macros cover 1.154 mm2 (2 x 0.0505 + 3 x 0.1501 + 4 x 0.1507). Utilization is standard-cell area over the core less the macros and the keep-out.

The first synthesis, with ``WINDOW_BYTES`` at 32, gave 72,540 cells and 1.165 mm2 without ABC's buffers and tie cells, with 12,373 flip-flops against the 3,700 of the estimate. A pipeline of twelve 128-bit stages needs about 1,500 data flip-flops by itself, and the placer held queues in flops that it did not need. ``WINDOW_BYTES`` was then set to 24, the end of the range nearest 30,000 cells, and the placer was reduced to about 4,500 flip-flops. Hierarchical synthesis with ABC's delay script now gives 57,361 cells, 1.013 mm2 and 9,735 flip-flops. Scan flip-flops and the buffers of electrical repair bring the placed area to 1.31 mm2.

At 46% that area needs 2.85 mm2 of free core, so the core is 2.85 + 1.154 + 0.053 = 4.06 mm2, and the 3:2 die with a 20 um margin is 2520 x 1680 um (core 2480 x 1640 um). The plan's 2000 x 1333 um outline would have run at about 100%. The SRAM topology is kept: the context and header stack at x 120 from the south edge, the task table 20.5 um inside the east core edge, and the rotation buffer pair of rows against the north core edge. The channels are wider than the plan's, 160 um between the context and header macros and between the task macros and 200 um in the rotation buffer, because each carries about 400 to 500 SRAM nets out through its ends (review table, case P2). No rows lie between the west stacks and the core edge. The datapath band between them grows with the die. The outline is fixed at RTL freeze.

Revision B
----------

Both ECOs must fit 300 added cells and 1% of moved instances on the routed base.

- ECO a places any in-bounds offset. It turns the placer's offset compare (``offset_ok`` into the accept decision) into a count test and the end update queue's entries into counts written at the header, with one end entry for the Data-Out that completes its task. The first estimate was 30 cells, on the assumption that the end update still knows the placed byte count. It does not, and the design below counts at the header, with the figures of run t04.
- ECO b compares each stripped marker's pointer with the delineator's next-PDU position. The marker compactor already delivers ``mc_ptr_valid``, ``mc_ptr`` and ``mc_ptr_pos`` to the delineator. The ECO adds the distance to the next PDU at the marker's position (from the live section, bytes left and captured lengths), a 32-bit compare, an 8-bit saturating counter, a sticky flag and their read-back at ring addresses 0x0020 and 0x0021, which the base reserves. The first estimate was 120 cells where the marker falls after DataSegmentLength is known, and a further 40 flops to hold the pointer of a marker inside the first eight bytes of a basic header (see the review table, case B5). The design below settles B5 and replaces both figures with those of the trial synthesis.
- The base layout must leave room for both. The placement stage pads the registers that the ECOs change (the placer's ``s8_offset``, ``s8_end_offset`` and ``end_write_expected``, the delineator's ``section_left`` and ``dl_section``, and the ring's ``result``) by 12 sites on each side. Within one 20 um bin of those registers the free area must hold twice the ECO's estimated cells at the design's mean cell area (30 cells at the placer, 160 at the delineator with the held pointer, 20 at the ring). An earlier form of this rule asked for 40% local density, which the padding did not reach (about 70% in the densest window of r09) and which the ECOs do not need. The clock leaves that drive those registers have at most six sinks. The ring reserves addresses 0x0020 and 0x0021, and the ECOs need no spare cells at these estimates.

ECO a: out-of-order Data-Outs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision B a Data-Out no longer has to carry the task's next expected offset. The expected-offset field of the task entry (``u_task_hi`` bits 63:32) holds a count instead: the bytes of the Data-Outs accepted for the task, which an install sets to 0. A Data-Out that passes every check is placed at its Buffer Offset, in any order and with any gap to the Data-Out before it. The checks of cycle 8 keep their order, and the offset check becomes a count check:

- code 7 (``offset``, read as "count" in revision B) where the count plus DataSegmentLength would pass the desired length,
- code 8 (``bounds``) where the Buffer Offset plus DataSegmentLength passes the desired length, as before.

The count has to advance at the header. When a placed Data-Out ends, only its cursor has crossed the segment boundaries, and the cursor holds the end address, so neither the length nor the start is known there. The saved cursor in ``u_hdr`` has 15 free bits, and a length needs 24.

One entry per Data-Out
^^^^^^^^^^^^^^^^^^^^^^

Every placed Data-Out enters the end update queue once, in cycle 9 of the word that causes the entry:

- A Data-Out whose count plus length stays below the desired length enters with its new count (``s9_count``) in cycle 9 of its header word. The count needs no read, so the entry enters with its read flag (``eq_have``) set, and the head writes it in the next free slot of the port and leaves one cycle later.
- The Data-Out whose count plus length equals the desired length adds nothing at its header. Its cursor carries a ``completes`` bit (bit 49 of the saved cursor), and it enters in cycle 9 of its last word where the data digest is good or data digests are off. Its head reads the task entry as in the base, puts the desired length into the count and the completion record, clears the valid bit and queues the record behind the task's B responses. It does so only where the read shows the task valid on the entry's connection and no install has cancelled the entry.

The two kinds never enter in one cycle. One word belongs to one connection, and a connection's header word lies at least three words after the end of its previous Data-Out, so a word causes one entry at most. Both kinds therefore use the base's push as it is: one push signal, the first free slot after the pop, and the slot fields loaded from ``s9_count``, from the task of the cursor that the word finds in cycle 10, and from ``s9_conn``. The slots' own logic does not change. Only the read flag, which the base kept at the head alone, now lives in every slot.

The entries of one connection lie at least three words apart, as the base's ends did, so admission's bound of six entries in flight holds unchanged. An end now enters one cycle earlier than in the base (cycle 9 against 10). The earliest completing head decides in cycle 12 of the last word, on the drain test of cycle 11, when the word's beats already stand in the aligner registers that the test watches, so the completion still waits for every burst of the task. A Data-Out whose task an install took over still enters, marked as not to write, which keeps the install compare off the slot clock gates. The push also hangs on the cursor that a change word restores from the placer's history, so the history entry of the word's connection is now found in cycle 8 (``s9_hist_pick``). A change word's history stands unchanged from cycle 8, because two changes lie at least four cycles apart.

A count only writes, so the queue takes one count every two cycles and reads only for completing Data-Outs. The bench run ``+test=short_pdus +end_burst`` on revision B sources stalls 18 cycles in 846 words (231 in the base), and ``+test=workload`` keeps 0 stall cycles and 14 cycles of latency (runs t03 and t04).

Waiting counts
^^^^^^^^^^^^^^

A lookup has to see every count of its task that still waits for the port. The newest waiting entry of the task decides, because a count includes every count before it and an end that completes the task is the task's last entry. The count path has a register stage of its own for this. The entry is picked in cycle 7 against the lookup's TTT, and three registers take the outcome: the entry's count where it is a count (``s8_pending_count``, 0 otherwise), whether the count comes from the task entry instead (``s8_entry_count``, clear also for the install bypass), and whether an end waits (``s8_end_waiting``). The count of cycle 8 is then one AND-OR of registers, the entry's count field under ``s8_entry_count`` or'ed with ``s8_pending_count``, and the count test starts from it.

The queue that cycle 7 sees is the one that the check needs:

- Every entry of the task is in the queue by cycle 7. A count enters in cycle 9 of its header word and an end in cycle 9 of its last word, and a connection's next header word lies at least three words after either.
- A count that the port wrote before the lookup read of cycle 6 has left by cycle 7, because a count leaves one cycle after its write and the read took the port in cycle 6. An end that wrote before the read may still wait for room for its completion record. It makes the task a miss, which the read, showing the task removed, gives too.
- An entry that the port writes in cycle 7 or later has not been seen by that read, and its registered value stands in for it.
- An install accepted in cycle 7 cancels the task's entries only after the pick. The Data-Out is then checked against the entry and the counts as they stood before that install, and its own count is not written, as for any install that comes after its header.

In cycle 8:

- a count stands in for the count that the read shows,
- an end, whether or not it has read, makes the task a miss (code 4),
- an entry that an install cancelled was passed over in cycle 7,
- the install bypass gives a count of 0 and the install's desired length.

An end that no install has cancelled completes its task, because only an install changes the task's valid bit and connection before that end writes. The miss therefore needs no compare of the end's connection with this lookup's read. A ring write to the task table while an end waits may give either outcome, as for any ring write to an entry in use.

Tests
^^^^^

The count test forms no sum. Count plus length plus the inverted desired length goes through one carry-save level and a carry tree, and the count fits where the total stays below 2^33. The total is exactly 2^33 - 1 where the sum equals the desired length, which the carry-save bits show without a carry chain, so the same level finds the completing Data-Out. The count test takes the length from ``s8_length``, a copy of ``s7_dsl``. The bounds test is the base's own: the cycle 7 adder forms offset plus length into ``s8_end_offset``, and the comparators of cycle 8 check it against the desired length of the entry or of the install. The new count is added into ``s9_count`` beside the decision, off its path.

The ECO frees the base's offset compares, its cycle 8 pick of waiting end addresses and their compares, and the head's end-address subtractor and completion compare.

Special cases
^^^^^^^^^^^^^

The hardware cannot track holes. The count is a byte count, and a completion says that the count has reached the desired length, not that every byte of the buffer was written.

.. list-table::
   :header-rows: 1

   * - case
     - result
     - firmware queue
   * - offsets out of order, each byte once
     - placed, completes with the Data-Out that reaches the desired length
     - header records (``placed``)
   * - a hole that never arrives
     - placed, the count stays short and the task stays installed
     - header records
   * - a repeated Data-Out, or one that overlaps an earlier one
     - placed and counted again, so the task completes early. The task's later Data-Outs then miss (code 4).
     - header records, then the missed Data-Outs whole
   * - a Data-Out whose count would pass the desired length
     - rejected with code 7, count unchanged
     - the Data-Out whole (header record, then ``rejected_data``)
   * - offset plus length past the desired length (out of bounds)
     - rejected with code 8, count unchanged, unless code 7 applies first
     - the Data-Out whole
   * - zero-length Data-Out
     - accepted where its offset is within the desired length, places nothing and leaves the count. It completes a task of desired length 0.
     - its header record
   * - data digest error, Data-Out short of the desired length
     - its length stays counted and its bytes are written
     - header record, then ``placed_data_digest``
   * - data digest error, Data-Out that reaches the desired length
     - not counted and no completion, so a repeat of it completes the task
     - header record, then ``placed_data_digest``

No write leaves the buffer, because the bounds test stays, and no completion comes with a count past the desired length, because code 7 keeps the count at or below it. Every placed Data-Out still leaves its header record on the queue, with its Buffer Offset and DataSegmentLength, so firmware can tell which ranges were written. A completion is final where those ranges cover the desired length once. After a ``placed_data_digest`` record, a repeated or overlapping range, or a Data-Out of the task rejected with code 4 or 7, firmware must compare the ranges and place the missing data itself. A task with a hole never completes and has to be removed by an install with the valid bit clear.

Revision B changes the placer, the cursor width between placer and delineator (``cursor_wb`` and ``dl_cursor``, 50 bits) and the delineator's two cursor queue entries.

Size and timing
^^^^^^^^^^^^^^^

The first estimate was 30 cells, on the assumption that the end update still knew the placed byte count. It does not, and the function needs a count test, a completion test and a new count in cycle 8, a pick of the waiting count in cycle 7 and one more cursor bit. The bounds test is the base's. The trial synthesis and the placement estimate of run t04, on trial t13's final database, give these figures:

.. list-table::
   :header-rows: 1

   * - measure
     - base
     - revision B
   * - whole design, flow synthesis
     - 62,708 cells
     - 61,994 cells
   * - flops
     - 10,576
     - 10,683 (+107)
   * - fan-in cones of the decision, cycle 8 and 9, and end update queue registers
     - 3,857 cells
     - 3,222 cells
   * - new logic mapped alone as the ECO maps it
     -
     - 1,114 logic cells and 108 flops
   * - base logic that the ECO frees
     - 2,079 cells and 1 flop
     -
   * - cells added by the script's placement, reuse within 200 um
     -
     - 625 (235 logic, 107 flops, 272 repair buffers, 11 hold cells)
   * - the same, reuse within 20 um
     -
     - 1,161 (785 logic, 107 flops, 258 repair buffers, 11 hold cells)
   * - setup slack at slow on the count path, placement estimate, 200 um and 20 um
     -
     - -2.79 ns and -0.39 ns

The limit of 300 added cells is not met at any reuse radius. The 107 flops, the hold cells and the repair buffers on the task entry registers and the queue's values, which any form that counts at the header reads from new places, come to 276 to 300 cells before any new logic cell that finds no freed cell. Counting at the end of the Data-Out instead needs its length there, which the saved cursor cannot hold. Runs e03, e05 and t04 hold the three attempts.

ECO b: marker pointer check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision B the delineator checks every marker whose pointer the marker compactor extracts, where the marker stands between the end of a PDU's header segments (the header digest included) and the end of the PDU, both ends included. The expected pointer is the number of stream bytes from the byte after the marker to the first byte of the next PDU: the data bytes left, the padding and the data digest, or 0 for a marker right before a PDU. A pointer that differs is a mismatch. It increments ``MARKER_MISMATCHES``, which stops at 255, and sets ``MARKER_MISMATCH_FLAG``. Both are in the ring node (:doc:`interface`, "Revision B").

The check runs one cycle after the word leaves the delineator, so that it reads registers only:

- In cycle 5 the word's pointer countdown (``pointer_countdown``, the pointer less the bytes from the marker to the end of the word) and the marker's position are registered with the word (30 flops).
- In cycle 6 the word's own outputs place the marker: ``dl_header_lane`` gives the end of a header in the word, ``dl_end_lane`` the end of a PDU, ``dl_start_lane`` a PDU start, and lane 0 of ``dl_section`` whether the word starts in the data, padding or data digest. Where the PDU ends in the word at or after the marker, the pointer must reach that end. Where it runs past the word, the countdown must equal ``section_left`` plus the padding and data digest still to come, which the live registers hold for the end of the word.
- The mismatch is registered at the end of cycle 6 and counted in the ring node at the end of cycle 7.

A check in cycle 5 against the start state and the section chain took as many cells and ended 0.34 ns after ``section_left`` in the unplaced netlist, about 0.4 ns short of setup on the routed base (run t02). In cycle 6 the check has an estimated 2.5 ns of slack.

Markers elsewhere are not compared:

- Inside the header segments (basic header, additional header segments, header digest), including the first eight bytes of a basic header. This settles case B5. The distance there is DataSegmentLength plus the header bytes left, which needs a second 24-bit addition, and in the first eight bytes of a basic header DataSegmentLength has not arrived, so the pointer would have to be held until it does. The check without these markers already takes about 260 to 375 cells (run t02). Markers stand at least every 256 bytes, so a sender whose pointers are wrong still shows in the markers that fall in data, in front of a PDU or at its end, and only markers that fall in headers go unchecked.
- While the connection resynchronizes or is closed, in the word in which delineation restarts at a pointer, and in every word of a segment with a sequence gap. Compares resume with the first marker after the restarted PDU's first byte.
- Where no copy of the pointer lies whole in one word (a marker split by segments of three bytes or fewer), since no pointer is extracted.

Each pointer that the marker compactor delivers is compared: the first copy's where it lies whole in one word, and the second copy's where it lies whole in a later word than the marker's first byte. A marker whose copies fall on either side of a word boundary is therefore compared twice, and a wrong pointer there counts twice.

The delineator learns of a header digest error three cycles after it tags the word that holds the digest (see "Per-connection state"). Markers after the digest in that word and in the connection's words tagged in between are compared against the PDU as its header stated. A damaged DataSegmentLength can therefore add a count beside ``HDIGEST_ERRORS``. From the error on nothing is compared until delineation restarts.

PDUs and markers start on multiples of four bytes in the stream, so a marker never falls inside padding or a digest. The check would compare one there, with the rest of the field in the expected pointer. The countdown is 24 bits wide, and the base saturates it at 2^24 - 2 less the word's count for a pointer of 2^24 - 1 or more bytes from the start of the word. Such a pointer is a mismatch unless the PDU really ends there, which needs a DataSegmentLength above 2^24 - 32.

Normal traffic never sets the flag, which the bench checks after every run that reads the counters.

The trial synthesis of run t02 (the flow's synthesis, base and patched RTL) gives 321 cells in the delineator that only the check uses (31 flops, 43 buffers) and 54 in the ring node (9 flops), or +256 cells over the whole design, where ABC's mapping of unchanged logic moves by up to 70 cells. Against the 300 cells of the ECO limit, ECO b alone takes most of it. The padding at the delineator was sized for 160 cells with twice that in free area, about what the check takes, so its placement has no margin there.

Unit boundaries
---------------

These buses are registers at the end of the named cycle. All are on ``core_clk``.

Intake to marker compactor (end of cycle 3):

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``in_valid``, ``in_conn[5:0]``, ``in_data[127:0]``, ``in_keep[15:0]``, ``in_sop``, ``in_eop``
     - the word as received
   * - ``in_mark[15:0]``
     - marker lanes (one contiguous run, at most one marker per word)
   * - ``in_mark_index[2:0]``
     - byte index within the marker of the lowest marker lane
   * - ``in_hdigest_en``, ``in_ddigest_en``, ``in_marker_en``
     - the connection's enables
   * - ``in_seq_gap``
     - the segment's sequence number was not the expected one (on every word of it)

The intake also gives ``c1_valid``, ``c1_conn[5:0]`` and ``c1_change`` for the word that leaves the port register, from which the delineator times its own ``u_hdr`` and ``u_ctx_pdu`` reads, since the pipeline behind the port register never stalls.

Marker compactor to delineator (end of cycle 4):

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``mc_valid``, ``mc_conn[5:0]``, ``mc_sop``, ``mc_eop``
     - as received
   * - ``mc_data[127:0]``, ``mc_count[4:0]``
     - the word's bytes without marker bytes, packed from lane 0 (0 to 16)
   * - ``mc_ptr_valid``, ``mc_ptr[31:0]``, ``mc_ptr_pos[4:0]``
     - a marker's pointer, at the position between byte ``mc_ptr_pos - 1`` and byte ``mc_ptr_pos`` of this word (``mc_count`` means after the last)
   * - ``mc_hdigest_en``, ``mc_ddigest_en``, ``mc_marker_en``, ``mc_seq_gap``
     - as received

Delineator to digest compactor (end of cycle 5):

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``dl_valid``, ``dl_conn``, ``dl_sop``, ``dl_eop``, ``dl_data``, ``dl_count``
     - as received
   * - ``dl_section[47:0]``
     - section of each lane (3 bits per lane, codes of ``u_ctx_pdu``)
   * - ``dl_start``, ``dl_start_lane[3:0]``
     - a PDU's first byte is at this lane
   * - ``dl_header_done``
     - the header is complete in this word (its last header byte, or its digest's last byte where header digests are on)
   * - ``dl_opcode[5:0]``, ``dl_dsl[23:0]``, ``dl_ttt[31:0]``, ``dl_offset[31:0]``, ``dl_pad[1:0]``
     - fields of the PDU whose header is done (valid with ``dl_header_done``)
   * - ``dl_restore_*``
     - the CRC, accept and record-open fields restored for this segment (valid on its first word)
   * - ``dl_seq_gap``, ``dl_hdigest_en``, ``dl_ddigest_en``, ``dl_marker_en``
     - as received

The delineator drives the task lookup address from ``dl_ttt`` in cycle 6, and the placer registers the entry.

Digest compactor to placer (end of cycle 9): the placed bytes of the word, packed from lane 0 (``pl_valid``, ``pl_conn``, ``pl_data``, ``pl_count``, ``pl_piece_start``, ``pl_piece_end``, ``pl_pdu_end``, ``pl_ddigest_ok``) and the packed queue word (``qw_valid``, ``qw_conn``, ``qw_data``, ``qw_count``, ``qw_start``, ``qw_start_lane``, ``qw_end``, ``qw_status``). The accept decision comes back from the placer at the end of cycle 8 (``accept_valid``, ``accept_conn``, ``accept_status``).
