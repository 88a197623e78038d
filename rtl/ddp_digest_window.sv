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
  input  logic         unit_open,          // a record is open before the unit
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
  // Bytes are held only where the next word of the run fits beside them, so the held and the new bytes always
  // make one word, and a word goes out whole or is held whole.
  localparam int PACK = (WINDOW_BYTES - 16 < 16) ? WINDOW_BYTES - 16 : 16;
  localparam int HOLD = (PACK > 0) ? PACK : 1;

  // HELD BYTES AND MARKS
  // Ends sit on the boundaries between bytes, so boundary 0 is before the first held byte. An extra end is the
  // zero-byte placed_data_digest record right after the end on the same boundary.
  logic [7:0]    hold_byte [HOLD];
  logic          hold_start [HOLD];
  logic          hold_end [HOLD+1];
  logic          hold_extra [HOLD+1];
  logic [3:0]    hold_status [HOLD+1];
  logic [5:0]    hold_fill;
  logic [HOLD:0] fill_hot;
  logic          held;
  logic          held_open;

  // CHOICE
  // Both unit counts are added to the fill and compared ahead of the pick, which arrives late.
  logic          run_end;
  logic [5:0]    choice_total [2];
  logic          choice_keep [2];
  logic [HOLD:0] choice_hot [2];

  assign run_end = unit_valid & unit_run_end;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      choice_total[v] = hold_fill + (unit_valid ? {1'b0, unit_count[v]} : 6'd0);
      choice_keep[v] = unit_valid & ~run_end & (choice_total[v] <= 6'(PACK))
                     & ((choice_total[v] + {1'b0, next_count}) <= 6'd16);
      for (int t = 0; t <= HOLD; t++) begin
        choice_hot[v][t] = 1'b0;
        for (int h = 0; h <= HOLD; h++) begin
          if (t >= h) begin
            choice_hot[v][t] = choice_hot[v][t] | (fill_hot[h] & (unit_count[v] == 5'(t - h)));
          end
        end
      end
    end
  end

  logic [5:0]    total;
  logic          keep;
  logic [HOLD:0] keep_hot;

  assign total = unit_pick ? choice_total[1] : choice_total[0];
  assign keep = unit_pick ? choice_keep[1] : choice_keep[0];
  assign keep_hot = unit_pick ? choice_hot[1] : choice_hot[0];

  // MERGE
  // The fill is kept one-hot, so that every merged position is a plain AND-OR of the held and the new byte.
  logic [7:0] merge_byte [16];
  logic       merge_start [16];
  logic       merge_end [17];
  logic       merge_extra [17];
  logic [3:0] merge_status [17];
  logic       word_open;

  assign word_open = held ? held_open : unit_open;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      merge_byte[p] = 8'd0;
      merge_start[p] = 1'b0;
      for (int h = 0; h <= HOLD; h++) begin
        if (p < h) begin
          merge_byte[p] = merge_byte[p] | ({8{fill_hot[h]}} & hold_byte[p]);
          merge_start[p] = merge_start[p] | (fill_hot[h] & hold_start[p]);
        end else begin
          merge_byte[p] = merge_byte[p] | ({8{fill_hot[h]}} & unit_data[8*(p-h) +: 8]);
          merge_start[p] = merge_start[p] | (fill_hot[h] & unit_start[p-h]);
        end
      end
    end

    // A unit head end that meets a held end on the same boundary is the zero-byte record there.
    for (int b = 0; b <= 16; b++) begin
      merge_end[b] = 1'b0;
      merge_extra[b] = 1'b0;
      merge_status[b] = 4'd0;
      for (int h = 0; h <= HOLD; h++) begin
        if (b < h) begin
          merge_end[b] = merge_end[b] | (fill_hot[h] & hold_end[b]);
          merge_extra[b] = merge_extra[b] | (fill_hot[h] & hold_extra[b]);
          merge_status[b] = merge_status[b] | ({4{fill_hot[h]}} & hold_status[b]);
        end else if (b == h) begin
          merge_end[b] = merge_end[b] | (fill_hot[h] & (hold_end[b] | unit_head_end));
          merge_extra[b] = merge_extra[b]
                         | (fill_hot[h] & (hold_extra[b] | unit_head_extra | (hold_end[b] & unit_head_end)));
          merge_status[b] = merge_status[b] | ({4{fill_hot[h]}} & (hold_end[b] ? hold_status[b] : unit_head_status));
        end else begin
          merge_end[b] = merge_end[b] | (fill_hot[h] & unit_end[b-h-1]);
          merge_extra[b] = merge_extra[b] | (fill_hot[h] & unit_extra[b-h-1]);
          merge_status[b] = merge_status[b] | ({4{fill_hot[h]}} & unit_status[b-h-1]);
        end
      end
    end
  end

  // WORD MARKS
  // Ends are counted along the boundaries, an extra end counting as a second end on its boundary. The first end
  // closes the record open before the word. Where none was open, it closes the inner record, which then starts
  // at lane 0.
  logic [16:0] one_by;
  logic [16:0] two_by;
  logic [16:0] three_by;
  logic [16:0] first_hot;
  logic [16:0] second_hot;
  logic [15:0] last_start;
  logic        any_end;
  logic        two_ends;
  logic [4:0]  first_lane;
  logic [3:0]  first_status;
  logic [3:0]  second_status;
  logic [3:0]  start_lane;
  logic        word_start;
  logic        open_after;

  always_comb begin
    for (int b = 0; b <= 16; b++) begin
      if (b == 0) begin
        one_by[b] = merge_end[b];
        two_by[b] = merge_extra[b];
        three_by[b] = 1'b0;
        first_hot[b] = merge_end[b];
        second_hot[b] = merge_extra[b];
      end else begin
        one_by[b] = one_by[b-1] | merge_end[b];
        two_by[b] = two_by[b-1] | (one_by[b-1] & merge_end[b]) | merge_extra[b];
        three_by[b] = three_by[b-1] | (two_by[b-1] & merge_end[b]) | (one_by[b-1] & merge_extra[b]);
        first_hot[b] = merge_end[b] & ~one_by[b-1];
        second_hot[b] = (merge_end[b] & one_by[b-1] & ~two_by[b-1]) | (merge_extra[b] & ~one_by[b-1]);
      end
    end
    any_end = one_by[16];
    for (int p = 0; p < 16; p++) begin
      last_start[p] = merge_start[p];
      for (int b = p + 1; b <= 16; b++) begin
        last_start[p] = last_start[p] & ~merge_end[b];
      end
    end
    two_ends = two_by[16];

    first_lane = 5'd0;
    first_status = 4'd0;
    second_status = 4'd0;
    for (int b = 0; b <= 16; b++) begin
      first_lane = first_lane | ({5{first_hot[b]}} & 5'(b));
      first_status = first_status | ({4{first_hot[b]}} & merge_status[b]);
      second_status = second_status | ({4{second_hot[b] & ~merge_extra[b]}} & merge_status[b])
                    | ({4{second_hot[b] & merge_extra[b]}} & ST_PLACED_DDIGEST);
    end
    start_lane = 4'd0;
    for (int p = 0; p < 16; p++) begin
      start_lane = start_lane | ({4{last_start[p]}} & 4'(p));
    end
    word_start = |last_start;
    open_after = word_start | (word_open & ~any_end);
  end

  logic emit;

  assign emit = unit_valid & ~keep & ((total != 6'd0) | any_end);

  // CHECKS
  // A run's units fit one word, a word never needs a third end, and the open record seen by the compactor
  // follows the marks.
  logic       run_live;
  logic       run_open;
  logic [4:0] starts;

  always_comb begin
    starts = 5'd0;
    for (int p = 0; p < 16; p++) begin
      starts = starts + {4'd0, last_start[p]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_live <= 1'b0;
      run_open <= 1'b0;
    end else begin
      run_live <= unit_valid & ~unit_run_end;
      run_open <= open_after;
    end
  end

  always_ff @(posedge clk) begin
    assert (!held | unit_valid);
    if (unit_valid) begin
      assert (total <= 6'd16);
      assert (!three_by[16]);
      assert (word_open | !two_ends);
      assert (word_open | (total == 6'd0) | merge_start[0]);
      assert (starts <= 5'd1);
      assert (!run_live | (unit_open == run_open));
    end
  end

  // WINDOW UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_fill <= 6'd0;
      fill_hot <= {{HOLD{1'b0}}, 1'b1};
      held <= 1'b0;
      qw_valid <= 1'b0;
      // Held ends are reset because boundary 0 is read while the hold is empty.
      for (int j = 0; j <= HOLD; j++) begin
        hold_end[j] <= 1'b0;
        hold_extra[j] <= 1'b0;
      end
    end else begin
      held <= keep;
      hold_fill <= keep ? total : 6'd0;
      fill_hot <= keep ? keep_hot : {{HOLD{1'b0}}, 1'b1};
      for (int j = 0; j <= HOLD; j++) begin
        hold_end[j] <= keep & merge_end[j];
        hold_extra[j] <= keep & merge_extra[j];
      end
      qw_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    held_open <= word_open;
    for (int j = 0; j < HOLD; j++) begin
      hold_byte[j] <= merge_byte[j];
      hold_start[j] <= merge_start[j];
    end
    for (int j = 0; j <= HOLD; j++) begin
      hold_status[j] <= merge_status[j];
    end

    qw_conn <= unit_conn;
    for (int j = 0; j < 16; j++) begin
      qw_data[8*j +: 8] <= merge_byte[j];
    end
    qw_count <= total[4:0];
    qw_end <= word_open & any_end;
    qw_status <= first_status;
    qw_inner <= word_open ? two_ends : any_end;
    qw_inner_lane <= word_open ? first_lane : 5'd0;
    qw_inner_status <= word_open ? second_status : first_status;
    qw_start <= word_start;
    qw_start_lane <= start_lane;
  end

endmodule
