Interface of lemongrass-ddp
===========================

This note gives what is seen at the ports and in the registers of the engine, fully enough to verify from. Byte lane ``i`` of a 128-bit word is bits ``8*i+7:8*i``, and lane 0 holds the earliest byte of the stream. Multi-byte fields inside iSCSI headers and markers are big-endian, as on the wire. Every interface except the register ring is valid/ready: a transfer happens on a rising edge of ``core_clk`` where both are high, and a valid output stays high with stable data until it is taken.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``core_clk``
     - in
     - core clock, 117.5 MHz (8.51 ns)
   * - ``core_rst_n``
     - in
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - register ring clock, 25 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1 during scan test: reset synchronizers follow their pins and clock gates are forced open
   * - ``scan_in[16:0]``
     - in
     - scan chain inputs, chains 0 to 15 on ``core_clk``, chain 16 on ``ring_clk``
   * - ``scan_out[16:0]``
     - out
     - scan chain outputs (0 before scan insertion)

TCP receive stream
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``rx_valid`` / ``rx_ready``
     - in / out
     - handshake
   * - ``rx_data[127:0]``
     - in
     - TCP payload bytes
   * - ``rx_keep[15:0]``
     - in
     - valid lanes, all ones except on the last word of a segment, where they are contiguous from lane 0 and at least one is set
   * - ``rx_conn[5:0]``
     - in
     - offloaded connection
   * - ``rx_seq[31:0]``
     - in
     - TCP sequence number of lane 0 of the first word, sampled only where ``rx_sop`` is high
   * - ``rx_sop`` / ``rx_eop``
     - in
     - first and last word of a segment (both high on a one-word segment)

A segment is the payload of one TCP segment, in order, and starts at lane 0. The words of one segment are contiguous on the stream and carry one connection. Segments of different connections interleave only at segment boundaries. Idle cycles may appear anywhere. ``rx_ready`` falls only for the reasons listed in the specification ("Throughput and stalls"). Besides full output buffers, the one that traffic alone can cause is a sustained run of placed Data-Outs shorter than about five words each, whose end updates the task table takes one every five cycles at best.

Task install
~~~~~~~~~~~~

``ti_valid``, ``ti_ready`` and ``ti_data[127:0]`` install or remove one task table entry per transfer.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39:0
     - host buffer address of offset 0
   * - 55:40
     - tag, which must equal bits 24:9 of the Target Transfer Tag
   * - 61:56
     - connection
   * - 62
     - valid (0 removes the entry)
   * - 63
     - reserved, 0
   * - 95:64
     - desired data transfer length in bytes
   * - 104:96
     - task index, which equals bits 8:0 of the Target Transfer Tag
   * - 127:105
     - reserved, 0

An install sets the entry's expected offset to 0.

AXI4 write master
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``axi_awaddr[39:0]``, ``axi_awlen[7:0]``, ``axi_awvalid``, ``axi_awready``
     - out, out, out, in
     - write address channel
   * - ``axi_wdata[127:0]``, ``axi_wstrb[15:0]``, ``axi_wlast``, ``axi_wvalid``, ``axi_wready``
     - out, out, out, out, in
     - write data channel
   * - ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``
     - in, in, out
     - write response channel

