// Firmware queue pack window of the digest compactor.
module ddp_digest_window
  import ddp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // QUEUE UNIT OF ONE WORD
  input  logic         unit_valid,
  input  logic [5:0]   unit_conn,
  input  logic [127:0] unit_data,
  input  logic [4:0]   unit_count [2],
  input  logic         unit_pick,
  input  logic         unit_head_end,
  input  logic [3:0]   unit_head_status,
  input  logic         unit_head_extra,
  input  logic [15:0]  unit_start,
  input  logic [15:0]  unit_end,
  input  logic [3:0]   unit_status [16],
  input  logic [15:0]  unit_extra,
  input  logic         unit_run_end,
  input  logic [4:0]   next_count,

  // QUEUE WORD
  output logic         qw_valid,
  output logic [5:0]   qw_conn,
  output logic [127:0] qw_data,
  output logic [4:0]   qw_count,
  output logic         qw_start,
  output logic [3:0]   qw_start_lane,
  output logic         qw_end,
  output logic [3:0]   qw_status,
  output logic         qw_inner,
  output logic [4:0]   qw_inner_lane,
  output logic [3:0]   qw_inner_status
);

  // SIZES
  // Bytes are held by choice up to WINDOW_BYTES with the incoming word. A record that starts and ends in
  // one word costs a word of its own, so the hold keeps room for a whole word behind it.
  localparam int PACK = (WINDOW_BYTES - 16 < 16) ? WINDOW_BYTES - 16 : 16;
  localparam int HOLD = 16;
  localparam int MERGE = HOLD + 16;

  // HELD BYTES AND MARKS
  // Ends sit on the boundaries between bytes, so boundary 0 is before the first held byte.
  logic [7:0]    hold_byte [HOLD];
  logic          hold_start [HOLD];
  logic          hold_end [HOLD+1];
  logic [3:0]    hold_status [HOLD+1];
  logic [5:0]    hold_fill;
  logic [HOLD:0] fill_hot;
  logic [5:0]    hold_conn;

  // The held bytes belong to a run that has ended and go out before the new word is merged
  logic       hold_ended;

  // A second end of an ended run goes out as a zero-byte word in the next free cycle
  logic       owed_valid;
  logic [5:0] owed_conn;
  logic [3:0] owed_status;
  logic       owed_emit;

  // MERGE
  // The fill is also kept one-hot, so that every merged position is a plain AND-OR of the held and the new byte.
  logic [7:0] merge_byte [MERGE];
  logic       merge_start [MERGE];
  logic       merge_end [MERGE+1];
  logic [3:0] merge_status [MERGE+1];
  logic       merge_extra [MERGE+1];
  logic [5:0] unit_bytes;
  logic [5:0] total;
  logic [16:0] below;
  logic       head_end;

  // Both unit counts are added to the fill and compared ahead of the pick, which arrives late.
  logic [5:0]  choice_bytes [2];
  logic [5:0]  choice_total [2];
  logic [5:0]  choice_word [2];
  logic [16:0] choice_below [2];
  logic        choice_due [2];
  logic        run_end;

  assign run_end = unit_valid & unit_run_end;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      choice_bytes[v] = unit_valid ? {1'b0, unit_count[v]} : 6'd0;
      choice_total[v] = hold_fill + choice_bytes[v];
      choice_word[v] = hold_ended ? hold_fill : choice_total[v];
      for (int b = 0; b <= 16; b++) begin
        choice_below[v][b] = choice_word[v] <= 6'(b);
      end
      choice_due[v] = (choice_total[v] != 6'd0)
                    & (run_end | (choice_total[v] > 6'(PACK)) | ((choice_total[v] + {1'b0, next_count}) > 6'd16));
    end
  end

  assign unit_bytes = unit_pick ? choice_bytes[1] : choice_bytes[0];
  assign total = unit_pick ? choice_total[1] : choice_total[0];
  assign below = unit_pick ? choice_below[1] : choice_below[0];
  assign head_end = unit_valid & ~hold_ended & unit_head_end;

  always_comb begin
    for (int p = 0; p < MERGE; p++) begin
      merge_byte[p] = 8'd0;
      merge_start[p] = 1'b0;
      for (int h = 0; h <= HOLD; h++) begin
        if (p < h) begin
          merge_byte[p] = merge_byte[p] | ({8{fill_hot[h]}} & hold_byte[p]);
          merge_start[p] = merge_start[p] | (fill_hot[h] & hold_start[p]);
        end else if (p - h < 16) begin
          merge_byte[p] = merge_byte[p] | ({8{fill_hot[h]}} & unit_data[8*(p-h) +: 8]);
          merge_start[p] = merge_start[p] | (fill_hot[h] & unit_valid & unit_start[p-h]);
        end
      end
    end

    // A unit head end that meets a held end on the same boundary is the second end there.
    for (int b = 0; b <= MERGE; b++) begin
      merge_end[b] = 1'b0;
      merge_status[b] = 4'd0;
      merge_extra[b] = 1'b0;
      for (int h = 0; h <= HOLD; h++) begin
        if (b < h) begin
          merge_end[b] = merge_end[b] | (fill_hot[h] & hold_end[b]);
          merge_status[b] = merge_status[b] | ({4{fill_hot[h]}} & hold_status[b]);
        end else if (b == h) begin
          merge_end[b] = merge_end[b] | (fill_hot[h] & (hold_end[b] | head_end));
          merge_status[b] = merge_status[b] | ({4{fill_hot[h]}} & (hold_end[b] ? hold_status[b] : unit_head_status));
          merge_extra[b] = merge_extra[b]
                         | (fill_hot[h] & unit_valid & ~hold_ended & ((hold_end[b] & unit_head_end) | unit_head_extra));
        end else if (b - h <= 16) begin
          merge_end[b] = merge_end[b] | (fill_hot[h] & unit_valid & unit_end[b-h-1]);
          merge_status[b] = merge_status[b] | ({4{fill_hot[h]}} & unit_status[b-h-1]);
          merge_extra[b] = merge_extra[b] | (fill_hot[h] & unit_valid & unit_extra[b-h-1]);
        end
      end
    end
  end

  // WORD SELECTION
  // A word carries at most one end and one start, and a start ends the record before it. A record that starts
  // and ends in one word therefore has its end sent at the head of the next word. Positions are compared as
  // thermometer codes (bit b set where the position is at most b), which keeps encoders and comparators off the
  // path into the hold.
  logic [16:0] end_ok;
  logic [16:0] first_end_at;
  logic [16:0] first_end_hot;
  logic [16:0] next_end_at;
  logic [16:0] first_start_at;
  logic [16:0] first_start_hot;
  logic [16:0] limit_at;
  logic [16:0] take_at;
  logic [16:0] take_hot;
  logic [16:0] shift_hot;
  logic        any_end;
  logic        start_first;
  logic        start_on_end;
  logic        extra_on_end;
  logic        take_next;
  logic        word_end;
  logic        word_start;
  logic [3:0]  word_status;
  logic [3:0]  start_lane;
  logic [4:0]  take;
  logic        defer_extra;
  logic        defer_end;
  logic [3:0]  defer_status;

  always_comb begin
    for (int b = 0; b <= 16; b++) begin
      end_ok[b] = merge_end[b] & ((b == 0) || !below[b-1]);
      limit_at[b] = below[b] | (b == 16);
    end
    for (int b = 0; b <= 16; b++) begin
      first_end_at[b] = end_ok[b];
      first_start_at[b] = merge_start[b] & ~below[b];
      next_end_at[b] = 1'b0;
      for (int k = 0; k < 16; k++) begin
        if (k < b) begin
          first_end_at[b] = first_end_at[b] | end_ok[k];
          first_start_at[b] = first_start_at[b] | (merge_start[k] & ~below[k]);
        end
      end
    end
    for (int b = 0; b <= 16; b++) begin
      for (int k = 1; k <= 16; k++) begin
        if (k <= b) begin
          next_end_at[b] = next_end_at[b] | (merge_end[k] & first_end_at[k-1]);
        end
      end
    end
    for (int b = 0; b <= 16; b++) begin
      first_end_hot[b] = first_end_at[b] & ((b == 0) || !first_end_at[b-1]);
      first_start_hot[b] = first_start_at[b] & ((b == 0) || !first_start_at[b-1]);
    end
    any_end = first_end_at[16];
    start_first = |(first_start_at & ~first_end_at);
    start_on_end = |(first_start_hot & first_end_hot);
    extra_on_end = 1'b0;
    word_status = 4'd0;
    for (int b = 0; b <= 16; b++) begin
      extra_on_end = extra_on_end | (first_end_hot[b] & merge_extra[b]);
      word_status = word_status | ({4{first_end_hot[b]}} & merge_status[b]);
    end

    take_next = any_end & ~start_first & start_on_end & ~extra_on_end;
    if (!any_end) begin
      take_at = limit_at;
    end else if (take_next) begin
      take_at = next_end_at | limit_at;
    end else begin
      take_at = first_end_at;
    end
    for (int b = 0; b <= 16; b++) begin
      take_hot[b] = take_at[b] & ((b == 0) || !take_at[b-1]);
    end
    word_end = any_end & ~start_first;
    defer_extra = word_end & ~take_next & extra_on_end;
    word_start = |(first_start_at & ~take_at);

    take = 5'd0;
    start_lane = 4'd0;
    defer_end = defer_extra;
    defer_status = 4'd0;
    for (int b = 0; b <= 16; b++) begin
      take = take | ({5{take_hot[b]}} & 5'(b));
      defer_end = defer_end | (take_hot[b] & merge_end[b] & ~(word_end & first_end_hot[b]));
      defer_status = defer_status | ({4{take_hot[b]}} & merge_status[b]);
    end
    for (int b = 0; b < 16; b++) begin
      start_lane = start_lane | ({4{first_start_hot[b]}} & 4'(b));
    end
    if (defer_extra) begin
      defer_status = ST_PLACED_DDIGEST;
    end
  end

  // EMIT OR HOLD
  // Bytes are held only while the next word of the run fits beside them, so a run mostly ends in one word.
  // Where it needs two, the rest waits in the hold and the next run's first word is held behind it.
  logic       emit;
  logic [5:0] left;
  logic [HOLD:0] left_hot;
  logic [MERGE:0] total_hot;
  logic [5:0] word_conn;

  assign emit = hold_ended | any_end | take_hot[16] | (unit_pick ? choice_due[1] : choice_due[0]);
  assign word_conn = (unit_valid & ~hold_ended) ? unit_conn : hold_conn;
  assign owed_emit = owed_valid & ~emit;

  always_comb begin
    for (int b = 0; b <= 16; b++) begin
      shift_hot[b] = emit ? take_hot[b] : (b == 0);
    end
  end

  // FILL UPDATE
  // The new fill is picked by the one-hot take from values formed beside the word selection. No subtractor or
  // decoder follows the take.
  always_comb begin
    for (int t = 0; t <= MERGE; t++) begin
      total_hot[t] = 1'b0;
      for (int h = 0; h <= HOLD; h++) begin
        if (t - h >= 0 && t - h <= 16) begin
          total_hot[t] = total_hot[t] | (fill_hot[h] & (unit_bytes == 6'(t - h)));
        end
      end
    end
    left = 6'd0;
    for (int l = 0; l <= HOLD; l++) begin
      left_hot[l] = 1'b0;
      for (int b = 0; b <= 16; b++) begin
        left_hot[l] = left_hot[l] | (shift_hot[b] & total_hot[l+b]);
      end
    end
    for (int b = 0; b <= 16; b++) begin
      left = left | ({6{shift_hot[b]}} & (total - 6'(b)));
    end
  end

  // HOLD SHIFT
  logic [7:0] shift_byte [HOLD];
  logic       shift_start [HOLD];
  logic       shift_end [HOLD+1];
  logic [3:0] shift_status [HOLD+1];

  always_comb begin
    for (int j = 0; j < HOLD; j++) begin
      shift_byte[j] = 8'd0;
      shift_start[j] = 1'b0;
      for (int b = 0; b <= 16; b++) begin
        if (j + b < MERGE) begin
          shift_byte[j] = shift_byte[j] | ({8{shift_hot[b]}} & merge_byte[j+b]);
          shift_start[j] = shift_start[j] | (shift_hot[b] & merge_start[j+b]);
        end
      end
    end
    for (int j = 0; j <= HOLD; j++) begin
      shift_end[j] = 1'b0;
      shift_status[j] = 4'd0;
      for (int b = 0; b <= 16; b++) begin
        if (j + b <= MERGE) begin
          shift_end[j] = shift_end[j] | (shift_hot[b] & merge_end[j+b]);
          shift_status[j] = shift_status[j] | ({4{shift_hot[b]}} & merge_status[j+b]);
        end
      end
    end
  end

  // A run ends in one word, and forced leftovers fit the hold.
  always_ff @(posedge clk) begin
    assert (left <= 6'(HOLD));
    assert (!hold_ended | (6'(take) == hold_fill));
    assert (!(hold_ended & defer_end & owed_valid & ~owed_emit));
  end

  // WINDOW UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_fill <= 6'd0;
      fill_hot <= {{HOLD{1'b0}}, 1'b1};
      hold_ended <= 1'b0;
      owed_valid <= 1'b0;
      qw_valid <= 1'b0;
      // Held ends are reset because boundary 0 is read while the hold is empty.
      for (int j = 0; j <= HOLD; j++) begin
        hold_end[j] <= 1'b0;
      end
    end else begin
      for (int j = 1; j <= HOLD; j++) begin
        hold_end[j] <= shift_end[j];
      end
      if (hold_ended) begin
        hold_end[0] <= unit_valid & unit_head_end;
      end else if (emit) begin
        hold_end[0] <= defer_end;
      end else begin
        hold_end[0] <= shift_end[0];
      end
      qw_valid <= owed_emit | (emit & ((take != 5'd0) | word_end | ~hold_ended | hold_end[0]));
      if (hold_ended & defer_end) begin
        owed_valid <= 1'b1;
      end else if (owed_emit) begin
        owed_valid <= 1'b0;
      end
      hold_fill <= left;
      fill_hot <= left_hot;
      if (hold_ended) begin
        hold_ended <= run_end & ((left != 6'd0) | unit_head_end);
      end else begin
        hold_ended <= run_end & ((left != 6'd0) | defer_end);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_valid) begin
      hold_conn <= unit_conn;
    end
    for (int j = 0; j < HOLD; j++) begin
      hold_byte[j] <= shift_byte[j];
      hold_start[j] <= shift_start[j];
    end
    for (int j = 1; j <= HOLD; j++) begin
      hold_status[j] <= shift_status[j];
    end
    if (hold_ended) begin
      hold_status[0] <= unit_head_status;
    end else if (emit) begin
      hold_status[0] <= defer_status;
    end else begin
      hold_status[0] <= shift_status[0];
    end

    if (hold_ended & defer_end) begin
      owed_conn <= hold_conn;
      owed_status <= defer_status;
    end

    qw_conn <= owed_emit ? owed_conn : word_conn;
    for (int j = 0; j < 16; j++) begin
      qw_data[8*j +: 8] <= merge_byte[j];
    end
    qw_count <= owed_emit ? 5'd0 : take;
    qw_start <= ~owed_emit & word_start;
    qw_start_lane <= start_lane;
    qw_end <= owed_emit | word_end;
    qw_status <= owed_emit ? owed_status : word_status;
    qw_inner <= 1'b0;
    qw_inner_lane <= 5'd0;
    qw_inner_status <= 4'd0;
  end

endmodule
