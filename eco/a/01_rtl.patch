--- a/rtl/ddp_delineator.sv
+++ b/rtl/ddp_delineator.sv
@@ -40,7 +40,7 @@
   // PLACER
   input  logic         cursor_wb_valid,
   input  logic [5:0]   cursor_wb_conn,
-  input  logic [48:0]  cursor_wb,
+  input  logic [49:0]  cursor_wb,
 
   // DELINEATED WORD
   output logic         dl_valid,
@@ -77,7 +77,7 @@
   // PLACEMENT CURSOR
   output logic         dl_cursor_valid,
   output logic [5:0]   dl_cursor_conn,
-  output logic [48:0]  dl_cursor,
+  output logic [49:0]  dl_cursor,
 
   // INITIALIZATION
   output logic         init_done,
@@ -247,7 +247,7 @@
   // CURSOR WRITE QUEUE
   logic [1:0]         cursor_queue_valid;
   logic [1:0][5:0]    cursor_queue_conn;
-  logic [1:0][48:0]   cursor_queue_value;
+  logic [1:0][49:0]   cursor_queue_value;
   logic [1:0]         cursor_queue_clk;
   logic               cursor_queue_head;
   logic               cursor_queue_tail;
@@ -1180,7 +1180,7 @@
       );
 
       logic [5:0]  conn;
-      logic [48:0] value;
+      logic [49:0] value;
 
       always_ff @(posedge cursor_queue_clk[e]) begin
         conn <= cursor_wb_conn;
