--- a/rtl/ddp_delineator.sv
+++ b/rtl/ddp_delineator.sv
@@ -92,7 +92,8 @@
   output logic [63:0]  mem_rdata_delineator,
 
   // EVENTS
-  output logic         ev_resync
+  output logic         ev_resync,
+  output logic         ev_marker_mismatch
 );
 
   localparam logic [23:0] LEFT_UNKNOWN = 24'hFFFFFF;
@@ -413,6 +414,21 @@
   logic [31:0]  offset_next;
   logic         word_clk;
 
+  // MARKER POINTER CHECK
+  logic         marker_valid;           // the word in cycle 6 carried a pointer
+  logic [4:0]   marker_pos;
+  logic [23:0]  marker_countdown;       // pointer less the bytes from the marker to the word's end
+  logic         marker_data_start;      // the word starts in the data side of a PDU
+  logic [4:0]   marker_data_from;       // first position after the header, 17 where none
+  logic [4:0]   marker_pdu_end;
+  logic         marker_fresh;           // a PDU starts at position 0
+  logic         marker_at_end;          // the PDU ends in the word, at or after the marker
+  logic         marker_beyond;          // the PDU runs past the word
+  logic [5:0]   marker_end_less_count;
+  logic [23:0]  marker_tail;            // padding and data digest after the section
+  logic [23:0]  marker_error;
+  logic         marker_differs;
+
   // CURSOR STAGE
   logic         cursor_stage;
   logic [5:0]   cursor_stage_conn;
@@ -1378,11 +1394,44 @@
 
   assign mem_rdata_delineator = ({64{ring_ack_ctx}} & ctx_read) | ({64{ring_ack_hdr}} & hdr_read);
 
