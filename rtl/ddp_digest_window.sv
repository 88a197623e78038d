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
  input  logic [4:0]   unit_count,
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
  output logic [3:0]   qw_status
);

  // SIZES
  // Bytes are held by choice up to WINDOW_BYTES with the incoming word. A record that starts and ends in
  // one word costs a word of its own, so the hold keeps room for a whole word behind it.
  localparam int PACK = (WINDOW_BYTES - 16 < 16) ? WINDOW_BYTES - 16 : 16;
  localparam int HOLD = 16;
  localparam int MERGE = HOLD + 16;

  // HELD BYTES AND MARKS
  // Ends sit on the boundaries between bytes, so boundary 0 is before the first held byte.
  logic [7:0] hold_byte [HOLD];
  logic       hold_start [HOLD];
  logic       hold_end [HOLD+1];
  logic [3:0] hold_status [HOLD+1];
  logic [5:0] hold_fill;
  logic [5:0] hold_conn;

  // The held bytes belong to a run that has ended and go out before the new word is merged
  logic       hold_ended;

  // A second end of an ended run goes out as a zero-byte word in the next free cycle
  logic       owed_valid;
  logic [5:0] owed_conn;
  logic [3:0] owed_status;
  logic       owed_emit;

  // MERGE
  logic [7:0] merge_byte [MERGE];
  logic       merge_start [MERGE];
  logic       merge_end [MERGE+1];
  logic [3:0] merge_status [MERGE+1];
  logic       merge_extra [MERGE+1];
  logic [5:0] unit_bytes;
  logic [5:0] total;
  logic [5:0] word_total;

  assign unit_bytes = unit_valid ? {1'b0, unit_count} : 6'd0;
  assign total = hold_fill + unit_bytes;
  assign word_total = hold_ended ? hold_fill : total;

  always_comb begin
    for (int p = 0; p < MERGE; p++) begin
      merge_byte[p] = 8'd0;
      merge_start[p] = 1'b0;
      for (int h = 0; h <= HOLD; h++) begin
        if (hold_fill == 6'(h)) begin
          if (p < h) begin
            merge_byte[p] = hold_byte[p];
            merge_start[p] = hold_start[p];
          end else if (p - h < 16) begin
            merge_byte[p] = unit_data[8*(p-h) +: 8];
            merge_start[p] = unit_valid & unit_start[p-h];
          end
        end
      end
    end

    // A unit head end that meets a held end on the same boundary is the second end there.
    for (int b = 0; b <= MERGE; b++) begin
      merge_end[b] = 1'b0;
      merge_status[b] = ST_OK;
      merge_extra[b] = 1'b0;
      for (int h = 0; h <= HOLD; h++) begin
        if (hold_fill == 6'(h)) begin
          if (b < h) begin
            merge_end[b] = hold_end[b];
            merge_status[b] = hold_status[b];
          end else if (b == h) begin
            merge_end[b] = hold_end[b] | (unit_valid & ~hold_ended & unit_head_end);
            merge_status[b] = hold_end[b] ? hold_status[b] : unit_head_status;
            merge_extra[b] = unit_valid & ~hold_ended & ((hold_end[b] & unit_head_end) | unit_head_extra);
          end else if (b - h <= 16) begin
            merge_end[b] = unit_valid & unit_end[b-h-1];
            merge_status[b] = unit_status[b-h-1];
            merge_extra[b] = unit_valid & unit_extra[b-h-1];
          end
        end
      end
    end
  end

  // WORD SELECTION
  // A word carries at most one end and one start, and a start ends the record before it. A record that starts
  // and ends in one word therefore has its end sent at the head of the next word.
  logic [5:0] first_end;
  logic [5:0] next_end;
  logic [5:0] first_start;
  logic [5:0] limit;
  logic [5:0] take;
  logic       word_end;
  logic       word_start;
  logic [3:0] word_status;
  logic       defer_extra;
  logic       defer_end;

  always_comb begin
    first_end = 6'd63;
    for (int b = 16; b >= 0; b--) begin
      if (merge_end[b] && (6'(b) <= word_total)) begin
        first_end = 6'(b);
      end
    end
    next_end = 6'd63;
    for (int b = MERGE; b >= 1; b--) begin
      if (merge_end[b] && (6'(b) > first_end)) begin
        next_end = 6'(b);
      end
    end
    first_start = 6'd63;
    for (int p = MERGE - 1; p >= 0; p--) begin
      if (merge_start[p] && (6'(p) < word_total)) begin
        first_start = 6'(p);
      end
    end
    limit = (word_total < 6'd16) ? word_total : 6'd16;

    word_end = first_end != 6'd63;
    word_status = merge_status[first_end];
    defer_extra = 1'b0;
    if (!word_end) begin
      take = limit;
    end else if (first_start < first_end) begin
      take = first_end;
      word_end = 1'b0;
    end else if ((first_start == first_end) && !merge_extra[first_end]) begin
      take = (next_end < limit) ? next_end : limit;
    end else begin
      take = first_end;
      defer_extra = merge_extra[first_end];
    end
    word_start = first_start < take;
    defer_end = defer_extra | (merge_end[take] & ~(word_end & (take == first_end)));
  end

  // EMIT OR HOLD
  // Bytes are held only while the next word of the run fits beside them, so a run mostly ends in one word.
  // Where it needs two, the rest waits in the hold and the next run's first word is held behind it.
  logic       run_end;
  logic       emit;
  logic [5:0] left;
  logic [5:0] word_conn;
  logic [3:0] defer_status;

  assign run_end = unit_valid & unit_run_end;
  assign emit = hold_ended | (first_end != 6'd63) | (take == 6'd16)
              | ((total != 6'd0) & (run_end | (total > 6'(PACK)) | ((total + {1'b0, next_count}) > 6'd16)));
  assign left = emit ? total - take : total;
  assign word_conn = (unit_valid & ~hold_ended) ? unit_conn : hold_conn;
  assign defer_status = defer_extra ? ST_PLACED_DDIGEST : merge_status[take];
  assign owed_emit = owed_valid & ~emit;

  // A run ends in one word, and forced leftovers fit the hold.
  always_ff @(posedge clk) begin
    assert (left <= 6'(HOLD));
    assert (!hold_ended | (take == hold_fill));
    assert (!(hold_ended & defer_end & owed_valid & ~owed_emit));
  end

  // WINDOW UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_fill <= 6'd0;
      hold_ended <= 1'b0;
      owed_valid <= 1'b0;
      qw_valid <= 1'b0;
    end else begin
      qw_valid <= owed_emit | (emit & ((take != 6'd0) | word_end | ~hold_ended | hold_end[0]));
      if (hold_ended & defer_end) begin
        owed_valid <= 1'b1;
      end else if (owed_emit) begin
        owed_valid <= 1'b0;
      end
      hold_fill <= left;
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
      hold_byte[j] <= emit ? merge_byte[(j + int'(take)) % MERGE] : merge_byte[j];
      hold_start[j] <= emit ? ((j + int'(take) < MERGE) && merge_start[j + int'(take)]) : merge_start[j];
    end
    for (int b = 0; b <= HOLD; b++) begin
      hold_end[b] <= emit ? ((b + int'(take) <= MERGE) && merge_end[b + int'(take)]) : merge_end[b];
      hold_status[b] <= emit ? merge_status[(b + int'(take)) % (MERGE + 1)] : merge_status[b];
    end
    if (hold_ended) begin
      hold_end[0] <= unit_valid & unit_head_end;
      hold_status[0] <= unit_head_status;
    end else if (emit) begin
      hold_end[0] <= defer_end;
      hold_status[0] <= defer_status;
    end

    if (hold_ended & defer_end) begin
      owed_conn <= hold_conn;
      owed_status <= defer_status;
    end

    qw_conn <= owed_emit ? owed_conn : word_conn;
    for (int j = 0; j < 16; j++) begin
      qw_data[8*j +: 8] <= merge_byte[j];
    end
    qw_count <= owed_emit ? 5'd0 : take[4:0];
    qw_start <= ~owed_emit & word_start;
    qw_start_lane <= first_start[3:0];
    qw_end <= owed_emit | word_end;
    qw_status <= owed_emit ? owed_status : word_status;
  end

endmodule
