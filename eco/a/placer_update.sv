// Placer logic of ECO a on the base's own registers and nets: count, decision and end update queue.
module eco_a_placer_update
  import ddp_pkg::*;
#(
  // The tap search gives the base nets found for the values below, and which of them hold the
  // inverted value. Where a net is missing, the logic here computes the value from registers.
  parameter logic [40:0] TAP_FOUND = '0,
  parameter logic [40:0] TAP_INVERTED = '0
) (
  input  logic         clk,
  input  logic         restore_clk,
  input  logic         rst_n,

  // TAPS
  // 0 undelineated, 1 tag_ok, 2 conn_ok, 3 bounds_ok, 4 lookup_read, 5 head_served,
  // 6 end_push of the base, 7 end_pop, 8 install_hits_s9, 9 the no-write of an end push,
  // 10 end_read_grant, 11 end_write_grant, 12 to 19 task match against s8_ttt,
  // 20 to 27 snoop_entry_ok, 28 to 35 install hits on queue entries, 36 to 38 history
  // matches, 39 the table port free for the queue, 40 lookup
  input  logic [40:0]  tap,

  // LOOKUP PIPELINE
  input  logic [23:0]  s7_dsl,
  input  logic [8:0]   s7_ttt,               // bits 8 to 0
  input  logic         s8_valid,
  input  logic         s8_hdone,
  input  logic         s8_lookup,
  input  logic         s8_seq_gap,
  input  logic         s8_ttt_reserved,
  input  logic         s8_inst_hit,
  input  logic [24:0]  s8_ttt,
  input  logic [5:0]   s8_conn,
  input  logic [32:0]  s8_end_offset,
  input  logic         s9_valid,
  input  logic         s9_accept,
  input  logic         s9_change,
  input  logic         s9_dropped,
  input  logic         s9_restore_valid,
  input  logic [8:0]   s9_task,
  input  logic [5:0]   s9_conn,
  input  logic         s10_valid,
  input  logic [5:0]   s10_conn,
  input  logic         hd_valid,
  input  logic         hd_ok,
  input  logic [1:0]   error_conn_valid,
  input  logic [11:0]  error_conn,           // entries 1 and 0

  // TASK TABLE AND INSTALL
  input  logic [63:0]  entry_lo,
  input  logic [63:0]  entry_hi,
  input  logic         entry_valid,
  input  logic         entry_ring,
  input  logic [8:0]   entry_index,
  input  logic [104:40] inst_data,
  input  logic         ti_valid_q,
  input  logic         ti_ready_was,
  input  logic         init_idle,            // init_busy inverted
  input  logic         dl_valid,
  input  logic         dl_header_done,
  input  logic [5:0]   dl_opcode,

  // END UPDATE QUEUE
  input  logic [7:0]   eq_valid,
  input  logic         eq_have_head,
  input  logic         eq_complete_head,
  input  logic [7:0]   eq_no_write,
  input  logic         eq_read_sent_head,
  input  logic         eq_written_head,
  input  logic [71:0]  eq_task,
  input  logic [47:0]  eq_conn,
  input  logic [255:0] eq_value,

  // PLACEMENT CURSOR
  input  logic         live_valid,
  input  logic [8:0]   live_task,
  input  logic [2:0]   hist_valid,
  input  logic [17:0]  hist_conn,
  input  logic         dl_cursor_completes,

  // NEXT STATE OF BASE REGISTERS
  output logic [3:0]   accept_status_next,
  output logic         ev_placed_next,
  output logic         s9_accept_next,
  output logic [7:0]   eq_valid_next,
  output logic         eq_have_head_next,
  output logic         eq_complete_head_next,
  output logic [7:0]   eq_no_write_next,
  output logic         eq_read_sent_head_next,
  output logic         eq_written_head_next,
  output logic         head_new_next,
  output logic [7:0]   slot_load,
  output logic [71:0]  eq_task_next,
  output logic [47:0]  eq_conn_next,
  output logic [255:0] eq_value_next,
  output logic         cursor_wb_completes
);

  logic [40:0]  tapped;
  logic [40:0]  value;

  // TAPS OR OWN LOGIC
  logic         inst_fresh;
  logic [8:0]   inst_index;

  assign inst_fresh = ti_valid_q & ti_ready_was;
  assign inst_index = inst_data[104:96];
  assign tapped = tap ^ TAP_INVERTED;

  always_comb begin
    value = '0;
    value[0] = (error_conn_valid[0] & (error_conn[5:0] == s8_conn)) | (error_conn_valid[1] & (error_conn[11:6] == s8_conn));
    value[1] = s8_inst_hit ? (inst_data[55:40] == s8_ttt[24:9]) : (entry_lo[55:40] == s8_ttt[24:9]);
    value[2] = s8_inst_hit ? (inst_data[61:56] == s8_conn) : (entry_lo[61:56] == s8_conn);
    value[3] = s8_inst_hit ? (s8_end_offset <= {1'b0, inst_data[95:64]}) : (s8_end_offset <= {1'b0, entry_hi[31:0]});
    value[4] = entry_valid & ~entry_ring & (entry_index == s8_ttt[8:0]);
    value[5] = eq_valid[0] & ~eq_have_head & entry_valid & ~entry_ring & (entry_index == eq_task[8:0]);
    value[8] = inst_fresh & s9_accept & (s9_task == inst_index);
    value[9] = inst_fresh & (inst_index == live_task);
    for (int i = 0; i < 8; i++) begin
      value[12 + i] = (eq_task[9 * i +: 9] == s8_ttt[8:0]);
      value[20 + i] = entry_lo[62] & (entry_lo[61:56] == eq_conn[6 * i +: 6]);
      value[28 + i] = inst_fresh & eq_valid[i] & (eq_task[9 * i +: 9] == inst_index);
    end
    for (int i = 0; i < 3; i++) begin
      value[36 + i] = hist_valid[i] & (hist_conn[6 * i +: 6] == s9_conn);
    end
    value[40] = dl_valid & dl_header_done & (dl_opcode == OPCODE_DATA_OUT);
    for (int i = 0; i < 41; i++) begin
      if (TAP_FOUND[i]) begin
        value[i] = tapped[i];
      end
    end
    if (!TAP_FOUND[39]) begin
      value[39] = init_idle & ~value[40];
    end
    if (!TAP_FOUND[10]) begin
      value[10] = value[39] & eq_valid[0] & ~eq_have_head & ~eq_read_sent_head;
    end
    if (!TAP_FOUND[11]) begin
      value[11] = value[39] & ~(eq_valid[0] & ~eq_have_head & ~eq_read_sent_head) &
                  eq_valid[0] & eq_have_head & ~eq_no_write[0] & ~eq_written_head;
    end
  end

  logic         undelineated;
  logic         tag_ok;
  logic         conn_ok;
  logic         bounds_ok;
  logic         lookup_read;
  logic         head_served;
  logic         end_push_base;
  logic         end_pop;
  logic         install_hits_s9;
  logic         push_no_write;
  logic         end_read_grant;
  logic         end_write_grant;
  logic [7:0]   task_match;
  logic [7:0]   snoop_entry_ok;
  logic [7:0]   install_hits_entry;
  logic [2:0]   hist_match;

  assign undelineated = value[0];
  assign tag_ok = value[1];
  assign conn_ok = value[2];
  assign bounds_ok = value[3];
  assign lookup_read = value[4];
  assign head_served = value[5];
  assign end_push_base = value[6];
  assign end_pop = value[7];
  assign install_hits_s9 = value[8];
  assign push_no_write = value[9];
  assign end_read_grant = value[10];
  assign end_write_grant = value[11];
  assign task_match = value[19:12];
  assign snoop_entry_ok = value[27:20];
  assign install_hits_entry = value[35:28];
  assign hist_match = value[38:36];

  // NEW REGISTERS
  logic [23:0]  s8_length;
  logic [7:0]   s8_pick;
  logic         s9_completes;
  logic [31:0]  s9_count;
  logic [7:1]   eq_have_rest;
  logic [7:1]   eq_have_next_rest;
  logic         live_completes;
  logic [2:0]   hist_completes;
  logic         restore_completes;
  logic [7:0]   eq_have;

  assign eq_have = {eq_have_rest, eq_have_head};

  // COUNT, CYCLE 8
  // The newest count of the task in the queue stands for the stored one, and an install
  // in flight counts from zero. The install is tested on its own and selected at the end,
  // so the late install hit stays off the head of the count path.
  logic [31:0]  count_before;
  logic         entry_count_ok;
  logic         entry_completes;
  logic [31:0]  entry_count_after;
  logic         count_ok;
  logic         completes;
  logic [31:0]  count_after;

  // The priority of the pick is resolved on the selects, so the data goes through one AND-OR level.
  logic [7:0]   count_select;
  logic         entry_select;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      count_select[i] = s8_pick[i] && ((s8_pick >> (i + 1)) == 8'd0);
    end
    entry_select = (s8_pick == 8'd0);
    count_before = entry_select ? entry_hi[63:32] : 32'd0;
    for (int i = 0; i < 8; i++) begin
      count_before = count_before | (count_select[i] ? eq_value[32 * i +: 32] : 32'd0);
    end
  end

  eco_a_count_check u_count_check (
    .count_before (count_before),
    .length       (s8_length),
    .desired      (entry_hi[31:0]),
    .count_ok     (entry_count_ok),
    .completes    (entry_completes),
    .count_after  (entry_count_after)
  );

  assign count_ok = s8_inst_hit ? ({8'd0, s8_length} <= inst_data[95:64]) : entry_count_ok;
  assign completes = s8_inst_hit ? ({8'd0, s8_length} == inst_data[95:64]) : entry_completes;
  assign count_after = s8_inst_hit ? {8'd0, s8_length} : entry_count_after;

  // DECISION, CYCLE 8
  logic         update_hit;
  logic         update_complete;
  logic         entry_ok_valid;

  always_comb begin
    update_hit = 1'b0;
    update_complete = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (eq_valid[i] && task_match[i] && !eq_no_write[i]) begin
        if (eq_have[i]) begin
          update_hit = 1'b1;
          update_complete = (i == 0) ? eq_complete_head : 1'b0;
        end else if (lookup_read && snoop_entry_ok[i]) begin
          update_hit = 1'b1;
          update_complete = 1'b1;
        end
      end
    end
  end

  assign entry_ok_valid = s8_inst_hit ? inst_data[62] : (entry_lo[62] && !(update_hit && update_complete));

  // The checks before the count are settled first, so the count test and the bounds come last.
  logic         checks_stop;
  logic [3:0]   checks_status;

  always_comb begin
    checks_stop = 1'b1;
    if (s8_seq_gap) begin
      checks_status = ST_SEQ_GAP;
    end else if (hd_valid && !hd_ok) begin
      checks_status = ST_HDIGEST;
    end else if (undelineated) begin
      checks_status = ST_UNDELINEATED;
    end else if (!s8_lookup) begin
      checks_status = ST_OK;
    end else if (s8_ttt_reserved || !entry_ok_valid) begin
      checks_status = ST_TTT_MISS;
    end else if (!tag_ok) begin
      checks_status = ST_STALE_TAG;
    end else if (!conn_ok) begin
      checks_status = ST_WRONG_CONN;
    end else begin
      checks_stop = 1'b0;
      checks_status = bounds_ok ? ST_PLACED : ST_BOUNDS;
    end
  end

  assign accept_status_next = (checks_stop || count_ok) ? checks_status : ST_OFFSET;
  assign ev_placed_next = s8_valid && s8_hdone && !checks_stop && bounds_ok && count_ok;
  assign s9_accept_next = s8_valid && s8_lookup && !checks_stop && bounds_ok && count_ok;

  // PENDING COUNT PICK, CYCLE 7
  logic [7:0]   count_match;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      count_match[i] = eq_valid[i] && eq_have[i] && !((i == 0) && eq_complete_head) && !eq_no_write[i] &&
                       (eq_task[9 * i +: 9] == s7_ttt);
    end
  end

  always_ff @(posedge clk) begin
    s8_length <= s7_dsl;
    s8_pick <= end_pop ? (count_match >> 1) : count_match;
    s9_completes <= completes;
    s9_count <= count_after;
  end

  // END UPDATE QUEUE
  // An end push now needs the completing cursor, and a count push from cycle 9 takes the
  // next free slot when an end arrives in the same cycle.
  logic         end_push;
  logic         count_push;
  logic         count_push_dropped;
  logic [7:0]   eq_kept;
  logic [7:0]   first_free;
  logic [7:0]   second_free;
  logic [7:0]   push_at;
  logic [7:0]   count_push_at;

  assign end_push = end_push_base && live_completes;
  assign count_push = s9_valid && s9_accept && !s9_completes;
  assign count_push_dropped = s9_dropped || install_hits_s9;
  assign eq_kept = end_pop ? {1'b0, eq_valid[7:1]} : eq_valid;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      first_free[i] = !eq_kept[i] && ((i == 0) || eq_kept[(i + 7) % 8]);
      second_free[i] = (i != 0) && first_free[(i + 7) % 8];
      push_at[i] = end_push && first_free[i];
      count_push_at[i] = count_push && (end_push ? second_free[i] : first_free[i]);
    end
  end

  always_comb begin
    logic [7:0] valid_n;
    logic [7:0] have_n;
    logic [7:0] no_write_n;
    logic [7:0] complete_n;
    logic       sent_n;
    logic       written_n;
    valid_n = eq_valid;
    have_n = eq_have;
    no_write_n = eq_no_write;
    complete_n = {7'd0, eq_complete_head};
    sent_n = eq_read_sent_head;
    written_n = eq_written_head;
    if (head_served) begin
      have_n[0] = 1'b1;
      complete_n[0] = snoop_entry_ok[0] && !eq_no_write[0];
      no_write_n[0] = no_write_n[0] || !snoop_entry_ok[0];
    end
    no_write_n = no_write_n | install_hits_entry;
    if (end_read_grant) begin
      sent_n = 1'b1;
    end
    if (end_write_grant) begin
      written_n = 1'b1;
    end
    if (end_pop) begin
      valid_n = valid_n >> 1;
      have_n = have_n >> 1;
      no_write_n = no_write_n >> 1;
      complete_n = complete_n >> 1;
      sent_n = 1'b0;
      written_n = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      if (push_at[i]) begin
        valid_n[i] = 1'b1;
        have_n[i] = 1'b0;
        no_write_n[i] = push_no_write;
        complete_n[i] = 1'b0;
      end
      if (count_push_at[i]) begin
        valid_n[i] = 1'b1;
        have_n[i] = 1'b1;
        no_write_n[i] = count_push_dropped;
        complete_n[i] = 1'b0;
      end
    end
    if (push_at[0] || count_push_at[0]) begin
      sent_n = 1'b0;
      written_n = 1'b0;
    end
    eq_valid_next = valid_n;
    eq_have_head_next = have_n[0];
    eq_have_next_rest = have_n[7:1];
    eq_no_write_next = no_write_n;
    eq_complete_head_next = complete_n[0];
    eq_read_sent_head_next = sent_n;
    eq_written_head_next = written_n;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_have_rest <= '0;
    end else begin
      eq_have_rest <= eq_have_next_rest;
    end
  end

  assign head_new_next = end_pop || (end_push && !eq_valid[0]);

  // SLOTS
  // Every slot takes the one behind it at a pop, slot 0 also the entry when the head is served.
  // The value stays where an end is pushed.
  for (genvar e = 0; e < 8; e++) begin : g_slot
    localparam int NEXT = (e + 1) % 8;

    assign slot_load[e] = push_at[e] || count_push_at[e] || (end_pop && (e < 7)) || ((e == 0) && head_served);

    if (e == 0) begin : g_head
      // Without a pop, the head keeps its task and connection and takes the entry's count.
      always_comb begin
        if (push_at[0]) begin
          eq_task_next[8:0] = live_task;
          eq_conn_next[5:0] = s10_conn;
          eq_value_next[31:0] = eq_value[31:0];
        end else if (count_push_at[0]) begin
          eq_task_next[8:0] = s9_task;
          eq_conn_next[5:0] = s9_conn;
          eq_value_next[31:0] = s9_count;
        end else if (end_pop) begin
          eq_task_next[8:0] = eq_task[17:9];
          eq_conn_next[5:0] = eq_conn[11:6];
          eq_value_next[31:0] = eq_value[63:32];
        end else begin
          eq_task_next[8:0] = eq_task[8:0];
          eq_conn_next[5:0] = eq_conn[5:0];
          eq_value_next[31:0] = entry_hi[31:0];
        end
      end
    end else begin : g_rest
      for (genvar b = 0; b < 9; b++) begin : g_task
        eco_a_slot_bit u_bit (
          .push       (push_at[e]),
          .count_push (count_push_at[e]),
          .pushed     (live_task[b]),
          .counted    (s9_task[b]),
          .shifted    (eq_task[9 * NEXT + b]),
          .next       (eq_task_next[9 * e + b])
        );
      end
      for (genvar b = 0; b < 6; b++) begin : g_conn
        eco_a_slot_bit u_bit (
          .push       (push_at[e]),
          .count_push (count_push_at[e]),
          .pushed     (s10_conn[b]),
          .counted    (s9_conn[b]),
          .shifted    (eq_conn[6 * NEXT + b]),
          .next       (eq_conn_next[6 * e + b])
        );
      end
      for (genvar b = 0; b < 32; b++) begin : g_value
        eco_a_slot_bit u_bit (
          .push       (push_at[e]),
          .count_push (count_push_at[e]),
          .pushed     (eq_value[32 * e + b]),
          .counted    (s9_count[b]),
          .shifted    (eq_value[32 * NEXT + b]),
          .next       (eq_value_next[32 * e + b])
        );
      end
    end
  end

  // COMPLETING CURSOR BIT
  // The live cursor, its three history entries and the restored cursor carry whether the
  // Data-Out reaches the desired length. The newest history entry matches first.
  logic         hist_completes_pick;
  logic         restore_pick_completes;
  logic         load_completes;
  logic         reload;
  logic         hist_push;

  always_comb begin
    hist_completes_pick = 1'b0;
    for (int i = 2; i >= 0; i--) begin
      if (hist_match[i]) begin
        hist_completes_pick = hist_completes[i];
      end
    end
  end

  assign restore_pick_completes = (|hist_match) ? hist_completes_pick : (s9_restore_valid && restore_completes);
  assign load_completes = s9_accept ? s9_completes : restore_pick_completes;
  assign reload = s9_valid && (s9_change || s9_accept);
  assign hist_push = s9_valid && s9_change && (s10_valid || live_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_completes <= 1'b0;
    end else if (reload) begin
      live_completes <= load_completes;
    end
  end

  always_ff @(posedge clk) begin
    if (hist_push) begin
      hist_completes <= {hist_completes[1:0], live_completes};
    end
  end

  always_ff @(posedge restore_clk) begin
    restore_completes <= dl_cursor_completes;
  end

  assign cursor_wb_completes = hist_completes[0];

endmodule