Fields that never change are not ports. The integrator ties them as follows: AWSIZE 4 (16 bytes), AWBURST INCR, AWID and BID 0, AWLOCK 0, AWCACHE 0011, AWPROT 000, AWQOS 0, AWREGION 0. Every burst starts at ``axi_awaddr`` with its low four bits cleared in the beat address sense of AXI (the first beat's strobes select the bytes), has at most 16 beats, and never crosses a 4 KB line. W beats follow AW order. A burst only covers bytes that are already held in the rotation buffer, so W never waits on the receive stream once its AW has been sent. ``axi_bready`` is high whenever the engine is out of reset and initialized, except while a write error record waits for room on the completion stream, so that no error is lost.

Firmware queue
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``fwq_valid`` / ``fwq_ready``
     - out / in
     - handshake
   * - ``fwq_data[127:0]``
     - out
     - bytes, packed from lane 0
   * - ``fwq_conn[5:0]``
     - out
     - connection of every byte in the word
   * - ``fwq_count[4:0]``
     - out
     - number of bytes in the word, 0 to 16
   * - ``fwq_end`` / ``fwq_status[3:0]``
     - out
     - the record that was open before this word ends in it, with this status
   * - ``fwq_inner`` / ``fwq_inner_lane[4:0]`` / ``fwq_inner_status[3:0]``
     - out
     - a record starts at this lane and ends in this word, with this status (it may hold 0 bytes)
   * - ``fwq_start`` / ``fwq_start_lane[3:0]``
     - out
     - a record starts at this lane and stays open (always below ``fwq_count``)

The queue carries one byte stream per connection, cut into records. A record is an iSCSI PDU with its markers, padding and digests removed, or only its header segments where it is a Data-Out, or the data of a Data-Out that failed its checks, or a run of bytes that could not be delineated (one record per segment). The bytes of a record are sent in order, in words of one connection. Words of different connections interleave freely.

A word holds up to three parts, in lane order:

- lanes 0 up to the first mark (``fwq_inner_lane`` where ``fwq_inner`` is high, else ``fwq_start_lane`` where ``fwq_start`` is high, else ``fwq_count``) belong to the record that was open before the word, which ends here where ``fwq_end`` is high,
- where ``fwq_inner`` is high, lanes ``fwq_inner_lane`` up to ``fwq_start_lane`` (or ``fwq_count`` without ``fwq_start``) form a whole record, which may be empty,
- where ``fwq_start`` is high, lanes ``fwq_start_lane`` up to ``fwq_count`` open a new record.

The first part is empty where no record was open, and ``fwq_end`` is then low. A word may have ``fwq_count`` 0 where it only ends a record. ``fwq_inner_lane`` never exceeds ``fwq_start_lane`` or ``fwq_count``. A word closes at most two records, which is enough because every record except the data record of a rejected Data-Out, an undelineated run and the zero-byte ``placed_data_digest`` record holds a whole header of 48 bytes or more, and no two of those short records follow each other on one connection.

A record of a PDU whose header digest sits in a later segment than its last header byte is closed by the connection's next queue word after the digest has been checked, which may be a word of 0 bytes.

Status codes:

.. list-table::
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ``ok``
     - PDU forwarded whole, digests (where enabled) correct, not a Data-Out
   * - 1
     - ``placed``
     - Data-Out accepted, its data was written to host memory, the record holds its header segments only
   * - 2
     - ``header_digest``
     - header digest wrong, the connection then resynchronizes or fails
   * - 3
     - ``data_digest``
     - data digest wrong on a PDU forwarded whole
   * - 4
     - ``ttt_miss``
     - Data-Out whose task is not installed, or whose TTT has bits 31:25 set
   * - 5
     - ``stale_tag``
     - Data-Out whose TTT bits 24:9 differ from the entry's tag
   * - 6
     - ``wrong_connection``
     - Data-Out on another connection than the task's
   * - 7
     - ``offset``
     - Data-Out whose Buffer Offset is not the task's expected offset
   * - 8
     - ``bounds``
     - Data-Out whose Buffer Offset plus DataSegmentLength exceeds the desired length
   * - 9
     - ``undelineated``
     - bytes of a connection that is closed, failed or resynchronizing
   * - 10
     - ``placed_data_digest``
     - a placed Data-Out's data digest was wrong (a record of 0 bytes)
   * - 11
     - ``sequence_gap``
     - the segment's sequence number was not the expected one
   * - 12
     - ``rejected_data``
     - the data of a Data-Out whose header record failed a check, digest correct

For a Data-Out, the checks are made in the order of the codes 2, 9, 4, 5, 6, 7, 8, and the first that fails gives the status. A Data-Out always has a record of its header segments alone, closed with the check's status. A Data-Out that fails goes whole: its data follows as a second record, closed with ``rejected_data``, or ``data_digest`` where its data digest is wrong. A Data-Out of zero data bytes has no data record.

A segment with a sequence gap forms its own ``sequence_gap`` record. A record that it cuts closes with status ``undelineated``, and the next expected sequence number is the segment's sequence number plus its length.

After a wrong header digest on a connection with markers on, a marker pointer in the word that holds the digest is not used, and those in the connection's next two words may or may not be used. From the connection's third word after the digest on, the first pointer restarts delineation.

Completions
~~~~~~~~~~~

``cpl_valid``, ``cpl_ready`` and ``cpl_data[63:0]`` carry one record per event.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - task index
   * - 15:9
     - reserved, 0
   * - 21:16
     - connection of the task
   * - 23:22
     - reserved, 0
   * - 27:24
     - kind: 0 task complete, 1 write error
   * - 31:28
     - reserved, 0
   * - 63:32
     - desired length (task complete), or 0 (write error)

A task completes when a placed Data-Out ends with a correct data digest (or with data digests off) and its Buffer Offset plus DataSegmentLength equals the desired length. The entry is then removed and its completion record is sent after the B responses of every burst of that task. A B response of SLVERR or DECERR sends a write error record for its burst's task at once, and the task still completes as above.

Revision B: out-of-order Data-Outs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B places a Data-Out at any Buffer Offset that passes the checks below, and keeps a byte count where the base keeps the expected offset (``u_task_hi`` bits 63:32). The specification ("ECO a: out-of-order Data-Outs") gives the design and the outcome of holes, repeats and overlaps. Everything above that this subsection does not change holds.

The checks keep their order (codes 2, 9, 4, 5, 6, 7, 8), and two of them change:

.. list-table::
   :header-rows: 1

   * - code
     - revision B condition
   * - 7
     - the task's count plus DataSegmentLength exceeds the desired length (``offset`` in the base)
   * - 8
     - the Buffer Offset plus DataSegmentLength exceeds the desired length, as in the base

The count follows these rules:

- An install sets it to 0.
- A placed Data-Out whose count plus DataSegmentLength is below the desired length adds its DataSegmentLength when its header is checked, whatever its data digest turns out to be.
- The placed Data-Out whose count plus DataSegmentLength equals the desired length is the task's completing Data-Out. It adds nothing at its header. When it ends with a correct data digest (or with data digests off), the entry is removed, its count reads the desired length, and the completion record is sent after the B responses of every burst of that task. Where its data digest is wrong, the task stays installed with the count unchanged.
- A Data-Out of zero bytes never changes the count. It is the completing Data-Out only of a task whose desired length is 0.

The completion record carries the desired length as in the base. The saved placement cursor (``u_hdr`` entry ``8*c+2``) gains bit 49, set while the cursor belongs to a completing Data-Out.

A count takes the task table's port for one write, and only the completing Data-Out reads the entry again at its end, so the end update queue holds input back far less often than in the base: the bench run ``+test=short_pdus +end_burst`` stalls 18 cycles in 846 words against 231 (run t03). The other reasons for ``rx_ready`` to fall are unchanged.

Where requests meet, revision B replaces the rules for the expected offset:

- Count update against a lookup of the same task: a Data-Out's checks see the count of every Data-Out of the task checked before it, whatever the order of the writes in the memory.
- Install against the checks of a Data-Out of the same task: the checks take the count at the same time as the rest of the entry, so an install that the checks do not see leaves them with the count from before it, the counts of Data-Outs still waiting for the port included.
- Install against a Data-Out of the same task: an install accepted after a Data-Out's header was checked sets the count to 0 whether or not the header's count was written first. A completing Data-Out whose task is installed again before it ends sends no completion.

Register ring
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``ring_in``, ``ring_frame_in``
     - in
     - serial frame from the previous node, on ``ring_clk``
   * - ``ring_out``, ``ring_frame_out``
     - out
     - serial frame to the next node, on ``ring_clk``

Frames
------

A frame is 56 bits, sent most significant bit first, one bit per rising edge of ``ring_clk``. ``ring_frame_in`` is high with the first bit only.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 55
     - write (1) or read (0)
   * - 54
     - done, set by the node that carried out the access
   * - 53:48
     - hop count
   * - 47:32
     - register address
   * - 31:0
     - data

The node receives a whole frame before it sends it on. A frame with done already set passes unchanged, and a frame whose hop count is not 0 and whose done bit is clear leaves with the hop count less one. In both cases the next node samples its first bit at the rising edge after the one that took its last bit. A frame with hop count 0 and done clear is carried out: a write updates the register, a read replaces the data field, and the frame leaves with done set as soon as the access has finished. The ring master sends a frame only after the previous one has returned, so the node never receives while it sends. ``ring_out`` and ``ring_frame_out`` are 0 between frames.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x0000
     - ``ID``
     - RO
     - 0x1DD9_0001
   * - 0x0001
     - ``STATUS``
     - RO
     - bit 0: initialization done
   * - 0x0002
     - ``SCRATCH``
     - RW
     - 32 bits, reset 0 by ``core_rst_n``, kept by ``ring_rst_n``
   * - 0x0010
     - ``PDU_COUNT``
     - RO, write clears
     - PDUs delineated, counted at their first byte, a PDU with a wrong header digest included (a start in bytes discarded after a header digest error is not counted)
   * - 0x0011
     - ``PLACED_COUNT``
     - RO, write clears
     - Data-Outs placed
   * - 0x0012
     - ``HDIGEST_ERRORS``
     - RO, write clears
     - header digest errors
   * - 0x0013
     - ``DDIGEST_ERRORS``
     - RO, write clears
     - data digest errors, placed or not
   * - 0x0014
     - ``SEQUENCE_GAPS``
     - RO, write clears
     - segments with an unexpected sequence number
   * - 0x0015
     - ``RESYNCS``
     - RO, write clears
     - delineation restarts at a marker, counted when the first byte of the restarted PDU arrives
   * - 0x0016
     - ``COMPLETIONS``
     - RO, write clears
     - tasks completed
   * - 0x0017
     - ``WRITE_ERRORS``
     - RO, write clears
     - B responses with an error
   * - 0x0020
     - ``MARKER_MISMATCHES``
     - RO
     - reserved for revision B, reads 0 (revision B below)
   * - 0x0021
     - ``MARKER_MISMATCH_FLAG``
     - RO
     - reserved for revision B, reads 0 (revision B below)
   * - 0x1000 to 0x5FFF
     - memory window
     - RW
     - indirect access to the context and task memories

Counters are 32 bits, wrap, and reset with ``core_rst_n``. A counter counts its event at most 8 cycles after the word that causes it leaves the port, which is 9 cycles after the word's acceptance where admission holds no input. ``COMPLETIONS`` counts a completion two cycles after its record appears on ``cpl_data``, and ``WRITE_ERRORS`` counts an error response two cycles after its B transfer. A read returns a value that stood during the access. Reads of unlisted addresses return 0 and writes to them are ignored. Every access to this node sets done.

Revision B
~~~~~~~~~~

Revision B fills the two reserved addresses with the result of the marker pointer check (see the specification, "ECO b: marker pointer check"). A marker is compared where it stands between the end of a PDU's header segments and the end of the PDU, both included, while the connection delineates. Its pointer must equal the stream bytes from the byte after the marker to the first byte of the next PDU. Markers inside header segments, during resynchronization, in the word where delineation restarts and in a segment with a sequence gap are not compared. A marker whose two copies lie whole in two words is compared once for each.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0020
     - ``MARKER_MISMATCHES``
     - RO, write clears
     - 0
     - bits 7:0: compared markers whose pointer differed, stopping at 255; bits 31:8 read 0
   * - 0x0021
     - ``MARKER_MISMATCH_FLAG``
     - RO, write clears
     - 0
     - bit 0: set by every mismatch and held until written; bits 31:1 read 0

A write of any value clears the addressed register only, so the flag stays set when the count is cleared. A mismatch in the cycle of a clear leaves the count at 1 or the flag set, as in the counters above. A mismatch is counted three cycles after its word leaves the marker compactor, and a read returns a value that stood during the access. Both registers reset with ``core_rst_n``, and ``ring_rst_n`` leaves them as they are. Traffic without marker errors never sets the flag.

Memory window
~~~~~~~~~~~~~

Address bits 15:12 select the memory (1 ``u_ctx_stream``, 2 ``u_ctx_pdu``, 3 ``u_hdr``, 4 ``u_task_lo``, 5 ``u_task_hi``), bits 10:1 give the entry (bits 6:1 for the 64-entry memories, where bits 10:7 must be 0), and bit 0 selects the low (0) or high (1) 32 bits of the 64-bit entry. A write of the low half is held in a staging register. A write of the high half writes the entry with the staged low half. A read of the low half reads the entry and holds its high half, which a read of the high half then returns. The access waits for a cycle in which the memory's port is free, so it may take some microseconds under traffic.

Stored formats
--------------

``u_ctx_stream``, one entry per connection:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 18:0
     - sequence number bits 18:0 of the next marker's first byte
   * - 34:19
     - marker interval in 4-byte units (64 or more where markers are on)
   * - 38:35
     - bytes of a marker still to strip at the start of the next segment (0 to 7)
   * - 39
     - marker enable
   * - 40
     - header digest enable
   * - 41
     - data digest enable
   * - 63:42
     - sequence number bits 21:0 of the next expected byte

``u_ctx_pdu``, one entry per connection:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - running CRC32C of the current digest span (before the final inversion)
   * - 34:32
     - section: 0 basic header, 1 additional header, 2 header digest, 3 data, 4 padding, 5 data digest, 6 resynchronizing, 7 closed or failed
   * - 58:35
     - bytes left in the section (for section 6: bytes left to the next PDU, or all ones while no marker pointer has been seen; a pointer that names the byte right after a segment's end is saved as section 6 with 0 bytes left)
   * - 60:59
     - padding bytes of the current PDU
   * - 61
     - the current PDU is an accepted Data-Out
   * - 62
     - a firmware queue record of the current PDU is still open
   * - 63
     - the current PDU is a Data-Out that failed its checks, so its data forms a record of its own

Firmware opens a connection by writing its ``u_ctx_stream`` entry and then its ``u_ctx_pdu`` entry with section 0, 48 bytes left, CRC 0xFFFFFFFF and the other fields 0. Writing section 7 closes it. A record of the connection that is still open then closes with status ``undelineated`` at the connection's next word, provided that the write keeps bit 62 as it was read. Where the write clears bit 62, a record that is still open may get no end. After ``core_rst_n`` every connection is closed.

``u_hdr`` holds, for connection ``c``, entries ``8*c`` to ``8*c+7``. Entry ``8*c`` holds the header fields captured so far (bits 7:0 opcode byte, 15:8 flags byte, 23:16 TotalAHSLength, 47:24 DataSegmentLength), entry ``8*c+1`` the Target Transfer Tag (31:0) and Buffer Offset (63:32), and entry ``8*c+2`` the placement cursor (39:0 next host address, 48:40 task index). The other entries are unused. These are save areas, readable for debug.

``u_task_lo`` bits 39:0 buffer address, 55:40 tag, 61:56 connection, 62 valid. ``u_task_hi`` bits 31:0 desired length, 63:32 expected offset.

Where requests meet
-------------------

- Task install against traffic on the same task: installs take effect in the order accepted. A Data-Out's checks use the entry as it stands in cycle 6 of the word that completes its header (the specification's numbering), with every install accepted up to five cycles after that word (later where the word waited at the port) and every expected-offset update requested before that cycle. An install accepted after that leaves the Data-Out with the old entry and drops its expected-offset update. For an install accepted after a completing Data-Out ends and before its completion record is sent, the completion may be sent or not, and the new entry stays installed in both cases.
- Expected-offset update against a lookup of the same task: the lookup sees the update (bypass), whatever the order of the two in the memory. A Data-Out of another connection whose header is complete within two cycles after the task's completing Data-Out ends may get code 6 instead of 4.
- Ring read of a task entry against an expected-offset update of the same task: the read returns a value that stood in the entry, and the update is made as without it.
- Ring access against traffic on one connection: a ring write to a context entry of a connection that carries traffic has a free order with that traffic, and either value may stand. Firmware changes a connection's contexts only while it is closed or idle for at least 64 cycles. Ring reads of any memory are always safe and return a value that stood in the memory at some cycle during the access. For the connection of the latest segment, ``u_ctx_stream`` and ``u_ctx_pdu`` hold its state from before that segment until a segment of another connection passes.
- Context write-back against a read of the same connection: the read always returns the latest state of the connection (bypass), so the order in the memory is free.
- Completions against B responses: a task's completion record follows the B responses of all its bursts. Write error records leave in B order.
- Completions and queue records are independent streams with no order between them.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in every domain that it resets. ``core_rst_n`` and ``ring_rst_n`` must each be held low for at least 160 ns with both clocks running, which is four ``ring_clk`` periods and covers the synchronizer of the slower domain.

``core_rst_n`` alone resets every core register: the pipeline, the buffers, the counters and the core side of the ring handshake. Every in-flight segment, queue word, burst and completion is lost, and the AXI interconnect must be reset with it. After release the engine clears the valid bit of all 512 tasks and closes all 64 connections, which takes 512 cycles. Until that ends ``rx_ready``, ``ti_ready`` and ``axi_bready`` are low, the outputs' valid signals are low, and ring accesses to the core wait. A ring frame in progress during a core reset completes once the initialization has ended.

``ring_rst_n`` alone resets the ring node and the ring side of the handshake. A frame being received or sent is lost, and ``ring_out`` and ``ring_frame_out`` stay 0 until release. A core access that the ring had started completes in the core, but its result is dropped. Traffic is not affected.

The node's reset synchronizer releases it at the second or third rising edge of ``ring_clk`` after ``ring_rst_n`` rises. The ring master must therefore let three rising edges pass before the edge that takes the first bit of a frame. A frame that starts earlier can be lost without an answer, and the ring then stops, because the master waits for every frame to return.

While ``test_mode`` is high the reset synchronizers pass their pins straight through, so the tester controls reset during scan.
