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
@@ -142,9 +142,10 @@
   localparam int AWQ_RESERVE = 4;
   localparam int ERRQ_DEPTH = 3;           // two responses and an error on offer
   localparam int CPLQ_DEPTH = 4;
-  // Ends of one connection lie at least three words apart, and a connection stays at least four
-  // cycles, so any four consecutive words hold two ends at most.
-  localparam int END_WINDOW = 11;         // words whose ends admission must leave room for
+  // A Data-Out pushes its count at the header or its end update at the end. The words that push
+  // lie at least three words apart in one connection, and a connection stays at least four
+  // cycles, so any four consecutive words push twice at most.
+  localparam int END_WINDOW = 11;         // words whose pushes admission must leave room for
   localparam int ENDS_IN_FLIGHT = END_WINDOW / 4 * 2 + ((END_WINDOW % 4 > 2) ? 2 : END_WINDOW % 4);
   localparam int ENDQ_DEPTH = ENDS_IN_FLIGHT + 2;
 
@@ -159,6 +160,7 @@
   typedef struct packed {
     logic         open;                   // inside the data of an accepted Data-Out
     logic         dropped;                // its task was installed again meanwhile
+    logic         completes;              // the count reaches the desired length with this Data-Out
     logic [8:0]   task_index;
     logic [39:0]  addr;
   } cursor_t;
@@ -260,6 +262,7 @@
 
   // LOOKUP PIPELINE, CYCLES 7 TO 10
   logic [3:0]   accept_status_next;
+  logic         completes;
   logic [32:0]  host_low;
   logic [7:0]   host_buffer_high;
   logic         lookup;
@@ -286,6 +289,7 @@
   logic         s8_ttt_reserved;
   logic [31:0]  s8_offset;
   logic [32:0]  s8_end_offset;
+  logic [23:0]  s8_length;
   logic         s8_seq_gap;
   logic         s8_inst_hit;
   logic         s8_dropped;
@@ -301,6 +305,8 @@
   logic [7:0]   s9_host_high;
   logic [39:0]  s9_host;
   logic [8:0]   s9_task;
+  logic         s9_completes;
+  logic [31:0]  s9_count;
   logic         s9_dropped;
   logic         s9_restore_valid;
 
@@ -314,7 +320,7 @@
   logic         s10_end_ok;
 
   // A connection change comes at most every four cycles, so one register holds the restored cursor.
-  logic [48:0]  restore_cursor;
+  logic [49:0]  restore_cursor;
 
   assign lookup = dl_valid && dl_header_done && (dl_opcode == OPCODE_DATA_OUT);
   assign lookup_inst_hit = inst_pending && (inst_index == dl_ttt[8:0]);
@@ -378,6 +384,7 @@
     s8_ttt_reserved <= s7_ttt_reserved;
     s8_offset <= s7_offset;
     s8_end_offset <= {1'b0, s7_offset} + {9'd0, s7_dsl};
+    s8_length <= s7_dsl;
     s8_seq_gap <= s7_seq_gap;
     s8_inst_hit <= s7_inst_hit;
     s8_dropped <= install_hits_s7;
@@ -389,6 +396,8 @@
     s9_host_carry <= host_low[32];
     s9_host_high <= host_buffer_high;
     s9_task <= s8_ttt[8:0];