@@ -1261,7 +1261,7 @@
         hdr_wdata = {16'd0, history_fields[hdr_history_entry]};
       end
     end else if (cursor_write_ready) begin
-      hdr_wdata = {15'd0, cursor_queue_value[cursor_queue_head]};
+      hdr_wdata = {14'd0, cursor_queue_value[cursor_queue_head]};
     end else begin
       hdr_wdata = mem_wdata;
     end
@@ -1400,7 +1400,7 @@
   // The cursor is taken from the macro register, which holds it through
   // cycle 7. A read issued in cycle 6 reaches that register only at the end
   // of cycle 7.
-  assign dl_cursor = hdr_read[48:0];
+  assign dl_cursor = hdr_read[49:0];
 
   always_ff @(posedge word_clk) begin
     dl_conn <= mc_conn;
--- a/rtl/ddp_placer.sv
+++ b/rtl/ddp_placer.sv
@@ -30,7 +30,7 @@
   input  logic         dl_seq_gap,
   input  logic         dl_cursor_valid,
   input  logic [5:0]   dl_cursor_conn,
-  input  logic [48:0]  dl_cursor,
+  input  logic [49:0]  dl_cursor,
 
   // FROM DIGEST COMPACTOR
   input  logic         hd_valid,
@@ -68,7 +68,7 @@
   // TO DELINEATOR
   output logic         cursor_wb_valid,
   output logic [5:0]   cursor_wb_conn,
-  output logic [48:0]  cursor_wb,
+  output logic [49:0]  cursor_wb,
 
   // TO INTAKE
   output logic         admit_ok,
@@ -156,6 +156,7 @@
   typedef struct packed {
     logic         open;                   // inside the data of an accepted Data-Out
     logic         dropped;                // its task was installed again meanwhile
+    logic         completes;              // the count reaches the desired length with this Data-Out
     logic [8:0]   task_index;
     logic [39:0]  addr;
   } cursor_t;
@@ -257,6 +258,7 @@
 
   // LOOKUP PIPELINE, CYCLES 7 TO 10
   logic [3:0]   accept_status_next;
+  logic         completes;
   logic [32:0]  host_low;
   logic [7:0]   host_buffer_high;
   logic         lookup;
@@ -283,6 +285,7 @@
   logic         s8_ttt_reserved;
   logic [31:0]  s8_offset;
   logic [32:0]  s8_end_offset;
+  logic [23:0]  s8_length;
   logic         s8_seq_gap;
   logic         s8_inst_hit;
   logic         s8_dropped;
@@ -298,6 +301,8 @@
   logic [7:0]   s9_host_high;
   logic [39:0]  s9_host;
   logic [8:0]   s9_task;
+  logic         s9_completes;
+  logic [31:0]  s9_count;
   logic         s9_dropped;
   logic         s9_restore_valid;
 
@@ -311,7 +316,7 @@
   logic         s10_end_ok;
 
   // A connection change comes at most every four cycles, so one register holds the restored cursor.
-  logic [48:0]  restore_cursor;
+  logic [49:0]  restore_cursor;
 
   assign lookup = dl_valid && dl_header_done && (dl_opcode == OPCODE_DATA_OUT);
   assign lookup_inst_hit = inst_pending && (inst_index == dl_ttt[8:0]);
@@ -375,6 +380,7 @@
     s8_ttt_reserved <= s7_ttt_reserved;
     s8_offset <= s7_offset;
     s8_end_offset <= {1'b0, s7_offset} + {9'd0, s7_dsl};
+    s8_length <= s7_dsl;
     s8_seq_gap <= s7_seq_gap;
     s8_inst_hit <= s7_inst_hit;
     s8_dropped <= install_hits_s7;
@@ -386,6 +392,8 @@
     s9_host_carry <= host_low[32];
     s9_host_high <= host_buffer_high;
     s9_task <= s8_ttt[8:0];
+    s9_completes <= completes;
+    s9_count <= count_before + {8'd0, s8_length};
     s9_dropped <= s8_dropped || install_hits_s8;
     s9_restore_valid <= s8_restore_valid;
 
@@ -560,10 +568,11 @@
   end
 
   // END UPDATE QUEUE
-  // A placed Data-Out that ended with a good data digest reads its task entry again, because
-  // only the cursor survives a segment boundary. The value field holds the low end address
-  // until the read, then the new expected offset. A lookup read of the same task serves too.
-  // An entry leaves one cycle after its write, because a lookup read issued in the cycle
+  // An accepted Data-Out that leaves its task short of the desired length writes the new count
+  // at once, so its entry comes with its value. The Data-Out that reaches the desired length
+  // waits for its end with a good data digest, then reads its task entry again for the length,
+  // because only the cursor survives a segment boundary. A lookup read of the same task serves
+  // too. An entry leaves one cycle after its write, because a lookup read issued in the cycle
   // before the write is checked in the cycle after it and takes the value from the queue.
   logic [ENDQ_DEPTH-1:0] eq_valid;
   logic [8:0]   eq_task [ENDQ_DEPTH];
@@ -578,14 +587,16 @@
 
   logic         end_push;
   logic [8:0]   end_push_task;
-  logic [31:0]  end_push_addr;
+  logic         count_push;
+  logic         count_push_dropped;
   logic         end_pop;
+  logic         end_slot;
+  logic         count_slot;
   logic [ENDQ_DEPTH-1:0] snoop_match;
   logic [ENDQ_DEPTH-1:0] snoop_hit;
   logic         snoop_select;
   logic [31:0]  snoop_expected [ENDQ_DEPTH];
   logic [ENDQ_DEPTH-1:0] snoop_entry_ok;
-  logic [ENDQ_DEPTH-1:0] snoop_complete;
   logic         completion_push;
   logic         completion_room;
   logic         end_drained;
@@ -596,15 +607,15 @@
     end
   end
 
-  // Completion is found by comparing end addresses, which keeps the subtraction off the checks.
   assign snoop_select = !snoop_match[0];
 
+  // Only the Data-Out that completes its task reads, so a read that finds the task completes it,
+  // unless the task was installed again before the read.
   always_comb begin
     for (int i = 0; i < ENDQ_DEPTH; i++) begin
       snoop_hit[i] = snoop_match[i] && (snoop_select == i[0]);
-      snoop_expected[i] = eq_value[i] - entry_lo[31:0];
+      snoop_expected[i] = entry_hi[31:0];
       snoop_entry_ok[i] = entry_lo[62] && (entry_lo[61:56] == eq_conn[i]);
-      snoop_complete[i] = snoop_entry_ok[i] && sum_equals(entry_lo[31:0], entry_hi[31:0], eq_value[i]);
     end
   end
 
@@ -617,7 +628,13 @@
 
   assign completion_push = eq_valid[0] && eq_have[0] && eq_complete[0] && (eq_no_write[0] || eq_written[0]) && completion_room && end_drained;
   assign end_pop = eq_valid[0] && eq_have[0] && (eq_no_write[0] || eq_written[0]) && (!eq_complete[0] || completion_push);
-  assign eq_used = {1'b0, eq_valid[0]} + {1'b0, eq_valid[1]};
+  // A count never completes, so only the other entries hold room in the completion queue.
+  assign eq_used = {1'b0, eq_valid[0] && !(eq_have[0] && !eq_complete[0])} + {1'b0, eq_valid[1] && !(eq_have[1] && !eq_complete[1])};
+
+  // An end and a count from another connection can arrive in one cycle. The end takes the
+  // first free slot after the pop.
+  assign end_slot = end_pop ? eq_valid[1] : eq_valid[0];
+  assign count_slot = end_slot || end_push;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -643,7 +660,7 @@
       for (int i = 0; i < ENDQ_DEPTH; i++) begin
         if (snoop_hit[i]) begin
           have_n[i] = 1'b1;
-          complete_n[i] = snoop_complete[i];
+          complete_n[i] = snoop_entry_ok[i] && !eq_no_write[i];
           no_write_n[i] = no_write_n[i] || !snoop_entry_ok[i];
         end
         if (inst_fresh && eq_valid[i] && (eq_task[i] == inst_index)) begin
@@ -665,21 +682,20 @@
         complete_n = {1'b0, complete_n[1]};
       end
       if (end_push) begin
-        if (!valid_n[0]) begin
-          valid_n[0] = 1'b1;
-          have_n[0] = 1'b0;
-          sent_n[0] = 1'b0;
-          written_n[0] = 1'b0;
-          no_write_n[0] = inst_fresh && (inst_index == end_push_task);
-          complete_n[0] = 1'b0;
-        end else begin
-          valid_n[1] = 1'b1;
-          have_n[1] = 1'b0;
-          sent_n[1] = 1'b0;
-          written_n[1] = 1'b0;
-          no_write_n[1] = inst_fresh && (inst_index == end_push_task);
-          complete_n[1] = 1'b0;
-        end
+        valid_n[end_slot] = 1'b1;
+        have_n[end_slot] = 1'b0;
+        sent_n[end_slot] = 1'b0;
+        written_n[end_slot] = 1'b0;
+        no_write_n[end_slot] = inst_fresh && (inst_index == end_push_task);
+        complete_n[end_slot] = 1'b0;
+      end
+      if (count_push) begin
+        valid_n[count_slot] = 1'b1;
+        have_n[count_slot] = 1'b1;
+        sent_n[count_slot] = 1'b0;
+        written_n[count_slot] = 1'b0;
+        no_write_n[count_slot] = count_push_dropped;
+        complete_n[count_slot] = 1'b0;
       end
       eq_valid <= valid_n;
       eq_have <= have_n;
@@ -708,15 +724,13 @@
       value_n[0] = value_n[1];
     end
     if (end_push) begin
-      if (!(eq_valid[0] && !end_pop)) begin
-        task_n[0] = end_push_task;
-        conn_n[0] = s10_conn;
-        value_n[0] = end_push_addr;
-      end else begin
-        task_n[1] = end_push_task;
-        conn_n[1] = s10_conn;
-        value_n[1] = end_push_addr;
-      end
+      task_n[end_slot] = end_push_task;
+      conn_n[end_slot] = s10_conn;
+    end
+    if (count_push) begin
+      task_n[count_slot] = s9_task;
+      conn_n[count_slot] = s9_conn;
+      value_n[count_slot] = s9_count;
     end
     eq_task <= task_n;
     eq_conn <= conn_n;
@@ -728,20 +742,31 @@
   logic         entry_ok_valid;
   logic         tag_ok;
   logic         conn_ok;
-  logic         offset_ok;
   logic         bounds_ok;
   logic         update_hit;
-  logic         update_offset_ok;
   logic         update_complete;
+  logic [ENDQ_DEPTH-1:0] count_match;
+  logic [ENDQ_DEPTH-1:0] s8_pick;
+  logic [31:0]  count_before;
+  logic [31:0]  desired;
+  logic [32:0]  fit_a;
+  logic [32:0]  fit_b;
+  logic [32:0]  fit_c;
+  logic [32:0]  fit_sum;
+  logic [32:0]  fit_carry;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [34:0]  fit_total;              // only the bits from 2^33 up are read
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic         count_ok;
   logic [1:0]   error_conn_valid;
   logic [5:0]   error_conn [2];
   logic         undelineated;
 
   assign check_index = s8_ttt[8:0];
 
-  // A pending update is compared as an expected offset once read, else as an end address
-  // against the host address of this header, which the same read gives. The carry into the
-  // upper eight bits of the host address is added in cycle 9.
+  // A pending update that completes the task, or an end of the same task that waits for its
+  // read, makes the task a miss, as the read for this header shows. The carry into the upper
+  // eight bits of the host address is added in cycle 9.
   logic [31:0]  host_buffer_low;
 
   assign host_buffer_low = s8_inst_hit ? inst_lo[31:0] : entry_lo[31:0];
@@ -750,36 +775,72 @@
 
   always_comb begin
     update_hit = 1'b0;
-    update_offset_ok = 1'b0;
     update_complete = 1'b0;
     for (int i = 0; i < ENDQ_DEPTH; i++) begin
       if (eq_valid[i] && (eq_task[i] == check_index) && !eq_no_write[i]) begin
         if (eq_have[i]) begin
           update_hit = 1'b1;
-          update_offset_ok = (s8_offset == eq_value[i]);
           update_complete = eq_complete[i];
         end else if (snoop_hit[i] && snoop_entry_ok[i]) begin
           update_hit = 1'b1;
-          update_offset_ok = sum_equals(entry_lo[31:0], s8_offset, eq_value[i]);
-          update_complete = snoop_complete[i];
+          update_complete = 1'b1;
         end
       end
     end
   end
 
+  // A count that waits in the queue stands for the stored one. It is picked in cycle 7, so the
+  // select is a register when the entry arrives. The count of the task's last header entered
+  // the queue by then, because a connection's headers lie at least three words apart, and it
+  // stays there until after the write that the lookup read missed.
+  always_comb begin
+    for (int i = 0; i < ENDQ_DEPTH; i++) begin
+      count_match[i] = eq_valid[i] && eq_have[i] && !eq_complete[i] && !eq_no_write[i] && (eq_task[i] == s7_ttt[8:0]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    s8_pick <= end_pop ? {1'b0, count_match[1]} : count_match;
+  end
+
+  // COUNT
+  // The count is the bytes of the accepted Data-Outs. It must not pass the desired length, and
+  // the Data-Out that reaches it completes the task. Neither test forms the sum: count plus
+  // length plus the inverted desired length goes through one carry-save level, and the count
+  // fits where that total stays below 2^33.
+  always_comb begin
+    if (s8_inst_hit) begin
+      count_before = inst_hi[63:32];
+    end else if (s8_pick[1]) begin
+      count_before = eq_value[1];
+    end else if (s8_pick[0]) begin
+      count_before = eq_value[0];
+    end else begin
+      count_before = entry_hi[63:32];
+    end
+  end
+  assign desired = s8_inst_hit ? inst_hi[31:0] : entry_hi[31:0];
+  assign fit_a = {1'b0, count_before};
+  assign fit_b = {9'd0, s8_length};
+  assign fit_c = ~{1'b0, desired};
+  assign fit_sum = fit_a ^ fit_b ^ fit_c;
+  assign fit_carry = (fit_a & fit_b) | (fit_a & fit_c) | (fit_b & fit_c);
+  assign fit_total = {2'b00, fit_sum} + {1'b0, fit_carry, 1'b0};
+  assign count_ok = (fit_total[34:33] == 2'b00);
+  assign completes = sum_equals(count_before, {8'd0, s8_length}, desired);
+
+
   // The entry and the install bypass are checked side by side and the results selected.
   always_comb begin
     if (s8_inst_hit) begin
       entry_ok_valid = inst_lo[62];
       tag_ok = (inst_lo[55:40] == s8_ttt[24:9]);
       conn_ok = (inst_lo[61:56] == s8_conn);
-      offset_ok = (s8_offset == inst_hi[63:32]);
       bounds_ok = (s8_end_offset <= {1'b0, inst_hi[31:0]});
     end else begin
       entry_ok_valid = entry_lo[62] && !(update_hit && update_complete);
       tag_ok = (entry_lo[55:40] == s8_ttt[24:9]);
       conn_ok = (entry_lo[61:56] == s8_conn);
-      offset_ok = update_hit ? update_offset_ok : (s8_offset == entry_hi[63:32]);
       bounds_ok = (s8_end_offset <= {1'b0, entry_hi[31:0]});
     end
   end
@@ -801,7 +862,7 @@
       accept_status_next = ST_STALE_TAG;
     end else if (!conn_ok) begin
       accept_status_next = ST_WRONG_CONN;
-    end else if (!offset_ok) begin
+    end else if (!count_ok) begin
       accept_status_next = ST_OFFSET;
     end else if (!bounds_ok) begin
       accept_status_next = ST_BOUNDS;
@@ -870,7 +931,7 @@
     if (hist_hit) begin
       restore_pick = hist_pick;
     end else if (s9_restore_valid) begin
-      restore_pick = {1'b1, 1'b0, restore_cursor[48:40], restore_cursor[39:0]};
+      restore_pick = {1'b1, 1'b0, restore_cursor[49], restore_cursor[48:40], restore_cursor[39:0]};
     end else begin
       restore_pick = '0;
     end
@@ -881,13 +942,17 @@
 
   assign s9_host = {s9_host_high + {7'd0, s9_host_carry}, s9_host_low};
 
+  // The new count joins the end update queue a cycle after the decision, off the decision's path.
+  assign count_push = s9_valid && s9_accept && !s9_completes;
+  assign count_push_dropped = s9_dropped || install_hits_s9;
+
   // A change or an accepted header loads the live cursor at the end of cycle 9, when the
   // word before it has left the live cursor for the history or has no further use for it.
   assign reload = s9_valid && (s9_change || s9_accept);
 
   always_comb begin
     if (s9_accept) begin
-      load_base = {1'b1, s9_dropped || install_hits_s9, s9_task, s9_host};
+      load_base = {1'b1, s9_dropped || install_hits_s9, s9_completes, s9_task, s9_host};
     end else begin
       load_base = restore_pick;
     end
@@ -919,9 +984,8 @@
 
   assign install_hits_s10 = inst_fresh && s10_accept && (live.task_index == inst_index);
 
-  assign end_push = s10_valid && s10_end && s10_end_ok && base.open && !base.dropped && !install_hits_s10;
+  assign end_push = s10_valid && s10_end && s10_end_ok && base.open && base.completes && !base.dropped && !install_hits_s10;
   assign end_push_task = base.task_index;
-  assign end_push_addr = next.addr[31:0];
 
   // The leaving connection goes to the history at cycle 9 of the change word, which is also
   // the cursor write-back, so the write-back fields are the newest history entry.
@@ -981,7 +1045,7 @@
   end
 
   assign cursor_wb_conn = hist_conn[0];
-  assign cursor_wb = {hist[0].task_index, hist[0].addr};
+  assign cursor_wb = {hist[0].completes, hist[0].task_index, hist[0].addr};
 
   // The stream in the aligner is the cursor of the word before. After a change it has just
   // gone to the history. An accepted header never finds a stream, because the header words
--- a/rtl/lemongrass_ddp.sv
+++ b/rtl/lemongrass_ddp.sv
@@ -165,7 +165,7 @@
   logic         dl_restore_rejected;
   logic         dl_cursor_valid;
   logic [5:0]   dl_cursor_conn;
-  logic [48:0]  dl_cursor;
+  logic [49:0]  dl_cursor;
 
   // DIGEST COMPACTOR OUTPUTS
   logic         hd_error_valid;
@@ -205,7 +205,7 @@
   logic [3:0]   accept_status;
   logic         cursor_wb_valid;
   logic [5:0]   cursor_wb_conn;
-  logic [48:0]  cursor_wb;
+  logic [49:0]  cursor_wb;
   logic         admit_ok;
 
   // ROTATION BUFFER
