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
@@ -143,9 +143,11 @@
   localparam int AW_BITS = $clog2(AW_LINES);
   localparam int ERRQ_DEPTH = 3;           // two responses and an error on offer
   localparam int CPLQ_DEPTH = 4;
-  // Ends of one connection lie at least three words apart, and a connection stays at least four
-  // cycles, so any four consecutive words hold two ends at most.
-  localparam int END_WINDOW = 11;         // words whose ends admission must leave room for
+  // A placed Data-Out enters the end update queue once, with its count at the header or, where
+  // it completes its task, at its end. The words that enter lie at least three words apart in
+  // one connection, and a connection stays at least four cycles, so any four consecutive words
+  // enter twice at most.
+  localparam int END_WINDOW = 11;         // words whose entries admission must leave room for
   localparam int ENDS_IN_FLIGHT = END_WINDOW / 4 * 2 + ((END_WINDOW % 4 > 2) ? 2 : END_WINDOW % 4);
   localparam int ENDQ_DEPTH = ENDS_IN_FLIGHT + 2;
 
@@ -158,6 +160,7 @@
   } burst_t;
 
   typedef struct packed {
+    logic         completes;              // the count reaches the desired length with this Data-Out
     logic         open;                   // inside the data of an accepted Data-Out
     logic         dropped;                // its task was installed again meanwhile
     logic [8:0]   task_index;
@@ -177,13 +180,6 @@
     logic [3:0]   inner_status;
   } queue_word_t;
 