+    s9_completes <= completes;
+    s9_count <= count_before + {8'd0, s8_length};
     s9_dropped <= s8_dropped || install_hits_s8;
     s9_restore_valid <= s8_restore_valid;
 
@@ -563,13 +572,14 @@
   end
 
   // END UPDATE QUEUE
-  // A placed Data-Out that ended with a good data digest reads its task entry again, because
-  // only the cursor survives a segment boundary. The value field holds the low end address
-  // until the head's read, then the new expected offset. A lookup read of the head's task
+  // An accepted Data-Out that leaves its task short of the desired length writes the new count
+  // at once, so its entry comes with its value. The Data-Out that reaches the desired length
+  // waits for its end with a good data digest, then reads its task entry again for the length,
+  // because only the cursor survives a segment boundary. A lookup read of the head's task
   // serves the head too. An entry leaves one cycle after its write, because a lookup read
   // issued in the cycle before the write is checked in the cycle after it and takes the value
-  // from the queue. Admission keeps room for every end in flight, so a push always finds a
-  // free slot.
+  // from the queue. Admission keeps room for every count and end in flight, so a push always
+  // finds a free slot.
   logic [ENDQ_DEPTH-1:0] eq_valid;
   logic [8:0]   eq_task [ENDQ_DEPTH];
   logic [5:0]   eq_conn [ENDQ_DEPTH];
@@ -584,14 +594,16 @@
 
   logic         end_push;
   logic [8:0]   end_push_task;
-  logic [31:0]  end_push_addr;
+  logic         count_push;
+  logic         count_push_dropped;
   logic         end_pop;
+  logic [ENDQ_DEPTH-1:0] eq_first_free;
+  logic [ENDQ_DEPTH-1:0] eq_second_free;
+  logic [ENDQ_DEPTH-1:0] count_push_at;
   logic [ENDQ_DEPTH-1:0] snoop_match;
   logic [ENDQ_DEPTH-1:0] snoop_hit;
   logic [ENDQ_DEPTH-1:0] snoop_entry_ok;
   logic         head_served;
-  logic [31:0]  head_expected;
-  logic         head_complete;
   logic         completion_push;
   logic         completion_room;
   logic         end_drained;
@@ -605,12 +617,9 @@
     end
   end
 
-  // Only the head takes a read. The entries behind it keep their end address, which a lookup
-  // of the same task compares against its own buffer address in cycle 8.
-  // Completion is found by comparing end addresses, which keeps the subtraction off the checks.
+  // Only the Data-Out that completes its task reads, and only at the head, so a read that
+  // finds the task completes it, unless the task was installed again before the read.
   assign head_served = snoop_hit[0];
-  assign head_expected = eq_value[0] - entry_lo[31:0];
-  assign head_complete = snoop_entry_ok[0] && sum_equals(entry_lo[31:0], entry_hi[31:0], eq_value[0]);
 
   assign end_read_request = eq_valid[0] && !eq_have[0] && !eq_read_sent[0];
   assign end_read_index = eq_task[0];
@@ -622,12 +631,16 @@
   assign completion_push = eq_valid[0] && eq_have[0] && eq_complete[0] && (eq_no_write[0] || eq_written[0]) && completion_room && end_drained;
   assign end_pop = eq_valid[0] && eq_have[0] && (eq_no_write[0] || eq_written[0]) && (!eq_complete[0] || completion_push);
 
-  // Flags and fields take a push at the same slot: the first one free after the pop.
+  // An end and a count from another connection can arrive in one cycle. The end takes the
+  // first slot free after the pop and the count the next one, in flags and fields alike.
   assign eq_kept = end_pop ? {1'b0, eq_valid[ENDQ_DEPTH-1:1]} : eq_valid;
 
   always_comb begin
     for (int i = 0; i < ENDQ_DEPTH; i++) begin
-      eq_push_at[i] = end_push && !eq_kept[i] && ((i == 0) || eq_kept[(i + ENDQ_DEPTH - 1) % ENDQ_DEPTH]);
+      eq_first_free[i] = !eq_kept[i] && ((i == 0) || eq_kept[(i + ENDQ_DEPTH - 1) % ENDQ_DEPTH]);
+      eq_second_free[i] = (i != 0) && eq_first_free[(i + ENDQ_DEPTH - 1) % ENDQ_DEPTH];
+      eq_push_at[i] = end_push && eq_first_free[i];
+      count_push_at[i] = count_push && (end_push ? eq_second_free[i] : eq_first_free[i]);
     end
   end
 
@@ -654,7 +667,7 @@
       complete_n = eq_complete;
       if (head_served) begin
         have_n[0] = 1'b1;
-        complete_n[0] = head_complete;
+        complete_n[0] = snoop_entry_ok[0] && !eq_no_write[0];
         no_write_n[0] = no_write_n[0] || !snoop_entry_ok[0];
       end
       for (int i = 0; i < ENDQ_DEPTH; i++) begin
@@ -685,13 +698,20 @@
           no_write_n[i] = inst_fresh && (inst_index == end_push_task);
           complete_n[i] = 1'b0;
         end
+        if (count_push_at[i]) begin
+          valid_n[i] = 1'b1;
+          have_n[i] = 1'b1;
+          sent_n[i] = 1'b0;
+          written_n[i] = 1'b0;
+          no_write_n[i] = count_push_dropped;
+          complete_n[i] = 1'b0;
+        end
       end
       // Only the head reads and writes, so the entries behind it keep these flags clear.
-      have_n[ENDQ_DEPTH-1:1] = '0;
       sent_n[ENDQ_DEPTH-1:1] = '0;
       written_n[ENDQ_DEPTH-1:1] = '0;
-      complete_n[ENDQ_DEPTH-1:1] = '0;
-      assert (!end_push || !eq_kept[ENDQ_DEPTH-1]);
+      assert (!(end_push || count_push) || !eq_kept[ENDQ_DEPTH-1]);
+      assert (!(end_push && count_push) || !eq_kept[ENDQ_DEPTH-2]);
       eq_valid <= valid_n;
       eq_have <= have_n;
       eq_read_sent <= sent_n;
@@ -709,7 +729,7 @@
     logic [5:0]   conn_q;
     logic [31:0]  value_q;
 
-    assign slot_load = eq_push_at[e] || (end_pop && (e < ENDQ_DEPTH - 1)) || ((e == 0) && head_served);
+    assign slot_load = eq_push_at[e] || count_push_at[e] || (end_pop && (e < ENDQ_DEPTH - 1)) || ((e == 0) && head_served);
 
     ddp_clock_gate u_slot_gate (
       .clk     (clk),
@@ -722,13 +742,16 @@
       if (eq_push_at[e]) begin
         task_q <= end_push_task;
         conn_q <= s10_conn;
-        value_q <= end_push_addr;
+      end else if (count_push_at[e]) begin
+        task_q <= s9_task;
+        conn_q <= s9_conn;
+        value_q <= s9_count;
       end else if (end_pop || (e != 0)) begin
         task_q <= eq_task[(e + 1) % ENDQ_DEPTH];
         conn_q <= eq_conn[(e + 1) % ENDQ_DEPTH];
         value_q <= eq_value[(e + 1) % ENDQ_DEPTH];
       end else begin
-        value_q <= head_expected;
+        value_q <= entry_hi[31:0];
       end
     end
 
@@ -742,32 +765,37 @@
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
   assign host_buffer_high = s8_inst_hit ? inst_lo[39:32] : entry_lo[39:32];
   assign host_low = {1'b0, host_buffer_low} + {1'b0, s8_offset};
 
-  // The newest entry of the task that counts is picked first, and then compared once: as an
-  // expected offset where the head has read, else as an end address against this read.
-  logic         update_read;
-  logic [31:0]  update_value;
-  logic         update_held_complete;
-
   // An entry of the checked task that waits matches this read exactly where the read is of
   // the checked task, so one index compare stands in for the compare of every entry.
   logic         lookup_read;
@@ -776,27 +804,61 @@
 
   always_comb begin
     update_hit = 1'b0;
-    update_read = 1'b0;
-    update_value = eq_value[0];
-    update_held_complete = 1'b0;
+    update_complete = 1'b0;
     for (int i = 0; i < ENDQ_DEPTH; i++) begin
       if (eq_valid[i] && (eq_task[i] == check_index) && !eq_no_write[i]) begin
         if (eq_have[i]) begin
           update_hit = 1'b1;
-          update_read = 1'b1;
-          update_value = eq_value[i];
-          update_held_complete = eq_complete[i];
+          update_complete = eq_complete[i];
         end else if (lookup_read && snoop_entry_ok[i]) begin
           update_hit = 1'b1;
-          update_read = 1'b0;
-          update_value = eq_value[i];
+          update_complete = 1'b1;
         end
       end
     end
   end
 
-  assign update_offset_ok = update_read ? (s8_offset == update_value) : sum_equals(entry_lo[31:0], s8_offset, update_value);
-  assign update_complete = update_read ? update_held_complete : sum_equals(entry_lo[31:0], entry_hi[31:0], update_value);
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
+    s8_pick <= end_pop ? (count_match >> 1) : count_match;
+  end
+
+  // COUNT
+  // The count is the bytes of the accepted Data-Outs. It must not pass the desired length, and
+  // the Data-Out that reaches it completes the task. Neither test forms the sum: count plus
+  // length plus the inverted desired length goes through one carry-save level, and the count
+  // fits where that total stays below 2^33.
+  // The newest count of the task is the one furthest from the head.
+  always_comb begin
+    count_before = entry_hi[63:32];
+    for (int i = 0; i < ENDQ_DEPTH; i++) begin
+      if (s8_pick[i]) begin
+        count_before = eq_value[i];
+      end
+    end
+    if (s8_inst_hit) begin
+      count_before = inst_hi[63:32];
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
 
   // The entry and the install bypass are checked side by side and the results selected.
   always_comb begin
@@ -804,13 +866,11 @@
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
@@ -832,7 +892,7 @@
       accept_status_next = ST_STALE_TAG;
     end else if (!conn_ok) begin
       accept_status_next = ST_WRONG_CONN;
-    end else if (!offset_ok) begin
+    end else if (!count_ok) begin
       accept_status_next = ST_OFFSET;
     end else if (!bounds_ok) begin
       accept_status_next = ST_BOUNDS;
@@ -901,7 +961,7 @@
     if (hist_hit) begin
       restore_pick = hist_pick;
     end else if (s9_restore_valid) begin
-      restore_pick = {1'b1, 1'b0, restore_cursor[48:40], restore_cursor[39:0]};
+      restore_pick = {1'b1, 1'b0, restore_cursor[49], restore_cursor[48:40], restore_cursor[39:0]};
     end else begin
       restore_pick = '0;
     end
@@ -912,13 +972,17 @@
 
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
@@ -950,9 +1014,8 @@
 
   assign install_hits_s10 = inst_fresh && s10_accept && (live.task_index == inst_index);
 
-  assign end_push = s10_valid && s10_end && s10_end_ok && base.open && !base.dropped && !install_hits_s10;
+  assign end_push = s10_valid && s10_end && s10_end_ok && base.open && base.completes && !base.dropped && !install_hits_s10;
   assign end_push_task = base.task_index;
-  assign end_push_addr = next.addr[31:0];
 
   // The leaving connection goes to the history at cycle 9 of the change word, which is also
   // the cursor write-back, so the write-back fields are the newest history entry.
@@ -1012,7 +1075,7 @@
   end
 
   assign cursor_wb_conn = hist_conn[0];
-  assign cursor_wb = {hist[0].task_index, hist[0].addr};
+  assign cursor_wb = {hist[0].completes, hist[0].task_index, hist[0].addr};
 
   // The stream in the aligner is the cursor of the word before. After a change it has just
   // gone to the history. An accepted header never finds a stream, because the header words
@@ -1840,7 +1903,7 @@
   // most one queue word and two beats, and the word leaving now counts with c1_valid. Whether
   // a queue word leaves at this edge is known next cycle, so the queue test is registered
   // both ways and picked then. The end update queue fills from slot 0, so one empty slot
-  // leaves room for the ends of the word now leaving and of the ten before it.
+  // leaves room for the counts and ends of the word now leaving and of the ten before it.
   logic [RB_WINDOW-1:0] left_history;
   logic [3:0]   left_fwq;
   logic [3:0]   left_rb;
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
