--- a/tb/lemongrass_ddp_tb.sv
+++ b/tb/lemongrass_ddp_tb.sv
@@ -1130,6 +1130,7 @@
     logic [31:0] value;
     int pdu_low = model.pdu_good;
     int pdu_high = model.pdu_good + model.pdu_header_errors;
+    check_marker_registers();
     ring_read(REG_PDU_COUNT, value);
     if (int'(value) < pdu_low || int'(value) > pdu_high)
       fail($sformatf("PDU_COUNT %0d, expected %0d to %0d", value, pdu_low, pdu_high));
@@ -2881,6 +2882,172 @@
     ring_expect(REG_ID, ID_VALUE, "ID after the reset sweep");
   endtask
 
+  // MARKER POINTER CHECK
+  // The count stops at 255, the model's does not.
+  task automatic check_marker_registers();
+    ring_expect(REG_MARKER_MISMATCHES, model.marker_mismatches > 255 ? 255 : model.marker_mismatches, "MARKER_MISMATCHES");
+    ring_expect(REG_MARKER_MISMATCH_FLAG, 32'(model.marker_flag), "MARKER_MISMATCH_FLAG");
+  endtask
+
+  function automatic ddp_pdu marker_pdu();
+    return other_pdu(random.chance(20) ? 0 : random.range(1, 120), random.range(0, 2));
+  endfunction
+
+  // Offsets on the wire where a marker can stand in the PDU, all multiples of 4: its start, inside the
+  // basic header, the additional header segments and the header digest, the start and inside of the data,
+  // the data digest and the end.
+  function automatic void marker_offsets(ddp_pdu pdu, ddp_conn_params conn_params, ref int offsets[$]);
+    int data_start = pdu.header_bytes(conn_params.header_digest);
+    int data_end = data_start + pdu.dsl + pdu.pad_bytes();
+    offsets = '{0, 4, 20, 44};
+    if (pdu.ahs_words > 0) offsets.push_back(48);
+    if (conn_params.header_digest) offsets.push_back(48 + 4 * pdu.ahs_words);
+    offsets.push_back(data_start);
+    for (int k = data_start + 4; k < data_end; k += 4 * random.range(1, 8)) offsets.push_back(k);
+    if (pdu.dsl != 0 && conn_params.data_digest) offsets.push_back(data_end);
+    offsets.push_back(pdu.wire_length(conn_params.header_digest, conn_params.data_digest));
+  endfunction
+
+  // The marker at "offset" bytes into the PDU stands at "lane" of its word and gets "error" added to its
+  // pointer. With "filler" a segment of connection 4 goes between the segments before and after it, so the
+  // word with the marker restores its state.
+  task automatic marker_case(int conn, ddp_pdu pdu, int offset, int lane, int error, bit filler);
+    ddp_stream stream = streams[conn];
+    logic [31:0] marker;
+    align_to_marker(conn, offset);
+    marker = stream.next_marker;
+    stream.error_marker = marker;
+    stream.pointer_error = error;
+    stream.add_pdu(pdu);
+    stream.add_pdu(other_pdu(random.range(0, 40)));
+    stream.pointer_error = 0;
+    if (int'(marker - 32'(lane) - stream.cut_seq()) > 0) send(stream.cut_to(marker - 32'(lane)));
+    if (filler) begin
+      streams[4].add_pdu(other_pdu(random.range(0, 60)));
+      send(streams[4].cut(streams[4].pending_count()));
+    end
+    send(stream.cut(stream.pending_count()));
+  endtask
+
+  // Mismatches at the start of the data, which is always compared
+  task automatic marker_errors(int count, int first_error);
+    for (int k = 0; k < count; k++) begin
+      ddp_pdu pdu = marker_pdu();
+      marker_case(k % 4, pdu, pdu.header_bytes(params[k % 4].header_digest), random.range(0, 15), first_error + k, 0);
+    end
+  endtask
+
+  task automatic open_marker_connections();
+    ddp_conn_params list[$];
+    list.push_back(make_params(0, 1, 1, 1, 256));
+    list.push_back(make_params(1, 1, 0, 1, 260));
+    list.push_back(make_params(2, 1, 1, 0, 300));
+    list.push_back(make_params(3, 1, 0, 0, 512));
+    list.push_back(make_params(4, 0, 1, 1));
+    open_connections(list);
+  endtask
+
+  task automatic run_marker_check();
+    int errors[5] = '{1, -4, 32'h100, 32'h00FF_0000, 32'h8000_0000};
+    int previous;
+    logic [31:0] data;
+
+    open_marker_connections();
+
+    // Matching pointers at every lane and in every section, from the live state and restored
+    for (int conn = 0; conn < 4; conn++)
+      for (int lane = 0; lane < 16; lane++) begin
+        ddp_pdu pdu = marker_pdu();
+        int offsets[$];
+        marker_offsets(pdu, params[conn], offsets);
+        foreach (offsets[i]) marker_case(conn, pdu, offsets[i], lane, 0, random.chance(30));
+      end
+    drain();
+    check_all(0);
+    check_counters();
+    $display("FIGURE marker_compares_data %0d", model.marker_compares[SEC_DATA]);
+    $display("FIGURE marker_compares_digest %0d", model.marker_compares[SEC_DDIGEST]);
+    $display("FIGURE marker_compares_before_pdu %0d", model.marker_compares[6]);
+    if (model.marker_compares[SEC_DATA] == 0 || model.marker_compares[SEC_DDIGEST] == 0 || model.marker_compares[6] == 0)
+      fail("a section without a compared marker");
+
+    // Wrong pointers, counted where compared and ignored inside headers
+    for (int conn = 0; conn < 4; conn++)
+      for (int lane = 0; lane < 16; lane += 3) begin
+        ddp_pdu pdu = marker_pdu();
+        int offsets[$];
+        marker_offsets(pdu, params[conn], offsets);
+        foreach (offsets[i]) marker_case(conn, pdu, offsets[i], lane, errors[random.range(0, 4)], random.chance(30));
+      end
+    drain();
+    check_all(0);
+    check_counters();
+    $display("FIGURE marker_mismatches %0d", model.marker_mismatches);
+    if (model.marker_mismatches == 0) fail("no mismatch counted");
+
+    // Each register clears by a write of its own, and the flag stays set until then
+    ring_write(REG_MARKER_MISMATCHES, 32'hFFFF_FFFF);
+    model.marker_mismatches = 0;
+    check_marker_registers();
+    ring_write(REG_MARKER_MISMATCH_FLAG, 32'h0);
+    model.marker_flag = 0;
+    check_marker_registers();
+    marker_errors(1, 7);
+    drain();
+    check_marker_registers();
+
+    // Saturation at 255, read while the count climbs
+    marker_errors(270, 1);
+    previous = 0;
+    while (rx_queue.size() > 0) begin
+      ring_read(REG_MARKER_MISMATCHES, data);
+      if (int'(data) < previous || data > 255) fail($sformatf("MARKER_MISMATCHES reads %0d after %0d", data, previous));
+      previous = int'(data);
+    end
+    drain();
+    check_all(0);
+    check_counters();
+  endtask
+
+  // A core reset alone in mid-traffic with a ring read whose frame ends as the reset does, then a ring reset
+  // alone in mid-traffic, which keeps the count
+  task automatic run_marker_resets();
+    logic [31:0] data;
+    bit ok;
+
+    open_marker_connections();
+    marker_errors(20, 1);
+    drain();
+    check_marker_registers();
+
+    marker_errors(60, 1);
+    repeat (300) @(negedge core_clk);
+    fork
+      begin
+        ring_access(0, REG_MARKER_MISMATCHES, '0, data, ok);
+        if (ok && data !== 32'h0) fail($sformatf("MARKER_MISMATCHES reads %0d after a core reset", data));
+      end
+      begin
+        repeat (53) @(negedge ring_clk);
+        pulse_resets(1, 0, 160.0);
+      end
+    join
+    core_reset_cleanup();
+    ring_expect(REG_MARKER_MISMATCH_FLAG, 0, "MARKER_MISMATCH_FLAG after a core reset");
+
+    open_marker_connections();
+    marker_errors(40, 1);
+    repeat (300) @(negedge core_clk);
+    pulse_resets(0, 1, 160.0);
+    @(posedge ring_clk);
+    @(posedge ring_clk);
+    ring_read(REG_MARKER_MISMATCHES, data);
+    if (data > 40) fail($sformatf("MARKER_MISMATCHES reads %0d after a ring reset", data));
+    drain();
+    check_all(0);
+    check_counters();
+  endtask
+
   // CORNER CASES
   // Moves a task to another 4 GB region by flipping its top address byte
   function automatic ddp_install high_task(int conn, int desired, logic [7:0] top, int alignment = -1);
@@ -3425,6 +3592,12 @@
     ring_expect(REG_STATUS, 1, "STATUS");
     ring_expect(REG_SCRATCH, 0, "SCRATCH");
 
+    // The marker tests go ahead of the named run
+    if ($test$plusargs("marker")) begin
+      run_marker_check();
+      run_marker_resets();
+    end
+
     case (test_name)
       "workload": run_workload();
       "checks": run_checks();
