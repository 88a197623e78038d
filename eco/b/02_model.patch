--- a/model/ddp_model_pkg.sv
+++ b/model/ddp_model_pkg.sv
@@ -245,6 +245,8 @@
     logic [31:0] last_pdu_seq;  // sequence number of the last PDU's first byte
     logic [31:0] last_hdigest_seq;  // its last header byte, or header digest byte where digests are on
     logic [31:0] last_end_seq;      // its last byte
+    logic [31:0] error_marker;      // the marker at this sequence number gets pointer_error added
+    int pointer_error;
 
     function new(ddp_conn_params params);
       this.params = params;
@@ -255,6 +257,7 @@
 
     function void push_byte(logic [7:0] value, int pointer);
       if (params.marker_en && next_seq == next_marker) begin
+        if (next_marker == error_marker) pointer += pointer_error;
         for (int copy = 0; copy < 2; copy++)
           for (int i = 0; i < 4; i++) pending.push_back(8'(pointer >> (24 - 8 * i)));
         next_seq += 8;
@@ -452,6 +455,9 @@
     int resyncs;
     int completion_count;
     int write_errors;
+    int marker_mismatches;
+    bit marker_flag;
+    int marker_compares[7];     // by section, 6 for a marker right before a PDU
 
     int current_segment;
     int current_byte;
@@ -478,6 +484,9 @@
       resyncs = 0;
       completion_count = 0;
       write_errors = 0;
+      marker_mismatches = 0;
+      marker_flag = 0;
+      foreach (marker_compares[s]) marker_compares[s] = 0;
     endfunction
 
     // Everything in flight is lost, so expectations restart empty
@@ -642,6 +651,12 @@
       bit whole_copy;
       state.marker[index] = value;
       state.marker_word[index] = longint'(current_segment) * 1024 + current_byte / 16;
+      // Revision B checks each copy that the marker compactor delivers: the first where it lies whole in
+      // one word, the second where it lies whole in a later word than the marker's first byte.
+      if (index == 3 && state.marker_word[0] == state.marker_word[3])
+        check_pointer(state, {state.marker[0], state.marker[1], state.marker[2], state.marker[3]});
+      if (index == 7 && state.marker_word[4] == state.marker_word[7] && state.marker_word[0] != state.marker_word[4])
+        check_pointer(state, {state.marker[4], state.marker[5], state.marker[6], state.marker[7]});
       if (index != 7) return;
       pointer = {state.marker[0], state.marker[1], state.marker[2], state.marker[3]};
 
@@ -664,6 +679,39 @@
       state.next_marker += 32'(state.interval);
     endfunction
 
+    // Revision B compares a pointer from the end of a header to the end of its PDU, both
+    // included, while the connection delineates.
+    function void check_pointer(ddp_conn_state state, logic [31:0] pointer);
+      int expected;
+      int kind;
+      if (state.mode != MODE_DELINEATE || state.restart_pending) return;
+      case (state.section)
+        SEC_BHS: begin
+          if (state.left != 48) return;
+          expected = 0;
+          kind = 6;
+        end
+        SEC_DATA: begin
+          expected = state.left + state.pad + (state.data_digest ? 4 : 0);
+          kind = SEC_DATA;
+        end
+        SEC_PAD: begin
+          expected = state.left + (state.data_digest ? 4 : 0);
+          kind = SEC_PAD;
+        end
+        SEC_DDIGEST: begin
+          expected = state.left;
+          kind = SEC_DDIGEST;
+        end
+        default: return;
+      endcase
+      marker_compares[kind]++;
+      if (pointer != 32'(expected)) begin
+        marker_mismatches++;
+        marker_flag = 1;
+      end
+    endfunction
+
     function void stream_byte(int conn, logic [7:0] value);
       ddp_conn_state state = conns[conn];
       case (state.mode)
