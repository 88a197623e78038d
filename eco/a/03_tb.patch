--- a/tb/lemongrass_ddp_tb.sv
+++ b/tb/lemongrass_ddp_tb.sv
@@ -649,7 +649,7 @@
         if (!model.host.exists(address)) begin
           if (!bad_beat) fail($sformatf("write to %010h, which holds no placed byte", address));
           bad_beat = 1;
-        end else if (model.host[address] !== beat.data[8 * lane +: 8]) begin
+        end else if (model.host[address] !== beat.data[8 * lane +: 8] && !model.placed_before(address, beat.data[8 * lane +: 8])) begin
           ddp_install entry = model.installs[model.host_owner[address]];
           if (!bad_beat)
             fail($sformatf("write of %02h to %010h (connection %0d, task %0d, offset %0d), expected %02h", beat.data[8 * lane +: 8],
@@ -1239,6 +1239,7 @@
       window_read(MEM_HDR, 8 * conn + 2, cursor);
       expect_field(conn, "cursor", cursor[39:0], state.cursor);
       expect_field(conn, "cursor task", cursor[48:40], state.task_index);
+      expect_field(conn, "cursor completes", cursor[49], state.completes);
     end
   endtask
 
@@ -2694,6 +2695,288 @@
     if ($test$plusargs("aligned_interleave")) run_aligned_interleave();
   endtask
 
+  // OUT-OF-ORDER PLACEMENT
+  // Every task of a connection is checked at the end against the model's count and valid bit.
+  task automatic check_task(ddp_install entry, string name);
+    logic [63:0] low;
+    logic [63:0] high;
+    ddp_task_entry expected = model.tasks[entry.index];
+    window_read(MEM_TASK_LO, entry.index, low);
+    window_read(MEM_TASK_HI, entry.index, high);
+    if (low[62] !== expected.valid)
+      fail($sformatf("%s task %0d valid %0d, expected %0d", name, entry.index, low[62], expected.valid));
+    if (high[63:32] !== expected.expected)
+      fail($sformatf("%s task %0d count %0d, expected %0d", name, entry.index, high[63:32], expected.expected));
+  endtask
+
+  task automatic run_out_of_order();
+    ddp_conn_params list[$];
+    ddp_segment lists[$][$];
+    ddp_segment segments[$];
+    ddp_install shuffled[4];
+    ddp_install holes[4];
+    ddp_install repeated[4];
+    ddp_install overlapping[4];
+    ddp_install bounds[4];
+    ddp_install empty[4];
+    ddp_install bad_middle[4];
+    ddp_install bad_last[4];
+    ddp_install end_and_count[$];
+    ddp_install tiny[4];
+    ddp_install waiting;
+    ddp_install replaced;
+    ddp_pdu pdu;
+
+    // The checks run cleared PDU_COUNT, so the count starts again here.
+    ring_write(REG_PDU_COUNT, 32'd0);
+    model.pdu_good = 0;
+    model.pdu_header_errors = 0;
+    for (int c = 0; c < 4; c++) list.push_back(make_params(40 + c, c[0], c[1], 1, c[0] ? 512 : 0));
+    list.push_back(make_params(44, 0, 0, 0));
+    list.push_back(make_params(45, 0, 0, 0));
+    open_connections(list);
+
+    for (int c = 0; c < 4; c++) begin
+      int conn = 40 + c;
+      ddp_segment own[$];
+      int starts[$];
+      int ends[$];
+
+      // A whole task in pieces of random order, completing with the last
+      shuffled[c] = new_task(conn, 6000);
+      install(shuffled[c]);
+      starts = '{0};
+      while (starts[$] < 6000 - 100) starts.push_back(starts[$] + random.range(1, 1200));
+      if (starts[$] >= 6000) void'(starts.pop_back());
+      starts.shuffle();
+      foreach (starts[i]) begin
+        int next = 6000;
+        foreach (starts[j]) if (starts[j] > starts[i] && starts[j] < next) next = starts[j];
+        streams[conn].add_pdu(data_out(shuffled[c], starts[i], next - starts[i]));
+        if (random.chance(30)) streams[conn].add_pdu(other_pdu(random.range(0, 200)));
+      end
+
+      // A hole: the count stays short and the task open
+      holes[c] = new_task(conn, 4000);
+      install(holes[c]);
+      streams[conn].add_pdu(data_out(holes[c], 3000, 1000));
+      streams[conn].add_pdu(data_out(holes[c], 0, 1000));
+
+      // A repeat counts twice, so the task completes early and later data misses
+      repeated[c] = new_task(conn, 3000);
+      install(repeated[c]);
+      streams[conn].add_pdu(data_out(repeated[c], 1000, 1000));
+      streams[conn].add_pdu(data_out(repeated[c], 1000, 1000));
+      streams[conn].add_pdu(data_out(repeated[c], 0, 1000));
+      streams[conn].add_pdu(data_out(repeated[c], 2000, 1000));
+
+      // An overlap that would pass the desired length is rejected, and the rest completes exactly
+      overlapping[c] = new_task(conn, 2000);
+      install(overlapping[c]);
+      streams[conn].add_pdu(data_out(overlapping[c], 0, 1500));
+      streams[conn].add_pdu(data_out(overlapping[c], 1000, 1000));
+      streams[conn].add_pdu(data_out(overlapping[c], 1500, 500));
+
+      // Out of bounds with room in the count, zero bytes at the end, then the whole task
+      bounds[c] = new_task(conn, 2000);
+      install(bounds[c]);
+      streams[conn].add_pdu(data_out(bounds[c], 1500, 600));
+      streams[conn].add_pdu(data_out(bounds[c], 2001, 0));
+      streams[conn].add_pdu(data_out(bounds[c], 2000, 0));
+      streams[conn].add_pdu(data_out(bounds[c], 0, 2000));
+
+      // Zero bytes leave the count alone, and complete a task of desired length 0
+      empty[c] = new_task(conn, 0);
+      install(empty[c]);
+      streams[conn].add_pdu(data_out(empty[c], 0, 0));
+      streams[conn].add_pdu(data_out(empty[c], 0, 0));
+
+      // A data digest error counts in the middle of a task, not on the Data-Out that would complete it
+      bad_middle[c] = new_task(conn, 2000);
+      install(bad_middle[c]);
+      pdu = data_out(bad_middle[c], 1000, 1000);
+      pdu.bad_data_digest = 1;
+      streams[conn].add_pdu(pdu);
+      streams[conn].add_pdu(data_out(bad_middle[c], 1000, 1000));
+      bad_last[c] = new_task(conn, 1000);
+      install(bad_last[c]);
+      pdu = data_out(bad_last[c], 0, 1000);
+      pdu.bad_data_digest = 1;
+      streams[conn].add_pdu(pdu);
+      streams[conn].add_pdu(data_out(bad_last[c], 0, 1000));
+
+      // Short Data-Outs back to back, so that a count still waits in the queue at the next header
+      begin
+        int lengths[$];
+        int total = 0;
+        int offset = 0;
+        for (int k = 0; k < 40; k++) begin
+          lengths.push_back(random.range(0, 4));
+          total += lengths[k];
+        end
+        tiny[c] = new_task(conn, total);
+        install(tiny[c]);
+        foreach (lengths[k]) begin
+          streams[conn].add_pdu(data_out(tiny[c], offset, lengths[k]));
+          offset += lengths[k];
+        end
+      end
+
+      cut_all(conn, 64, 700, own);
+      lists.push_back(own);
+    end
+    interleave(lists, segments);
+    send_all(segments);
+    wait_rx_drained();
+
+    // The end of a completing Data-Out on one connection and the count of a header that the next
+    // segment, of another connection, completes in its first word enter the update queue back to back.
+    for (int k = 0; k < 8; k++) begin
+      ddp_install closing = new_task(44, 64 + 16 * k);
+      ddp_install counted = new_task(45, 3000);
+      install(closing);
+      install(counted);
+      streams[45].add_pdu(other_pdu(4 * k));
+      streams[45].add_pdu(data_out(counted, 0, 200));
+      send(streams[45].cut(int'(streams[45].last_pdu_seq - streams[45].cut_seq()) + 48 - 1 - k));
+      streams[44].add_pdu(data_out(closing, 0, 64 + 16 * k));
+      send(streams[44].cut(streams[44].pending_count()));
+      send(streams[45].cut(streams[45].pending_count()));
+      wait_rx_drained();
+      end_and_count.push_back(closing);
+      end_and_count.push_back(counted);
+    end
+
+    // With the completion output held, the sixth completing end stays at the head of the update
+    // queue, and a count of another task waits behind it. An install of that task cancels the
+    // count, so the new entry keeps a count of 0.
+    drain();
+    waiting = new_task(44, 1000);
+    install(waiting);
+    streams[44].add_pdu(data_out(waiting, 0, 300));
+    send(streams[44].cut(streams[44].pending_count()));
+    wait_rx_drained();
+    cpl_hold = 1;
+    for (int k = 0; k < 6; k++) begin
+      ddp_install closing = new_task(45, 16);
+      install(closing);
+      streams[45].add_pdu(data_out(closing, 0, 16));
+    end
+    send(streams[45].cut(streams[45].pending_count()));
+    wait_rx_drained();
+    streams[44].add_pdu(data_out(waiting, 300, 4));
+    send(streams[44].cut(streams[44].pending_count()));
+    wait_rx_drained(8);
+    replaced = new_task(44, 500);
+    index_used[replaced.index] = 0;
+    replaced.index = waiting.index;
+    install(replaced);
+    repeat (20) @(negedge core_clk);
+    cpl_hold = 0;
+
+    drain();
+    check_all(0);
+    check_counters();
+    foreach (end_and_count[i]) check_task(end_and_count[i], "end and count back to back");
+    check_task(replaced, "installed over a waiting count");
+    for (int c = 0; c < 4; c++) begin
+      check_task(shuffled[c], "shuffled");
+      check_task(holes[c], "hole");
+      check_task(repeated[c], "repeated");
+      check_task(overlapping[c], "overlapping");
+      check_task(bounds[c], "out of bounds");
+      check_task(empty[c], "empty");
+      check_task(bad_middle[c], "data digest in the middle");
+      check_task(bad_last[c], "data digest at the end");
+      check_task(tiny[c], "short");
+    end
+  endtask
+
+  // UPDATE QUEUE DEPTH
+  // A Data-Out that completes its task reads the task entry at the head of the end update
+  // queue, so a run of them fills the queue faster than it drains.
+  task automatic run_update_queue_depth();
+    ddp_conn_params list[$];
+    ddp_install entries[$];
+
+    for (int c = 0; c < 5; c++) list.push_back(make_params(46 + c, 0, 0, 0));
+    open_connections(list);
+
+    // Sustained run, each Data-Out a whole task
+    begin
+      ddp_segment lists[$][$];
+      ddp_segment segments[$];
+      for (int c = 0; c < 4; c++) begin
+        ddp_segment own[$];
+        for (int k = 0; k < 20; k++) begin
+          ddp_install entry = new_task(46 + c, random.chance(25) ? 0 : random.range(1, 16));
+          install(entry);
+          entries.push_back(entry);
+          streams[46 + c].add_pdu(data_out(entry, 0, entry.desired));
+        end
+        cut_all(46 + c, 64, 96, own);
+        lists.push_back(own);
+      end
+      interleave(lists, segments);
+      send_all(segments);
+      wait_rx_drained();
+    end
+
+    // Admission's worst case
+    // With the completion output held, the ends of connection 50 wait behind the first one that
+    // finds no room for its completion. Where two of them wait, admission stays open while four
+    // segments bring ends in their words 3, 4, 7, 8, 11 and 12, and those six take the last
+    // entries. The depth of the completion queue is not specified, so the number of ends is swept.
+    for (int ends = 3; ends <= 9; ends++) begin
+      ddp_segment window[4];
+
+      // Each window segment starts 64 bytes into a pair of PDUs, so the end of a 32-byte
+      // Data-Out falls in its first word and the next header ends in its last word.
+      for (int c = 0; c < 4; c++) begin
+        int conn = 46 + c;
+        if (c == 0) begin
+          streams[conn].add_pdu(other_pdu(32));
+        end else begin
+          ddp_install whole = new_task(conn, 32);
+          install(whole);
+          entries.push_back(whole);
+          streams[conn].add_pdu(data_out(whole, 0, 32));
+        end
+        if (c == 3) begin
+          streams[conn].add_pdu(other_pdu(0));
+        end else begin
+          ddp_install empty = new_task(conn, 0);
+          install(empty);
+          entries.push_back(empty);
+          streams[conn].add_pdu(data_out(empty, 0, 0));
+        end
+        send(streams[conn].cut(64));
+        window[c] = streams[conn].cut(64);
+      end
+      for (int k = 0; k < ends; k++) begin
+        ddp_install entry = new_task(50, 16);
+        install(entry);
+        entries.push_back(entry);
+        streams[50].add_pdu(data_out(entry, 0, 16));
+      end
+      wait_rx_drained();
+
+      cpl_hold = 1;
+      for (int k = 0; k < ends; k++) send(streams[50].cut(64));
+      repeat (20 * ends) @(negedge core_clk);
+      foreach (window[c]) send(window[c]);
+      repeat (200) @(negedge core_clk);
+      cpl_hold = 0;
+      wait_rx_drained();
+    end
+
+    drain();
+    if (rx_ready !== 1'b1) fail("rx_ready low with the update queue drained");
+    check_all(0);
+    check_counters();
+    foreach (entries[i]) if (i % 4 == 0) check_task(entries[i], "completed back to back");
+  endtask
+
   // RESETS
   task automatic run_resets();
     ddp_conn_params list[$];
@@ -3443,6 +3726,10 @@
       "digests": run_digests();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    if ($test$plusargs("out_of_order")) begin
+      run_out_of_order();
+      run_update_queue_depth();
+    end
     finish_run();
   end
 
