// Firmware queue pack window of the digest compactor.
module ddp_digest_window
  import ddp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // QUEUE UNIT OF ONE WORD
  // Marks and counts come for both outcomes of an accept decision. The pick arrives late and chooses only the
  // registered word. The early pick is the same choice where no decision is pending.
  input  logic         unit_valid,
  input  logic [5:0]   unit_conn,
  input  logic [127:0] unit_data,
  input  logic [4:0]   unit_count [2],
  input  logic         unit_pick,
  input  logic         unit_pick_early,
  input  logic         unit_pending,       // the pick is a decision of this word that changes its bytes
  input  logic         unit_open [2],      // a record is open before the unit
  input  logic         unit_head_end [2],
  input  logic [3:0]   unit_head_status [2],
  input  logic         unit_head_extra [2],
  input  logic [15:0]  unit_start [2],
  input  logic [15:0]  unit_end [2],
  input  logic [3:0]   unit_status [2][16],
  input  logic [15:0]  unit_extra [2],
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

  // MERGE
  // The fill is kept one-hot, so that every merged position is a plain AND-OR of the held and the new byte.
  logic [7:0] merge_byte [16];
  logic       merge_start [2][16];
  logic       merge_end [2][17];
  logic       merge_extra [2][17];
  logic [3:0] merge_status [2][17];
  logic       word_open [2];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      merge_byte[p] = 8'd0;
      for (int h = 0; h <= HOLD; h++) begin
        if (p < h) begin
          merge_byte[p] = merge_byte[p] | ({8{fill_hot[h]}} & hold_byte[p]);
        end else begin
          merge_byte[p] = merge_byte[p] | ({8{fill_hot[h]}} & unit_data[8*(p-h) +: 8]);
        end
      end
    end

    for (int v = 0; v < 2; v++) begin
      word_open[v] = held ? held_open : unit_open[v];
      for (int p = 0; p < 16; p++) begin
        merge_start[v][p] = 1'b0;
        for (int h = 0; h <= HOLD; h++) begin
          if (p < h) begin
            merge_start[v][p] = merge_start[v][p] | (fill_hot[h] & hold_start[p]);
          end else begin
            merge_start[v][p] = merge_start[v][p] | (fill_hot[h] & unit_start[v][p-h]);
          end
        end
      end

      // A unit head end that meets a held end on the same boundary is the zero-byte record there.
      for (int b = 0; b <= 16; b++) begin
        merge_end[v][b] = 1'b0;
        merge_extra[v][b] = 1'b0;
        merge_status[v][b] = 4'd0;
        for (int h = 0; h <= HOLD; h++) begin
          if (b < h) begin
            merge_end[v][b] = merge_end[v][b] | (fill_hot[h] & hold_end[b]);
            merge_extra[v][b] = merge_extra[v][b] | (fill_hot[h] & hold_extra[b]);
            merge_status[v][b] = merge_status[v][b] | ({4{fill_hot[h]}} & hold_status[b]);
          end else if (b == h) begin
            merge_end[v][b] = merge_end[v][b] | (fill_hot[h] & (hold_end[b] | unit_head_end[v]));
            merge_extra[v][b] = merge_extra[v][b]
                              | (fill_hot[h] & (hold_extra[b] | unit_head_extra[v]
                                                | (hold_end[b] & unit_head_end[v])));
            merge_status[v][b] = merge_status[v][b]
                               | ({4{fill_hot[h]}} & (hold_end[b] ? hold_status[b] : unit_head_status[v]));
          end else begin
            merge_end[v][b] = merge_end[v][b] | (fill_hot[h] & unit_end[v][b-h-1]);
            merge_extra[v][b] = merge_extra[v][b] | (fill_hot[h] & unit_extra[v][b-h-1]);
            merge_status[v][b] = merge_status[v][b] | ({4{fill_hot[h]}} & unit_status[v][b-h-1]);
          end
        end
      end
    end
  end

  // WORD MARKS
  // Ends are counted along the boundaries, an extra end counting as a second end on its boundary. The first end
  // closes the record open before the word. Where none was open, it closes the inner record, which then starts
  // at lane 0.
  logic [16:0] one_by [2];
  logic [16:0] two_by [2];
  logic [16:0] three_by [2];
  logic [16:0] first_hot [2];
  logic [16:0] second_hot [2];
  logic [15:0] last_start [2];
  logic        any_end [2];
  logic        two_ends [2];
  logic [4:0]  first_lane [2];
  logic [3:0]  first_status [2];
  logic [3:0]  second_status [2];
  logic [3:0]  start_lane [2];
  logic        word_start [2];
  logic        open_after [2];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      for (int b = 0; b <= 16; b++) begin
        if (b == 0) begin
          one_by[v][b] = merge_end[v][b];
          two_by[v][b] = merge_extra[v][b];
          three_by[v][b] = 1'b0;
          first_hot[v][b] = merge_end[v][b];
          second_hot[v][b] = merge_extra[v][b];
        end else begin
          one_by[v][b] = one_by[v][b-1] | merge_end[v][b];
          two_by[v][b] = two_by[v][b-1] | (one_by[v][b-1] & merge_end[v][b]) | merge_extra[v][b];
          three_by[v][b] = three_by[v][b-1] | (two_by[v][b-1] & merge_end[v][b])
                         | (one_by[v][b-1] & merge_extra[v][b]);
          first_hot[v][b] = merge_end[v][b] & ~one_by[v][b-1];
          second_hot[v][b] = (merge_end[v][b] & one_by[v][b-1] & ~two_by[v][b-1])
                           | (merge_extra[v][b] & ~one_by[v][b-1]);
        end
      end
      any_end[v] = one_by[v][16];
      two_ends[v] = two_by[v][16];
      for (int p = 0; p < 16; p++) begin
        last_start[v][p] = merge_start[v][p];
        for (int b = p + 1; b <= 16; b++) begin
          last_start[v][p] = last_start[v][p] & ~merge_end[v][b];
        end
      end

      first_lane[v] = 5'd0;
      first_status[v] = 4'd0;
      second_status[v] = 4'd0;
      for (int b = 0; b <= 16; b++) begin
        first_lane[v] = first_lane[v] | ({5{first_hot[v][b]}} & 5'(b));
        first_status[v] = first_status[v] | ({4{first_hot[v][b]}} & merge_status[v][b]);
        second_status[v] = second_status[v] | ({4{second_hot[v][b] & ~merge_extra[v][b]}} & merge_status[v][b])
                         | ({4{second_hot[v][b] & merge_extra[v][b]}} & ST_PLACED_DDIGEST);
      end
      start_lane[v] = 4'd0;
      for (int p = 0; p < 16; p++) begin
        start_lane[v] = start_lane[v] | ({4{last_start[v][p]}} & 4'(p));
      end
      word_start[v] = |last_start[v];
      open_after[v] = word_start[v] | (word_open[v] & ~any_end[v]);
    end
  end

  // PICK
  // A word is not held where its pending decision changes its bytes, so the hold takes the early pick.
  logic [5:0]    total;
  logic          keep;
  logic [HOLD:0] keep_hot;
  logic          emit;

  assign total = unit_pick ? choice_total[1] : choice_total[0];
  assign keep = ~unit_pending & (unit_pick_early ? choice_keep[1] : choice_keep[0]);
  assign keep_hot = unit_pick_early ? choice_hot[1] : choice_hot[0];
  assign emit = unit_valid & ~keep & ((total != 6'd0) | any_end[int'(unit_pick)]);

  // CHECKS
  // A run's units fit one word, a word never needs a third end, and the open record seen by the compactor
  // follows the marks.
  logic       run_live;
  logic       run_open;
  logic [4:0] starts;

  always_comb begin
    starts = 5'd0;
    for (int p = 0; p < 16; p++) begin
      starts = starts + {4'd0, last_start[int'(unit_pick)][p]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_live <= 1'b0;
      run_open <= 1'b0;
    end else begin
      run_live <= unit_valid & ~unit_run_end;
      run_open <= open_after[int'(unit_pick)];
    end
  end

  always_ff @(posedge clk) begin
    assert (!held | unit_valid);
    if (unit_valid) begin
      assert (total <= 6'd16);
      assert (!three_by[int'(unit_pick)][16]);
      assert (word_open[int'(unit_pick)] | !two_ends[int'(unit_pick)]);
      assert (word_open[int'(unit_pick)] | (total == 6'd0) | merge_start[int'(unit_pick)][0]);
      assert (starts <= 5'd1);
      assert (!run_live | (unit_open[int'(unit_pick)] == run_open));
      if (keep) begin
        assert (choice_total[int'(unit_pick)] == choice_total[int'(unit_pick_early)]);
        assert (word_open[int'(unit_pick)] == word_open[int'(unit_pick_early)]);
        for (int b = 0; b <= HOLD; b++) begin
          assert (merge_end[int'(unit_pick)][b] == merge_end[int'(unit_pick_early)][b]);
          assert (merge_extra[int'(unit_pick)][b] == merge_extra[int'(unit_pick_early)][b]);
          assert (!merge_end[int'(unit_pick)][b]
                  | (merge_status[int'(unit_pick)][b] == merge_status[int'(unit_pick_early)][b]));
        end
        for (int b = 0; b < HOLD; b++) begin
          assert (merge_start[int'(unit_pick)][b] == merge_start[int'(unit_pick_early)][b]);
        end
      end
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
      hold_fill <= keep ? (unit_pick_early ? choice_total[1] : choice_total[0]) : 6'd0;
      fill_hot <= keep ? keep_hot : {{HOLD{1'b0}}, 1'b1};
      for (int j = 0; j <= HOLD; j++) begin
        hold_end[j] <= keep & merge_end[int'(unit_pick_early)][j];
        hold_extra[j] <= keep & merge_extra[int'(unit_pick_early)][j];
      end
      qw_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    held_open <= word_open[int'(unit_pick_early)];
    for (int j = 0; j < HOLD; j++) begin
      hold_byte[j] <= merge_byte[j];
      hold_start[j] <= merge_start[int'(unit_pick_early)][j];
    end
    for (int j = 0; j <= HOLD; j++) begin
      hold_status[j] <= merge_status[int'(unit_pick_early)][j];
    end

    qw_conn <= unit_conn;
    for (int j = 0; j < 16; j++) begin
      qw_data[8*j +: 8] <= merge_byte[j];
    end
    qw_count <= total[4:0];
    qw_end <= word_open[int'(unit_pick)] & any_end[int'(unit_pick)];
    qw_status <= first_status[int'(unit_pick)];
    qw_inner <= word_open[int'(unit_pick)] ? two_ends[int'(unit_pick)] : any_end[int'(unit_pick)];
    qw_inner_lane <= word_open[int'(unit_pick)] ? first_lane[int'(unit_pick)] : 5'd0;
    qw_inner_status <= word_open[int'(unit_pick)] ? second_status[int'(unit_pick)] : first_status[int'(unit_pick)];
    qw_start <= word_start[int'(unit_pick)];
    qw_start_lane <= start_lane[int'(unit_pick)];
  end

endmodule