-  // a + b == c without a carry chain: every carry is known from the bits below it
-  function automatic logic sum_equals(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
-    logic [31:0] carry;
-    carry = {(a[30:0] & b[30:0]) | ((a[30:0] ^ b[30:0]) & ~c[30:0]), 1'b0};
-    return (a ^ b ^ c) == carry;
-  endfunction
-
   // INITIALIZATION
   logic        init_busy;
   logic [8:0]  init_index;
@@ -261,6 +257,8 @@
 
   // LOOKUP PIPELINE, CYCLES 7 TO 10
   logic [3:0]   accept_status_next;
+  logic         completes;
+  logic [31:0]  count_next;
   logic [32:0]  host_low;
   logic [7:0]   host_buffer_high;
   logic         lookup;
@@ -287,6 +285,7 @@
   logic         s8_ttt_reserved;
   logic [31:0]  s8_offset;
   logic [32:0]  s8_end_offset;
+  logic [23:0]  s8_length;
   logic         s8_seq_gap;
   logic         s8_inst_hit;
   logic         s8_dropped;
@@ -302,6 +301,8 @@
   logic [7:0]   s9_host_high;
   logic [39:0]  s9_host;
   logic [8:0]   s9_task;
+  logic         s9_completes;
+  logic [31:0]  s9_count;
   logic         s9_dropped;
   logic         s9_restore_valid;
 
@@ -312,14 +313,17 @@
   logic         s10_hdone;
   logic         s10_accept;
   logic         s10_end;
-  logic         s10_end_ok;
+  logic         pdu_end;
 
   // A connection change comes at most every four cycles, so one register holds the restored cursor.
-  logic [48:0]  restore_cursor;
+  logic [49:0]  restore_cursor;
 
   assign lookup = dl_valid && dl_header_done && (dl_opcode == OPCODE_DATA_OUT);
   assign lookup_inst_hit = inst_pending && (inst_index == dl_ttt[8:0]);
 
+  // The digest compactor reports an end in the header word before the decision.
+  assign pdu_end = pdu_end_valid && s9_valid && (pdu_end_conn == s9_conn) && (!s9_hdone || s9_accept);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       s7_valid <= 1'b0;
@@ -348,8 +352,7 @@
       s8_lookup <= s7_lookup;
       s9_accept <= s8_valid && s8_lookup && (accept_status_next == ST_PLACED);
       s10_accept <= s9_accept;
-      // The digest compactor reports an end in the header word before the decision.
-      s10_end <= pdu_end_valid && s9_valid && (pdu_end_conn == s9_conn) && (!s9_hdone || s9_accept);
+      s10_end <= pdu_end;
     end
   end
 
@@ -357,7 +360,6 @@
   logic         install_hits_s7;
   logic         install_hits_s8;
   logic         install_hits_s9;
-  logic         install_hits_s10;
 
   assign install_hits_s7 = inst_fresh && s7_lookup && (s7_ttt[8:0] == inst_index);
   assign install_hits_s8 = inst_fresh && s8_lookup && (s8_ttt[8:0] == inst_index);
@@ -379,6 +381,7 @@
     s8_ttt_reserved <= s7_ttt_reserved;
     s8_offset <= s7_offset;
     s8_end_offset <= {1'b0, s7_offset} + {9'd0, s7_dsl};
+    s8_length <= s7_dsl;
     s8_seq_gap <= s7_seq_gap;
     s8_inst_hit <= s7_inst_hit;
     s8_dropped <= install_hits_s7;
@@ -390,11 +393,12 @@
     s9_host_carry <= host_low[32];
     s9_host_high <= host_buffer_high;
     s9_task <= s8_ttt[8:0];
+    s9_completes <= completes;
+    s9_count <= count_next;
     s9_dropped <= s8_dropped || install_hits_s8;
     s9_restore_valid <= s8_restore_valid;
 
     s10_conn <= s9_conn;
-    s10_end_ok <= pdu_end_ddigest_ok;
   end
 
   logic restore_clk;
@@ -564,13 +568,14 @@
   end
 
   // END UPDATE QUEUE
-  // A placed Data-Out that ended with a good data digest reads its task entry again, because
-  // only the cursor survives a segment boundary. The value field holds the low end address
-  // until the head's read, then the new expected offset. A lookup read of the head's task
-  // serves the head too. An entry leaves one cycle after its write, because a lookup read
-  // issued in the cycle before the write is checked in the cycle after it and takes the value
-  // from the queue. Admission keeps room for every end in flight, so a push always finds a
-  // free slot.
+  // A count enters in cycle 9 with its value, so it only writes. The Data-Out that completes
+  // its task enters in cycle 9 of its last word, with a good data digest, and reads its task
+  // entry first, because only the cursor survives a segment boundary. The read gives the
+  // desired length, which the write puts in the count field and the completion record
+  // carries. A lookup read of the head's task serves the head too. An entry leaves one cycle
+  // after its write, because a lookup read issued in the cycle before the write is checked in
+  // the cycle after it and takes the value from the queue. Admission keeps room for every
+  // entry in flight, so a push always finds a free slot.
   logic [ENDQ_DEPTH-1:0] eq_valid;
   logic [8:0]   eq_task [ENDQ_DEPTH];
   logic [5:0]   eq_conn [ENDQ_DEPTH];
@@ -583,16 +588,15 @@
   logic [ENDQ_DEPTH-1:0] eq_kept;
   logic [ENDQ_DEPTH-1:0] eq_push_at;
 
+  logic         count_push;
   logic         end_push;
-  logic [8:0]   end_push_task;
-  logic [31:0]  end_push_addr;
+  logic         push;
+  logic [8:0]   push_task;
   logic         end_pop;
   logic [ENDQ_DEPTH-1:0] snoop_match;
   logic [ENDQ_DEPTH-1:0] snoop_hit;
   logic [ENDQ_DEPTH-1:0] snoop_entry_ok;
   logic         head_served;
-  logic [31:0]  head_expected;
-  logic         head_complete;
   logic         completion_push;
   logic         completion_room;
   logic         end_drained;
@@ -606,12 +610,9 @@
     end
   end
 
-  // Only the head takes a read. The entries behind it keep their end address, which a lookup
-  // of the same task compares against its own buffer address in cycle 8.
-  // Completion is found by comparing end addresses, which keeps the subtraction off the checks.
+  // Only an end reads, and only at the head. Its read completes the task where the task is
+  // still valid on the entry's connection and no install has cancelled the entry.
   assign head_served = snoop_hit[0];
-  assign head_expected = eq_value[0] - entry_lo[31:0];
-  assign head_complete = snoop_entry_ok[0] && sum_equals(entry_lo[31:0], entry_hi[31:0], eq_value[0]);
 
   assign end_read_request = eq_valid[0] && !eq_have[0] && !eq_read_sent[0];
   assign end_read_index = eq_task[0];
@@ -628,7 +629,7 @@
 
   always_comb begin
     for (int i = 0; i < ENDQ_DEPTH; i++) begin
-      eq_push_at[i] = end_push && !eq_kept[i] && ((i == 0) || eq_kept[(i + ENDQ_DEPTH - 1) % ENDQ_DEPTH]);
+      eq_push_at[i] = push && !eq_kept[i] && ((i == 0) || eq_kept[(i + ENDQ_DEPTH - 1) % ENDQ_DEPTH]);
     end
   end
 
@@ -655,7 +656,7 @@
       complete_n = eq_complete;
       if (head_served) begin
         have_n[0] = 1'b1;
-        complete_n[0] = head_complete;
+        complete_n[0] = snoop_entry_ok[0] && !eq_no_write[0];
         no_write_n[0] = no_write_n[0] || !snoop_entry_ok[0];
       end
       for (int i = 0; i < ENDQ_DEPTH; i++) begin
@@ -680,19 +681,19 @@
       for (int i = 0; i < ENDQ_DEPTH; i++) begin
         if (eq_push_at[i]) begin
           valid_n[i] = 1'b1;
-          have_n[i] = 1'b0;
+          have_n[i] = count_push;
           sent_n[i] = 1'b0;
           written_n[i] = 1'b0;
-          no_write_n[i] = inst_fresh && (inst_index == end_push_task);
+          no_write_n[i] = ahead.dropped;
           complete_n[i] = 1'b0;
         end
       end
       // Only the head reads and writes, so the entries behind it keep these flags clear.
-      have_n[ENDQ_DEPTH-1:1] = '0;
       sent_n[ENDQ_DEPTH-1:1] = '0;
       written_n[ENDQ_DEPTH-1:1] = '0;
       complete_n[ENDQ_DEPTH-1:1] = '0;
-      assert (!end_push || !eq_kept[ENDQ_DEPTH-1]);
+      assert (!push || !eq_kept[ENDQ_DEPTH-1]);
+      assert (!(count_push && end_push));
       eq_valid <= valid_n;
       eq_have <= have_n;
       eq_read_sent <= sent_n;
@@ -721,15 +722,15 @@
 
     always_ff @(posedge slot_clk) begin
       if (eq_push_at[e]) begin
-        task_q <= end_push_task;
-        conn_q <= s10_conn;
-        value_q <= end_push_addr;
+        task_q <= push_task;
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
 
@@ -739,65 +740,82 @@
   end
 
   // TASK CHECKS, CYCLE 8
-  logic [8:0]   check_index;
   logic         entry_ok_valid;
   logic         tag_ok;
   logic         conn_ok;
-  logic         offset_ok;
+  logic         count_ok;
   logic         bounds_ok;
-  logic         update_hit;
-  logic         update_offset_ok;
-  logic         update_complete;
   logic [1:0]   error_conn_valid;
   logic [5:0]   error_conn [2];
   logic         undelineated;
 
-  assign check_index = s8_ttt[8:0];
-
-  // A pending update is compared as an expected offset once read, else as an end address
-  // against the host address of this header, which the same read gives. The carry into the
-  // upper eight bits of the host address is added in cycle 9.
+  // The carry into the upper eight bits of the host address is added in cycle 9.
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
-  // An entry of the checked task that waits matches this read exactly where the read is of
-  // the checked task, so one index compare stands in for the compare of every entry.
-  logic         lookup_read;
-
-  assign lookup_read = entry_valid && !entry_ring && (entry_index == check_index);
+  // The newest waiting entry of the task decides, because a count includes every count before
+  // it and an end that completes the task is the last entry of the task. It is picked in
+  // cycle 7 and registered, so the count test of cycle 8 starts from registers: the count of
+  // a waiting count entry (0 otherwise), whether the count comes from the task entry instead,
+  // and whether an end waits. Every entry of the task has entered by cycle 7: a count enters
+  // in cycle 9 of its header word, an end in cycle 9 of its last word, and a connection's next
+  // header word lies at least three words after either. An entry that the port writes in
+  // cycle 7 leaves after cycle 8, and the read of cycle 6 did not see its write.
+  logic         pending_hit;
+  logic         pending_end;
+  logic [31:0]  pending_count;
+  logic         s8_entry_count;
+  logic         s8_end_waiting;
+  logic [31:0]  s8_pending_count;
 
   always_comb begin
-    update_hit = 1'b0;
-    update_read = 1'b0;
-    update_value = eq_value[0];
-    update_held_complete = 1'b0;
+    pending_hit = 1'b0;
+    pending_end = 1'b0;
+    pending_count = '0;
     for (int i = 0; i < ENDQ_DEPTH; i++) begin
-      if (eq_valid[i] && (eq_task[i] == check_index) && !eq_no_write[i]) begin
-        if (eq_have[i]) begin
-          update_hit = 1'b1;
-          update_read = 1'b1;
-          update_value = eq_value[i];
-          update_held_complete = eq_complete[i];
-        end else if (lookup_read && snoop_entry_ok[i]) begin
-          update_hit = 1'b1;
-          update_read = 1'b0;
-          update_value = eq_value[i];
-        end
+      if (eq_valid[i] && !eq_no_write[i] && (eq_task[i] == s7_ttt[8:0])) begin
+        pending_hit = 1'b1;
+        pending_end = !eq_have[i] || eq_complete[i];
+        pending_count = eq_value[i];
       end
     end
   end
 
-  assign update_offset_ok = update_read ? (s8_offset == update_value) : sum_equals(entry_lo[31:0], s8_offset, update_value);
-  assign update_complete = update_read ? update_held_complete : sum_equals(entry_lo[31:0], entry_hi[31:0], update_value);
+  always_ff @(posedge clk) begin
+    s8_entry_count <= !s7_inst_hit && !(pending_hit && !pending_end);
+    s8_end_waiting <= pending_hit && pending_end;
+    s8_pending_count <= (s7_inst_hit || !pending_hit || pending_end) ? 32'd0 : pending_count;
+  end
+
+  // COUNT
+  // The count of the accepted Data-Outs must not pass the desired length, and the Data-Out
+  // that reaches it completes the task. Count plus length plus the inverted desired length
+  // goes through one carry-save level, and the count fits where that total stays below 2^33.
+  // The total is exactly 2^33 - 1 where the sum equals the desired length, which the
+  // carry-save bits show without a carry chain.
+  logic [31:0]  count_before;
+  logic [31:0]  desired;
+  logic [32:0]  desired_inverted;
+  logic [32:0]  count_sum;
+  logic [32:0]  count_carry;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [34:0]  count_total;              // only the bits from 2^33 up are read
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  assign count_before = ({32{s8_entry_count}} & entry_hi[63:32]) | s8_pending_count;
+  assign desired = s8_inst_hit ? inst_hi[31:0] : entry_hi[31:0];
+  assign desired_inverted = ~{1'b0, desired};
+
+  assign count_sum = {1'b0, count_before} ^ {9'd0, s8_length} ^ desired_inverted;
+  assign count_carry = ({1'b0, count_before} & {9'd0, s8_length}) | (({1'b0, count_before} ^ {9'd0, s8_length}) & desired_inverted);
+  assign count_total = {2'b00, count_sum} + {1'b0, count_carry, 1'b0};
+  assign count_ok = (count_total[34:33] == 2'b00);
+  assign completes = ((count_sum ^ {count_carry[31:0], 1'b0}) == '1);
+  assign count_next = count_before + {8'd0, s8_length};
+
 
   // The entry and the install bypass are checked side by side and the results selected.
   always_comb begin
@@ -805,13 +823,11 @@
       entry_ok_valid = inst_lo[62];
       tag_ok = (inst_lo[55:40] == s8_ttt[24:9]);
       conn_ok = (inst_lo[61:56] == s8_conn);
-      offset_ok = (s8_offset == inst_hi[63:32]);
       bounds_ok = (s8_end_offset <= {1'b0, inst_hi[31:0]});
     end else begin
-      entry_ok_valid = entry_lo[62] && !(update_hit && update_complete);
+      entry_ok_valid = entry_lo[62] && !s8_end_waiting;
       tag_ok = (entry_lo[55:40] == s8_ttt[24:9]);
       conn_ok = (entry_lo[61:56] == s8_conn);
-      offset_ok = update_hit ? update_offset_ok : (s8_offset == entry_hi[63:32]);
       bounds_ok = (s8_end_offset <= {1'b0, entry_hi[31:0]});
     end
   end
@@ -833,7 +849,7 @@
       accept_status_next = ST_STALE_TAG;
     end else if (!conn_ok) begin
       accept_status_next = ST_WRONG_CONN;
-    end else if (!offset_ok) begin
+    end else if (!count_ok) begin
       accept_status_next = ST_OFFSET;
     end else if (!bounds_ok) begin
       accept_status_next = ST_BOUNDS;
@@ -875,6 +891,7 @@
   logic         hist_hit;
   cursor_t      base;
   cursor_t      next;
+  cursor_t      ahead;
   cursor_t      leaving;
   cursor_t      load_base;
   logic         reload;
@@ -887,11 +904,29 @@
   logic [3:0]   lane;
   logic [4:0]   end_lane;
 
+  // The history entry of the word's connection is found in cycle 8, because the end update
+  // queue's push hangs on the restored cursor in cycle 9. Only a change word restores, and
+  // its history stands unchanged from cycle 8, since changes lie at least four cycles apart.
+  logic [2:0]   hist_match;
+  logic [2:0]   s9_hist_pick;
+
+  always_comb begin
+    for (int i = 0; i < 3; i++) begin
+      hist_match[i] = hist_valid[i] && (hist_conn[i] == s8_conn);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    s9_hist_pick <= {hist_match[2] && !hist_match[1] && !hist_match[0], hist_match[1] && !hist_match[0], hist_match[0]};
+  end
+
+  // The pick is one-hot. It drives the base's priority select as the match did, so that the
+  // revision keeps the base's select logic.
   always_comb begin
     hist_hit = 1'b0;
     hist_pick = '0;
     for (int i = 2; i >= 0; i--) begin
-      if (hist_valid[i] && (hist_conn[i] == s9_conn)) begin
+      if (s9_hist_pick[i]) begin
         hist_hit = 1'b1;
         hist_pick = hist[i];
       end
@@ -902,7 +937,7 @@
     if (hist_hit) begin
       restore_pick = hist_pick;
     end else if (s9_restore_valid) begin
-      restore_pick = {1'b1, 1'b0, restore_cursor[48:40], restore_cursor[39:0]};
+      restore_pick = {restore_cursor[49], 1'b1, 1'b0, restore_cursor[48:40], restore_cursor[39:0]};
     end else begin
       restore_pick = '0;
     end
@@ -919,7 +954,7 @@
 
   always_comb begin
     if (s9_accept) begin
-      load_base = {1'b1, s9_dropped || install_hits_s9, s9_task, s9_host};
+      load_base = {s9_completes, 1'b1, s9_dropped || install_hits_s9, s9_task, s9_host};
     end else begin
       load_base = restore_pick;
     end
@@ -948,12 +983,28 @@
     end
   end
 
+  // The cursor that the word in cycle 9 finds in cycle 10
+  always_comb begin
+    if (reload) begin
+      ahead = load_base;
+    end else if (s10_valid) begin
+      ahead = next;
+    end else begin
+      ahead = live;
+      if (inst_fresh && (live.task_index == inst_index)) begin
+        ahead.dropped = 1'b1;
+      end
+    end
+  end
 
-  assign install_hits_s10 = inst_fresh && s10_accept && (live.task_index == inst_index);
-
-  assign end_push = s10_valid && s10_end && s10_end_ok && base.open && !base.dropped && !install_hits_s10;
-  assign end_push_task = base.task_index;
-  assign end_push_addr = next.addr[31:0];
+  // A placed Data-Out enters the end update queue once, in cycle 9: its count at the header
+  // where the count stays short of the desired length, else its end. One that an install
+  // cancelled enters marked as not to write, which keeps the install compare off the slot
+  // clock gates.
+  assign count_push = s9_accept && !s9_completes;
+  assign end_push = pdu_end && pdu_end_ddigest_ok && ahead.open && ahead.completes;
+  assign push = count_push || end_push;
+  assign push_task = ahead.task_index;
 
   // The leaving connection goes to the history at cycle 9 of the change word, which is also
   // the cursor write-back, so the write-back fields are the newest history entry.
@@ -978,16 +1029,13 @@
     end else begin
       s10_reload <= reload;
       s10_switch <= hist_push;
+      live <= ahead;
       if (reload) begin
         live_valid <= 1'b1;
         live_conn <= s9_conn;
-        live <= load_base;
       end else if (s10_valid) begin
         live_valid <= 1'b1;
         live_conn <= s10_conn;
-        live <= next;
-      end else if (inst_fresh && (live.task_index == inst_index)) begin
-        live.dropped <= 1'b1;
       end
       if (hist_push) begin
         hist_valid <= {hist_valid[1:0], 1'b1};
@@ -1013,7 +1061,7 @@
   end
 
   assign cursor_wb_conn = hist_conn[0];
-  assign cursor_wb = {hist[0].task_index, hist[0].addr};
+  assign cursor_wb = {hist[0].completes, hist[0].task_index, hist[0].addr};
 
   // The stream in the aligner is the cursor of the word before. After a change it has just
   // gone to the history. An accepted header never finds a stream, because the header words
@@ -1630,7 +1678,7 @@
       head_new <= 1'b0;
     end else begin
       drained_q <= !head_beats;
-      head_new <= end_pop || (end_push && !eq_valid[0]);
+      head_new <= end_pop || (push && !eq_valid[0]);
     end
   end
 
@@ -1860,7 +1908,7 @@
   // most one queue word and two beats, and the word leaving now counts with c1_valid. Whether
   // a queue word leaves at this edge is known next cycle, so the queue test is registered
   // both ways and picked then. The end update queue fills from slot 0, so one empty slot
-  // leaves room for the ends of the word now leaving and of the ten before it.
+  // leaves room for the entries of the word now leaving and of the ten before it.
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
