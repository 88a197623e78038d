--- a/model/ddp_model_pkg.sv
+++ b/model/ddp_model_pkg.sv
@@ -366,7 +366,7 @@
     logic [15:0] tag;
     int conn;
     logic [31:0] desired;
-    logic [31:0] expected;
+    logic [31:0] expected;      // bytes of the accepted Data-Outs
     int install_id;
   endclass
 
@@ -421,6 +421,7 @@
     int install_id;
     logic [31:0] offset;
     logic [39:0] cursor;
+    bit completes;              // the count reaches the desired length with this Data-Out
     bit update_dropped;
     bit probe_pending;
     ddp_probe probe;
@@ -434,6 +435,7 @@
     ddp_install installs[$];
     ddp_record records[64][$];
     logic [7:0] host[logic [39:0]];
+    logic [7:0] host_before[logic [39:0]][$];   // bytes that a later Data-Out placed over
     int host_owner[logic [39:0]];
     logic [63:0] completions[$];
     int completion_installs[$];
@@ -736,6 +738,8 @@
               state.probe.address = state.cursor;
               probes.push_back(state.probe);
             end
+            if (host.exists(state.cursor) && host[state.cursor] !== value)
+              host_before[state.cursor].push_back(host[state.cursor]);
             host[state.cursor] = value;
             host_owner[state.cursor] = state.install_id;
             state.cursor++;
@@ -775,6 +779,7 @@
       ddp_task_entry entry;
       logic [31:0] ttt;
       logic [32:0] end_offset;
+      logic [32:0] count;
 
       if (digest_error) begin
         header_digest_errors++;
@@ -800,10 +805,11 @@
         state.task_index = int'(ttt[8:0]);
         entry = tasks[state.task_index];
         end_offset = {1'b0, state.offset} + 33'(state.dsl);
+        count = {1'b0, entry.expected} + 33'(state.dsl);
         if (!entry.valid || ttt[31:25] != 0) state.status = ST_TTT_MISS;
         else if (ttt[24:9] != entry.tag) state.status = ST_STALE_TAG;
         else if (entry.conn != conn) state.status = ST_WRONG_CONNECTION;
-        else if (state.offset != entry.expected) state.status = ST_OFFSET;
+        else if (count > {1'b0, entry.desired}) state.status = ST_OFFSET;
         else if (end_offset > {1'b0, entry.desired}) state.status = ST_BOUNDS;
         else state.status = ST_PLACED;
         if (state.status == ST_PLACED) begin
@@ -811,6 +817,8 @@
           state.install_id = entry.install_id;
           state.cursor = entry.buffer + 40'(state.offset);
           state.update_dropped = 0;
+          state.completes = count == {1'b0, entry.desired};
+          if (!state.completes) entry.expected = count[31:0];
           placed_accepted++;
           state.record.status_mask = 1 << ST_PLACED;
           close_record(state);
@@ -868,14 +876,12 @@
           close_record(state);
         end else begin
           placed_good++;
-          if (!state.update_dropped) begin
-            entry.expected = state.offset + 32'(state.dsl);
-            if (entry.expected == entry.desired) begin
-              completions.push_back({entry.desired, 4'd0, 4'd0, 2'd0, 6'(conn), 7'd0, 9'(state.task_index)});
-              completion_installs.push_back(entry.install_id);
-              completion_count++;
-              entry.valid = 0;
-            end
+          if (!state.update_dropped && state.completes) begin
+            entry.expected = entry.desired;
+            completions.push_back({entry.desired, 4'd0, 4'd0, 2'd0, 6'(conn), 7'd0, 9'(state.task_index)});
+            completion_installs.push_back(entry.install_id);
+            completion_count++;
+            entry.valid = 0;
           end
         end
       end else if (state.data_out) begin
@@ -895,6 +901,12 @@
       return records[conn].size();
     endfunction
 
+    function bit placed_before(logic [39:0] address, logic [7:0] value);
+      if (!host_before.exists(address)) return 0;
+      foreach (host_before[address][i]) if (host_before[address][i] === value) return 1;
+      return 0;
+    endfunction
+
     function int install_of(logic [39:0] address);
       if (!host_owner.exists(address)) return -1;
       return host_owner[address];