+  // MARKER POINTER CHECK
+  // The pointer is checked in cycle 6 against the word's registered outputs and the state at
+  // its end, where it stands between the end of a header and the end of its PDU. The
+  // countdown counts from the end of the word, as do the bytes left of a PDU that runs past it.
+  assign marker_data_start = (dl_count == 5'd0) ? ((section >= SEC_DATA) & (section <= SEC_DDIGEST)) :
+                                                  ((dl_section[2:0] >= SEC_DATA) & (dl_section[2:0] <= SEC_DDIGEST));
+  assign marker_data_from = marker_data_start ? 5'd0 : dl_header_done ? 5'(dl_header_lane) + 5'd1 : 5'd17;
+  assign marker_pdu_end = dl_end ? 5'(dl_end_lane) + 5'd1 : 5'd0;
+  assign marker_fresh = (marker_pos == 5'd0) &
+                        ((dl_start & (dl_start_lane == 4'd0) & ~dl_resync_lane_valid) |
+                         ((dl_count == 5'd0) & (section == SEC_BHS) & (section_left == BHS_BYTES)));
+  assign marker_at_end = marker_fresh | (dl_end & (marker_data_from <= marker_pos) & (marker_pos <= marker_pdu_end));
+  assign marker_beyond = ~dl_end & ~marker_fresh & (marker_data_from <= marker_pos);
+
+  assign marker_end_less_count = {1'b0, marker_pdu_end} - {1'b0, dl_count};
+  assign marker_tail = {21'd0, dl_ddigest_en & (section != SEC_DDIGEST), (section == SEC_DATA) ? pad_bytes : 2'd0};
+
+  // Each bit of the countdown is checked against the bytes left plus the tail with the carry
+  // that the sum would have if the two were equal, so no carry chain is built.
+  always_comb begin
+    marker_error[0] = marker_countdown[0] ^ section_left[0] ^ marker_tail[0];
+    for (int i = 1; i < 24; i++) begin
+      marker_error[i] = marker_countdown[i] ^ section_left[i] ^ marker_tail[i] ^
+                        ((section_left[i - 1] & marker_tail[i - 1]) |
+                         ((section_left[i - 1] | marker_tail[i - 1]) & ~marker_countdown[i - 1]));
+    end
+  end
+
+  assign marker_differs = marker_at_end ? (marker_countdown != {{18{marker_end_less_count[5]}}, marker_end_less_count}) :
+                                          (marker_error != 24'd0);
+
   // OUTPUT REGISTERS
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dl_valid <= 1'b0;
       ev_resync <= 1'b0;
+      marker_valid <= 1'b0;
+      ev_marker_mismatch <= 1'b0;
       cursor_stage <= 1'b0;
       cursor_stage_conn <= 6'd0;
       dl_cursor_valid <= 1'b0;
@@ -1390,6 +1439,8 @@
     end else begin
       dl_valid <= mc_valid;
       ev_resync <= mc_valid & resync;
+      marker_valid <= mc_valid & mc_ptr_valid & ~mc_seq_gap;
+      ev_marker_mismatch <= marker_valid & (marker_at_end | marker_beyond) & marker_differs;
       cursor_stage <= cursor_read;
       cursor_stage_conn <= mc_conn;
       dl_cursor_valid <= cursor_stage;
@@ -1432,6 +1483,8 @@
     dl_restore_accepted <= restored_accepted;
     dl_restore_open <= restored_open;
     dl_restore_rejected <= restored_rejected;
+    marker_pos <= mc_ptr_pos;
+    marker_countdown <= pointer_countdown;
   end
 
 endmodule
--- a/rtl/ddp_ring.sv
+++ b/rtl/ddp_ring.sv
@@ -25,6 +25,7 @@
   input  logic         ev_resync,
   input  logic         ev_completion,
   input  logic         ev_write_error,
+  input  logic         ev_marker_mismatch,
 
   // MEMORY BUS
   output logic         mem_req,
@@ -82,6 +83,10 @@
   logic [7:0]   events;
   logic [7:0]   counter_clear;
   logic [31:0]  counter [8];
+  logic         mismatch_count_clear;
+  logic         mismatch_flag_clear;
+  logic [7:0]   mismatch_count;
+  logic         mismatch_flag;
 
   // RECEIVE
   assign frame_last = receiving & (bit_count == 6'd55);
@@ -239,6 +244,12 @@
     if (counter_select) begin
       result_next = counter[command_address[2:0]];
     end
+    if (command_address == 16'h0020) begin
+      result_next = {24'd0, mismatch_count};
+    end
+    if (command_address == 16'h0021) begin
+      result_next = {31'd0, mismatch_flag};
+    end
     if (window) begin
       result_next = held_high;
     end
@@ -344,4 +355,28 @@
     assign counter[i] = count;
   end
 
+  // MARKER MISMATCHES
+  // The count stops at 255 and the flag stays set until written. A mismatch in the cycle of a
+  // clear is kept, as in the counters above.
+  assign mismatch_count_clear = command_valid & command_write & (command_address == 16'h0020);
+  assign mismatch_flag_clear = command_valid & command_write & (command_address == 16'h0021);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mismatch_count <= 8'd0;
+      mismatch_flag <= 1'b0;
+    end else begin
+      if (mismatch_count_clear) begin
+        mismatch_count <= {7'd0, ev_marker_mismatch};
+      end else if (ev_marker_mismatch && (mismatch_count != 8'hFF)) begin
+        mismatch_count <= mismatch_count + 8'd1;
+      end
+      if (mismatch_flag_clear) begin
+        mismatch_flag <= ev_marker_mismatch;
+      end else if (ev_marker_mismatch) begin
+        mismatch_flag <= 1'b1;
+      end
+    end
+  end
+
 endmodule
--- a/rtl/lemongrass_ddp.sv
+++ b/rtl/lemongrass_ddp.sv
@@ -240,6 +240,7 @@
   logic         ev_placed;
   logic         ev_completion;
   logic         ev_write_error;
+  logic         ev_marker_mismatch;
 
   assign mem_ack = mem_ack_intake | mem_ack_delineator | mem_ack_placer;
   assign mem_rdata = mem_rdata_intake | mem_rdata_delineator | mem_rdata_placer;
@@ -392,7 +393,8 @@
     .init_done            (init_done_delineator),
     .mem_ack_delineator   (mem_ack_delineator),
     .mem_rdata_delineator (mem_rdata_delineator),
-    .ev_resync            (ev_resync)
+    .ev_resync            (ev_resync),
+    .ev_marker_mismatch   (ev_marker_mismatch)
   );
 
   ddp_digest_compactor u_digest_compactor (
@@ -592,6 +594,7 @@
     .ev_resync        (ev_resync),
     .ev_completion    (ev_completion),
     .ev_write_error   (ev_write_error),
+    .ev_marker_mismatch (ev_marker_mismatch),
     .mem_req          (mem_req),
     .mem_sel          (mem_sel),
     .mem_index        (mem_index),
