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
  // Held bytes never need more than one word, so a window above 32 bytes holds no more than 32.
  localparam int HOLD = (WINDOW_BYTES - 16 < 16) ? WINDOW_BYTES - 16 : 16;
  localparam int MERGE = HOLD + 16;
  localparam bit FULL_PACK = WINDOW_BYTES >= 32;
  localparam int INDEX = $clog2(MERGE);

  // WINDOW STATE
  logic [7:0] hold_byte [HOLD];
  logic       hold_start [HOLD];
  logic       hold_end [HOLD];
  logic [3:0] hold_status [HOLD];
  logic       hold_extra [HOLD];
  logic [5:0] hold_fill;
  logic [5:0] hold_conn;
  logic       hold_ended;
  logic       head_end;
  logic [3:0] head_status;
  logic       head_extra;
  logic [3:0] head_extra_status;
  logic       owed_valid;
  logic [5:0] owed_conn;
  logic [3:0] owed_status;

  // MERGE
  logic [7:0] merge_byte [MERGE];
  logic       merge_start [MERGE];
  logic       merge_end [MERGE];
  logic [3:0] merge_status [MERGE];
  logic       merge_extra [MERGE];
  logic       boundary;
  logic       owed_merge;
  logic       first_end;
  logic [3:0] first_status;
  logic       first_extra;
  logic [3:0] first_extra_status;
  logic       unit_head_apart;
  logic [5:0] total;
  logic [5:0] avail;
  logic [5:0] unit_bytes;
  logic [INDEX-1:0] last_index;

  assign boundary = hold_ended;
  assign unit_bytes = unit_valid ? {1'b0, unit_count} : 6'd0;
  assign total = hold_fill + unit_bytes;
  assign last_index = INDEX'(hold_fill - 6'd1);
  assign owed_merge = owed_valid & unit_valid & (unit_conn == owed_conn) & (hold_fill == 6'd0) & ~head_end & ~boundary;

  always_comb begin
    avail = boundary ? hold_fill : total;
    if (avail > 6'd16) begin
      avail = 6'd16;
    end
  end

  // The unit's head end attaches to the last held byte of the same run, else it is an end at position 0.
  always_comb begin
    for (int p = 0; p < MERGE; p++) begin
      merge_byte[p] = 8'd0;
      merge_start[p] = 1'b0;
      merge_end[p] = 1'b0;
      merge_status[p] = ST_OK;
      merge_extra[p] = 1'b0;
      if (p < HOLD && 6'(p) < hold_fill) begin
        merge_byte[p] = hold_byte[p];
        merge_start[p] = hold_start[p];
        merge_end[p] = hold_end[p];
        merge_status[p] = hold_status[p];
        merge_extra[p] = hold_extra[p];
      end else if (unit_valid && (6'(p) >= hold_fill) && (6'(p) < total)) begin
        merge_byte[p] = unit_data[8*(p - int'(hold_fill)) +: 8];
        merge_start[p] = unit_start[p - int'(hold_fill)];
        merge_end[p] = unit_end[p - int'(hold_fill)];
        merge_status[p] = unit_status[p - int'(hold_fill)];
        merge_extra[p] = unit_extra[p - int'(hold_fill)];
      end
    end
    first_end = head_end;
    first_status = head_status;
    first_extra = head_extra;
    first_extra_status = head_extra_status;
    unit_head_apart = 1'b0;
    if (unit_valid && unit_head_end) begin
      if (boundary) begin
        unit_head_apart = 1'b1;
      end else if (hold_fill != 6'd0) begin
        if (merge_end[last_index] | unit_head_extra) begin
          merge_extra[last_index] = 1'b1;
        end
        if (!merge_end[last_index]) begin
          merge_end[last_index] = 1'b1;
          merge_status[last_index] = unit_head_status;
        end
      end else if (first_end | owed_merge) begin
        first_extra = 1'b1;
        first_extra_status = unit_head_status;
      end else begin
        first_end = 1'b1;
        first_status = unit_head_status;
        first_extra = unit_head_extra;
        first_extra_status = ST_PLACED_DDIGEST;
      end
    end
    if (owed_merge) begin
      first_end = 1'b1;
      first_status = owed_status;
    end
  end

  // WORD SELECTION
  // A word carries at most one end, placed no later than its start; a later end waits for the next word.
  logic [5:0] first_start_pos;
  logic [5:0] end_pos1;
  logic [5:0] end_pos2;
  logic [1:0] ends_seen;
  logic [5:0] take;
  logic       word_end;
  logic [3:0] word_status;
  logic       defer_end;
  logic [3:0] defer_status;
  logic [INDEX-1:0] end_slot;
  logic [INDEX-1:0] take_slot;

  always_comb begin
    first_start_pos = 6'd63;
    for (int p = 15; p >= 0; p--) begin
      if (6'(p) < avail && merge_start[p]) begin
        first_start_pos = 6'(p);
      end
    end
    end_pos1 = 6'd63;
    end_pos2 = 6'd63;
    ends_seen = 2'd0;
    if (first_end) begin
      end_pos1 = 6'd0;
      ends_seen = 2'd1;
      if (first_extra) begin
        end_pos2 = 6'd0;
        ends_seen = 2'd2;
      end
    end
    for (int p = 0; p < 16; p++) begin
      if (6'(p) < avail && merge_end[p]) begin
        if (ends_seen == 2'd0) begin
          end_pos1 = 6'(p + 1);
          ends_seen = merge_extra[p] ? 2'd2 : 2'd1;
          if (merge_extra[p]) begin
            end_pos2 = 6'(p + 1);
          end
        end else if (ends_seen == 2'd1) begin
          end_pos2 = 6'(p + 1);
          ends_seen = 2'd2;
        end
      end
    end

    if (end_pos1 != 6'd63 && end_pos1 <= first_start_pos) begin
      word_end = 1'b1;
      take = (end_pos2 < avail) ? end_pos2 : avail;
      defer_end = end_pos2 == take;
    end else begin
      word_end = 1'b0;
      take = (end_pos1 < avail) ? end_pos1 : avail;
      defer_end = end_pos1 == take;
    end

    end_slot = INDEX'(end_pos1 - 6'd1);
    take_slot = INDEX'(take - 6'd1);
    word_status = first_status;
    if (end_pos1 != 6'd0 && end_pos1 != 6'd63) begin
      word_status = merge_status[end_slot];
    end

    if (take == 6'd0) begin
      defer_status = first_extra_status;
    end else if (word_end && end_pos2 == end_pos1) begin
      defer_status = ST_PLACED_DDIGEST;
    end else begin
      defer_status = merge_status[take_slot];
    end
  end

  // EMIT OR HOLD
  logic       run_end_now;
  logic       flush;
  logic       forced;
  logic       hold_ok;
  logic       emit;
  logic       owed_emit;
  logic [5:0] left;
  logic       word_start;

  assign run_end_now = unit_valid & unit_run_end;
  assign flush = boundary | run_end_now;
  assign forced = (take < avail) | defer_end;
  assign hold_ok = ~flush & (total <= 6'(HOLD))
                 & (FULL_PACK | ((total + {1'b0, next_count}) <= 6'd16));
  assign emit = ((total != 6'd0) | first_end) & ((take == 6'd16) | forced | flush | ~hold_ok);
  assign owed_emit = ~emit & owed_valid & ~owed_merge;
  assign left = emit ? total - take : total;
  assign word_start = first_start_pos < take;

  // WINDOW UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_fill <= 6'd0;
      hold_ended <= 1'b0;
      head_end <= 1'b0;
      head_extra <= 1'b0;
      owed_valid <= 1'b0;
      qw_valid <= 1'b0;
    end else begin
      qw_valid <= emit | owed_emit;
      hold_fill <= left;
      if (owed_emit | owed_merge) begin
        owed_valid <= 1'b0;
      end
      if (emit) begin
        hold_ended <= (boundary & (take < hold_fill)) | (run_end_now & (left != 6'd0));
        head_end <= 1'b0;
        head_extra <= 1'b0;
        if (unit_head_apart) begin
          head_end <= 1'b1;
          head_extra <= unit_head_extra;
        end else if (defer_end) begin
          if ((left == 6'd0) & flush & (~owed_valid | owed_emit | owed_merge)) begin
            owed_valid <= 1'b1;
          end else begin
            head_end <= 1'b1;
            hold_ended <= flush;
          end
        end
      end else begin
        hold_ended <= 1'b0;
        head_end <= first_end;
        head_extra <= first_extra;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < HOLD; j++) begin
      if (emit) begin
        hold_byte[j] <= merge_byte[j + int'(take)];
        hold_start[j] <= merge_start[j + int'(take)];
        hold_end[j] <= merge_end[j + int'(take)];
        hold_status[j] <= merge_status[j + int'(take)];
        hold_extra[j] <= merge_extra[j + int'(take)];
      end else begin
        hold_byte[j] <= merge_byte[j];
        hold_start[j] <= merge_start[j];
        hold_end[j] <= merge_end[j];
        hold_status[j] <= merge_status[j];
        hold_extra[j] <= merge_extra[j];
      end
    end
    if (unit_valid) begin
      hold_conn <= unit_conn;
    end
    if (emit) begin
      head_status <= unit_head_apart ? unit_head_status : defer_status;
      head_extra_status <= ST_PLACED_DDIGEST;
      if (defer_end & (left == 6'd0) & flush & (~owed_valid | owed_emit | owed_merge)) begin
        owed_conn <= ((hold_fill != 6'd0) | boundary) ? hold_conn : unit_conn;
        owed_status <= defer_status;
      end
    end else begin
      head_status <= first_status;
      head_extra_status <= first_extra_status;
    end

    qw_conn <= owed_emit ? owed_conn : (((hold_fill != 6'd0) | boundary | head_end) ? hold_conn : unit_conn);
    for (int j = 0; j < 16; j++) begin
      qw_data[8*j +: 8] <= merge_byte[j];
    end
    qw_count <= owed_emit ? 5'd0 : take[4:0];
    qw_start <= ~owed_emit & word_start;
    qw_start_lane <= first_start_pos[3:0];
    qw_end <= owed_emit | word_end;
    qw_status <= owed_emit ? owed_status : word_status;
  end

endmodule
