// Placer logic of ECO a on the base's own registers and nets: waiting count, count test, decision, queue flags and completing bit.
module eco_a_placer_update
  import ddp_pkg::*;
#(
  // The tap search gives the base nets found for the values below, and which of them hold the
  // inverted value. Where a net is missing, the logic here computes the value from registers.
  parameter logic [6:0]  TAP_FOUND = '0,
  parameter logic [6:0]  TAP_INVERTED = '0,
  // The polarity of the base's history match nets that the logic reads.
  parameter logic [2:0]  MATCH_INVERTED = '0
) (
  input  logic         clk,
  input  logic         restore_clk,
  input  logic         rst_n,

  // TAPS
  // 0 undelineated, 1 tag_ok, 2 conn_ok, 3 bounds_ok, 4 head_served, 5 end_pop,
  // 6 snoop_entry_ok of the head
  input  logic [6:0]   tap,

  // LOOKUP PIPELINE
  input  logic [8:0]   s7_ttt,               // bits 8 to 0
  input  logic [23:0]  s7_dsl,
  input  logic         s7_inst_hit,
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
  input  logic         s9_restore_valid,
  input  logic         s10_valid,
  input  logic         hd_valid,
  input  logic         hd_ok,
  input  logic [1:0]   error_conn_valid,
  input  logic [11:0]  error_conn,           // entries 1 and 0

  // TASK TABLE AND INSTALL
  input  logic [63:0]  entry_lo,
  input  logic [63:0]  entry_hi,
  input  logic [95:40] inst_data,

  // END UPDATE QUEUE
  input  logic [7:0]   eq_valid,
  input  logic         eq_have_head,
  input  logic         eq_complete_head,
  input  logic [7:0]   eq_no_write,
  input  logic [71:0]  eq_task,
  input  logic [5:0]   eq_conn_head,
  input  logic [255:0] eq_value,

  // PLACEMENT CURSOR
  input  logic         live_valid,
  input  logic         ahead_open,
  input  logic         pdu_end,              // next state of s10_end
  input  logic         pdu_end_ddigest_ok,
  input  logic [2:0]   hist_match,           // history matches against the connection in cycle 8
  input  logic         dl_cursor_completes,

  // NEXT STATE OF BASE REGISTERS AND NETS
  output logic [3:0]   accept_status_next,
  output logic         ev_placed_next,
  output logic         s9_accept_next,
  output logic         eq_have_head_next,
  output logic         eq_complete_head_next,
  output logic [31:0]  head_value_next,
  output logic         push,
  output logic [2:0]   hist_select,          // s9_hist_pick
  output logic [31:0]  count,                // s9_count
  output logic         cursor_wb_completes
);

  logic [6:0]   value;

  // TAPS OR OWN LOGIC
  always_comb begin
    value = '0;
    value[0] = (error_conn_valid[0] & (error_conn[5:0] == s8_conn)) | (error_conn_valid[1] & (error_conn[11:6] == s8_conn));
    value[1] = s8_inst_hit ? (inst_data[55:40] == s8_ttt[24:9]) : (entry_lo[55:40] == s8_ttt[24:9]);
    value[2] = s8_inst_hit ? (inst_data[61:56] == s8_conn) : (entry_lo[61:56] == s8_conn);
    value[3] = s8_end_offset <= {1'b0, s8_inst_hit ? inst_data[95:64] : entry_hi[31:0]};
    value[6] = entry_lo[62] & (entry_lo[61:56] == eq_conn_head);
    for (int i = 0; i < 7; i++) begin
      if (TAP_FOUND[i]) begin
        value[i] = tap[i] ^ TAP_INVERTED[i];
      end
    end
  end

  logic         undelineated;
  logic         tag_ok;
  logic         conn_ok;
  logic         bounds_ok;
  logic         head_served;
  logic         end_pop;
  logic         head_entry_ok;

  assign undelineated = value[0];
  assign tag_ok = value[1];
  assign conn_ok = value[2];
  assign bounds_ok = value[3];
  assign head_served = value[4];
  assign end_pop = value[5];
  assign head_entry_ok = value[6];

  // NEW REGISTERS
  logic [23:0]  s8_length;
  logic         s8_entry_count;
  logic         s8_end_waiting;
  logic [31:0]  s8_pending_count;
  logic         s9_completes;
  logic [31:0]  s9_count;
  logic [2:0]   s9_hist_pick;
  logic [7:1]   eq_have_rest;
  logic [7:0]   eq_have;
  logic         live_completes;
  logic [2:0]   hist_completes;
  logic         restore_completes;

  assign eq_have = {eq_have_rest, eq_have_head};
  assign count = s9_count;

  // PUSH POSITION
  logic         count_push;
  logic         end_push;
  logic         ahead_completes;
  logic [7:0]   eq_kept;
  logic [7:0]   eq_push_at;

  assign count_push = s9_accept && !s9_completes;
  assign end_push = pdu_end && pdu_end_ddigest_ok && ahead_open && ahead_completes;
  assign push = count_push || end_push;
  assign eq_kept = end_pop ? {1'b0, eq_valid[7:1]} : eq_valid;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      eq_push_at[i] = push && !eq_kept[i] && ((i == 0) || eq_kept[(i + 7) % 8]);
    end
  end

  // WAITING COUNT, CYCLE 7
  // The newest entry of the task that no install has cancelled. Its count is registered only
  // where it is a count and the install bypass does not apply, so that cycle 8 selects the
  // count by one AND-OR.
  logic [7:0]   task_match;
  logic [7:0]   task_newest;
  logic [7:0]   entry_end;
  logic [7:0]   count_newest;
  logic         pending_hit;
  logic         pending_end;
  logic [31:0]  pending_count;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      task_match[i] = eq_valid[i] && !eq_no_write[i] && (eq_task[9 * i +: 9] == s7_ttt);
      entry_end[i] = !eq_have[i] || ((i == 0) && eq_complete_head);
    end
    for (int i = 0; i < 8; i++) begin
      task_newest[i] = task_match[i] && ((task_match >> (i + 1)) == 8'd0);
      count_newest[i] = task_newest[i] && !entry_end[i] && !s7_inst_hit;
    end
    pending_count = '0;
    for (int i = 0; i < 8; i++) begin
      pending_count = pending_count | ({32{count_newest[i]}} & eq_value[32 * i +: 32]);
    end
  end

  assign pending_hit = (task_match != 8'd0);
  assign pending_end = ((task_newest & entry_end) != 8'd0);

  // COUNT TEST
  // Count plus length plus the inverted desired length goes through one carry-save level,
  // and the count fits where that total has no carry out of bit 32. The carry comes from a
  // tree of generate and propagate pairs, six levels deep. The total is exactly 2^33 - 1
  // where the sum equals the desired length, which the carry-save bits show without a carry
  // chain.
  logic [31:0]  count_before;
  logic [31:0]  desired;
  logic [32:0]  desired_inverted;
  logic [32:0]  count_sum;
  logic [32:0]  count_carry;
  logic         count_ok;
  logic         completes;
  logic [31:0]  count_next;

  assign count_before = ({32{s8_entry_count}} & entry_hi[63:32]) | s8_pending_count;
  assign desired = s8_inst_hit ? inst_data[95:64] : entry_hi[31:0];
  assign desired_inverted = ~{1'b0, desired};

  assign count_sum = {1'b0, count_before} ^ {9'd0, s8_length} ^ desired_inverted;
  assign count_carry = ({1'b0, count_before} & {9'd0, s8_length}) | (({1'b0, count_before} ^ {9'd0, s8_length}) & desired_inverted);
  assign completes = ((count_sum ^ {count_carry[31:0], 1'b0}) == '1);

  eco_a_carry_out u_count_fit (
    .sum   (count_sum),
    .carry ({count_carry[31:0], 1'b0}),
    .out   (count_ok)
  );

  // NEW COUNT
  // The low 24 bits add in a prefix tree of five levels, and the upper byte only increments,
  // selected by the carry out of the low bits.
  logic [4:0][23:0] low_generate;
  logic [4:0][23:0] low_propagate;
  logic [23:0]  low_carry;
  logic [7:0]   high_next;

  assign low_generate[0] = count_before[23:0] & s8_length;
  assign low_propagate[0] = count_before[23:0] ^ s8_length;

  always_comb begin
    for (int level = 1; level < 5; level++) begin
      for (int i = 0; i < 24; i++) begin
        low_generate[level][i] = low_generate[level - 1][i];
        low_propagate[level][i] = low_propagate[level - 1][i];
        if ((i >> (level - 1)) % 2 == 1) begin
          low_generate[level][i] = low_generate[level - 1][i] |
                                   (low_propagate[level - 1][i] & low_generate[level - 1][((i >> (level - 1)) << (level - 1)) - 1]);
          low_propagate[level][i] = low_propagate[level - 1][i] & low_propagate[level - 1][((i >> (level - 1)) << (level - 1)) - 1];
        end
      end
    end
    for (int i = 0; i < 24; i++) begin
      low_carry[i] = (i >= 16) ? (low_generate[4][i] | (low_propagate[4][i] & low_generate[4][15])) : low_generate[4][i];
    end
  end

  assign high_next = count_before[31:24] + 8'd1;
  assign count_next[0] = low_propagate[0][0];
  assign count_next[23:1] = low_propagate[0][23:1] ^ low_carry[22:0];
  assign count_next[31:24] = low_carry[23] ? high_next : count_before[31:24];

  // DECISION, CYCLE 8
  logic         entry_ok_valid;

  assign entry_ok_valid = s8_inst_hit ? inst_data[62] : (entry_lo[62] && !s8_end_waiting);

  always_comb begin
    if (s8_seq_gap) begin
      accept_status_next = ST_SEQ_GAP;
    end else if (hd_valid && !hd_ok) begin
      accept_status_next = ST_HDIGEST;
    end else if (undelineated) begin
      accept_status_next = ST_UNDELINEATED;
    end else if (!s8_lookup) begin
      accept_status_next = ST_OK;
    end else if (s8_ttt_reserved || !entry_ok_valid) begin
      accept_status_next = ST_TTT_MISS;
    end else if (!tag_ok) begin
      accept_status_next = ST_STALE_TAG;
    end else if (!conn_ok) begin
      accept_status_next = ST_WRONG_CONN;
    end else if (!count_ok) begin
      accept_status_next = ST_OFFSET;
    end else if (!bounds_ok) begin
      accept_status_next = ST_BOUNDS;
    end else begin
      accept_status_next = ST_PLACED;
    end
  end

  assign ev_placed_next = s8_valid && s8_hdone && (accept_status_next == ST_PLACED);
  assign s9_accept_next = s8_valid && s8_lookup && (accept_status_next == ST_PLACED);

  always_ff @(posedge clk) begin
    s8_length <= s7_dsl;
    s8_entry_count <= !s7_inst_hit && !(pending_hit && !pending_end);
    s8_end_waiting <= pending_hit && pending_end;
    s8_pending_count <= pending_count;
    s9_completes <= completes;
    s9_count <= count_next;
  end

  // QUEUE FLAGS
  // Entries behind the head now keep their have flag, which a count sets at its push.
  logic [7:0]   have_next;

  always_comb begin
    have_next = eq_have;
    if (head_served) begin
      have_next[0] = 1'b1;
    end
    if (end_pop) begin
      have_next = have_next >> 1;
    end
    for (int i = 0; i < 8; i++) begin
      if (eq_push_at[i]) begin
        have_next[i] = count_push;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_have_rest <= '0;
    end else begin
      eq_have_rest <= have_next[7:1];
    end
  end

  assign eq_have_head_next = have_next[0];
  assign eq_complete_head_next = !eq_push_at[0] && !end_pop &&
                                 (head_served ? (head_entry_ok && !eq_no_write[0]) : eq_complete_head);
  assign head_value_next = eq_push_at[0] ? s9_count : (end_pop ? eq_value[63:32] : entry_hi[31:0]);

  // HISTORY PICK
  logic [2:0]   match;

  assign match = hist_match ^ MATCH_INVERTED;

  always_ff @(posedge clk) begin
    s9_hist_pick <= {match[2] && !match[1] && !match[0], match[1] && !match[0], match[0]};
  end

  assign hist_select = s9_hist_pick;

  // COMPLETING CURSOR BIT
  // The live cursor, its three history entries and the restored cursor carry whether the
  // Data-Out reaches the desired length.
  logic         hist_pick_completes;
  logic         restore_pick_completes;
  logic         load_completes;
  logic         reload;
  logic         hist_push;

  always_comb begin
    hist_pick_completes = 1'b0;
    for (int i = 2; i >= 0; i--) begin
      if (s9_hist_pick[i]) begin
        hist_pick_completes = hist_completes[i];
      end
    end
  end

  assign restore_pick_completes = (s9_hist_pick != 3'd0) ? hist_pick_completes : (s9_restore_valid && restore_completes);
  assign load_completes = s9_accept ? s9_completes : restore_pick_completes;
  assign reload = s9_valid && (s9_change || s9_accept);
  assign ahead_completes = reload ? load_completes : live_completes;
  assign hist_push = s9_valid && s9_change && (s10_valid || live_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_completes <= 1'b0;
    end else begin
      live_completes <= ahead_completes;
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

// Carry out of bit 32 of a 33-bit sum of two words, from a tree of generate and propagate pairs.
module eco_a_carry_out (
  input  logic [32:0]  sum,
  input  logic [32:0]  carry,
  output logic         out
);

  logic [6:0][32:0] generate_level;
  logic [6:0][32:0] propagate_level;

  assign generate_level[0] = sum & carry;
  assign propagate_level[0] = sum | carry;

  always_comb begin
    int width;
    width = 33;
    for (int level = 1; level < 7; level++) begin
      generate_level[level] = '0;
      propagate_level[level] = '0;
      for (int i = 0; i < 33; i++) begin
        if (2 * i + 1 < width) begin
          generate_level[level][i] = generate_level[level - 1][2 * i + 1] |
                                     (propagate_level[level - 1][2 * i + 1] & generate_level[level - 1][2 * i]);
          propagate_level[level][i] = propagate_level[level - 1][2 * i + 1] & propagate_level[level - 1][2 * i];
        end else if (2 * i < width) begin
          generate_level[level][i] = generate_level[level - 1][2 * i];
          propagate_level[level][i] = propagate_level[level - 1][2 * i];
        end
      end
      width = (width + 1) / 2;
    end
  end

  assign out = !generate_level[6][0];

endmodule
