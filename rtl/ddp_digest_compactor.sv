// Pad and digest compactor with the CRC32C header and data digest checkers.
module ddp_digest_compactor
  import ddp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // FROM DELINEATOR
  input  logic         dl_valid,
  input  logic [5:0]   dl_conn,
  input  logic         dl_sop,
  input  logic         dl_eop,
  input  logic         dl_change,
  input  logic [127:0] dl_data,
  input  logic [4:0]   dl_count,
  input  logic [47:0]  dl_section,
  input  logic         dl_start,
  input  logic [3:0]   dl_start_lane,
  input  logic         dl_header_done,
  input  logic [3:0]   dl_header_lane,
  input  logic         dl_end,
  input  logic [3:0]   dl_end_lane,
  input  logic [5:0]   dl_opcode,
  input  logic [23:0]  dl_dsl,
  input  logic [1:0]   dl_pad,
  input  logic         dl_seq_gap,
  input  logic         dl_hdigest_en,
  input  logic         dl_ddigest_en,
  input  logic         dl_resync_lane_valid,
  input  logic [3:0]   dl_resync_lane,
  input  logic         dl_restore_valid,
  input  logic [31:0]  dl_restore_crc,
  input  logic         dl_restore_accepted,
  input  logic         dl_restore_open,
  input  logic         dl_restore_rejected,

  // TO DELINEATOR
  output logic         hd_error_valid,
  output logic [5:0]   hd_error_conn,
  output logic         wb_valid,
  output logic [5:0]   wb_conn,
  output logic [31:0]  wb_crc,
  output logic         wb_accepted,
  output logic         wb_open,
  output logic         wb_rejected,

  // PLACER
  input  logic         accept_valid,
  input  logic [5:0]   accept_conn,
  input  logic [3:0]   accept_status,
  output logic         hd_valid,
  output logic         hd_ok,
  output logic         pdu_end_valid,
  output logic [5:0]   pdu_end_conn,
  output logic         pdu_end_ddigest_ok,
  output logic         pl_valid,
  output logic [5:0]   pl_conn,
  output logic [127:0] pl_data,
  output logic [4:0]   pl_count,
  output logic         pl_piece_start,
  output logic         pl_run_end,

  // FIRMWARE QUEUE WORDS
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
  output logic [3:0]   qw_inner_status,

  // COUNTER EVENTS
  output logic         ev_pdu,
  output logic         ev_hdigest_error,
  output logic         ev_ddigest_error
);

  // CRC32C FUNCTIONS
  localparam logic [31:0] CRC_POLY = 32'h82F63B78;
  localparam logic [31:0] CRC_RESIDUE = 32'hB798B438;

  localparam logic [1:0] SPAN_NONE = 2'd0;
  localparam logic [1:0] SPAN_HEADER = 2'd1;
  localparam logic [1:0] SPAN_DATA = 2'd2;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int b = 0; b < 8; b++) begin
      next = (next >> 1) ^ ({32{next[0]}} & CRC_POLY);
    end
    return next;
  endfunction

  // Serial forms, used only to build the constant matrices below
  function automatic logic [31:0] crc_serial(input logic [159:0] data, input int lanes);
    logic [31:0] crc;
    crc = 32'd0;
    for (int lane = 0; lane < lanes; lane++) begin
      crc = crc_byte(crc, data[8*lane +: 8]);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_unshift4_serial(input logic [31:0] crc);
    logic [31:0] prev;
    prev = crc;
    for (int b = 0; b < 32; b++) begin
      prev = ((prev ^ ({32{prev[31]}} & CRC_POLY)) << 1) | {31'd0, prev[31]};
    end
    return prev;
  endfunction

  function automatic logic [31:0] crc_zeros(input logic [31:0] crc, input int bytes);
    logic [31:0] next;
    next = crc;
    for (int b = 0; b < bytes; b++) begin
      next = crc_byte(next, 8'd0);
    end
    return next;
  endfunction

  // CRC MATRICES
  // Each CRC bit is the parity of the input bits under its mask, so synthesis builds balanced XOR trees.
  // The running CRC is held unshifted by four zero bytes, and the trees fold the unshift into their masks.
  function automatic logic [31:0][159:0] tree_masks(input int lanes);
    logic [31:0][159:0] masks;
    logic [159:0] unit;
    logic [31:0] column;
    masks = '0;
    for (int k = 0; k < 8 * lanes; k++) begin
      unit = 160'd0;
      unit[k] = 1'b1;
      column = crc_unshift4_serial(crc_serial(unit, lanes));
      for (int j = 0; j < 32; j++) begin
        masks[j][k] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][31:0] square_masks(input logic forward);
    logic [31:0][31:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int k = 0; k < 32; k++) begin
      column = forward ? crc_zeros(32'd1 << k, 4) : crc_unshift4_serial(32'd1 << k);
      for (int j = 0; j < 32; j++) begin
        masks[j][k] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][159:0] TREE16_MASK = tree_masks(16);
  localparam logic [31:0][159:0] TREE20_MASK = tree_masks(20);
  localparam logic [31:0][31:0] UNSHIFT4_MASK = square_masks(1'b0);
  localparam logic [31:0][31:0] SHIFT4_MASK = square_masks(1'b1);
  localparam logic [31:0] CRC_INIT_UNSHIFTED = crc_unshift4_serial(32'hFFFFFFFF);

  function automatic logic [31:0] crc_unshift4(input logic [31:0] crc);
    logic [31:0] prev;
    for (int j = 0; j < 32; j++) begin
      prev[j] = ^(crc & UNSHIFT4_MASK[j]);
    end
    return prev;
  endfunction

  function automatic logic [31:0] crc_shift4(input logic [31:0] crc);
    logic [31:0] next;
    for (int j = 0; j < 32; j++) begin
      next[j] = ^(crc & SHIFT4_MASK[j]);
    end
    return next;
  endfunction

  // Zero-initialized trees: leading zero lanes cost nothing, so every tree is aligned to lane 15.
  function automatic logic [31:0] crc_tree16(input logic [127:0] data);
    logic [31:0] crc;
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^(data & TREE16_MASK[j][127:0]);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_tree20(input logic [159:0] data);
    logic [31:0] crc;
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^(data & TREE20_MASK[j]);
    end
    return crc;
  endfunction

  // State of a span opened just before rotated lane start, carried to lane 15
  function automatic logic [31:0] init_const(input logic [4:0] start);
    logic [31:0] value;
    value = 32'd0;
    for (int s = 0; s <= 16; s++) begin
      if (start == 5'(s)) begin
        value = crc_unshift4_serial(crc_zeros(32'hFFFFFFFF, 16 - s));
      end
    end
    return value;
  endfunction

  // Residue of a correct digest followed by trailing zero lanes
  function automatic logic [31:0] residue_const(input logic [4:0] trailing);
    logic [31:0] value;
    value = 32'd0;
    for (int t = 0; t <= 16; t++) begin
      if (trailing == 5'(t)) begin
        value = crc_unshift4_serial(crc_zeros(CRC_RESIDUE, t));
      end
    end
    return value;
  endfunction

  function automatic logic [4:0] popcount16(input logic [15:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int i = 0; i < 16; i++) begin
      total = total + {4'd0, bits[i]};
    end
    return total;
  endfunction

  // Kept lanes below each lane, as a four-level prefix of counts
  function automatic logic [16:0][4:0] count_below(input logic [15:0] bits);
    logic [4:0]       count [16];
    logic [16:0][4:0] below;
    for (int i = 0; i < 16; i++) begin
      count[i] = {4'd0, bits[i]};
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if ((i >> level) % 2 == 1) begin
          count[i] = count[i] + count[((i >> level) << level) - 1];
        end
      end
    end
    below[0] = 5'd0;
    for (int i = 0; i < 16; i++) begin
      below[i+1] = count[i];
    end
    return below;
  endfunction

  function automatic logic [127:0] mask_lanes(input logic [127:0] data, input logic [15:0] mask);
    logic [127:0] masked;
    for (int i = 0; i < 16; i++) begin
      masked[8*i +: 8] = mask[i] ? data[8*i +: 8] : 8'd0;
    end
    return masked;
  endfunction

  // CYCLE 6 LANE GROUPS
  logic [15:0] lane_valid6;
  logic [15:0] lane_und6;
  logic [15:0] lane_hdr6;
  logic [15:0] lane_crcdata6;
  logic [15:0] group0_6;
  logic [15:0] group1_6;
  logic [15:0] group2_6;
  logic        start6;
  logic [3:0]  start_lane6;
  logic        done6;
  logic [4:0]  rotate6;
  logic [2:0]  section6 [16];

  assign start6 = dl_valid & ~dl_seq_gap & (dl_start | dl_resync_lane_valid);
  assign start_lane6 = dl_start ? dl_start_lane : dl_resync_lane;
  assign done6 = dl_valid & ~dl_seq_gap & dl_header_done;
  assign rotate6 = 5'd16 - dl_count;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      section6[i] = dl_section[3*i +: 3];
      lane_valid6[i] = 5'(i) < dl_count;
      lane_und6[i] = dl_seq_gap | (section6[i] >= 3'(SEC_RESYNC));
      lane_hdr6[i] = section6[i] <= 3'(SEC_HDIGEST);
      lane_crcdata6[i] = (section6[i] >= 3'(SEC_DATA)) & (section6[i] <= 3'(SEC_DDIGEST));
      group0_6[i] = lane_valid6[i] & ~lane_und6[i]
                  & (~done6 | (4'(i) <= dl_header_lane))
                  & (~start6 | (4'(i) < start_lane6));
      group1_6[i] = lane_valid6[i] & ~lane_und6[i] & lane_crcdata6[i] & done6
                  & (4'(i) > dl_header_lane)
                  & (~start6 | (4'(i) < start_lane6));
      group2_6[i] = lane_valid6[i] & ~lane_und6[i] & lane_hdr6[i] & start6
                  & (4'(i) >= start_lane6);
    end
  end

  // CYCLE 6 ROTATION TO LANE 15
  logic [127:0] rotated6;
  logic [15:0]  rot_group0_6;
  logic [15:0]  rot_group1_6;
  logic [15:0]  rot_group2_6;

  // Shifting down by the count from above the word needs no subtraction ahead of the shifter.
  assign rotated6 = 128'({dl_data, 128'd0} >> {dl_count, 3'd0});
  assign rot_group0_6 = 16'({group0_6, 16'd0} >> dl_count);
  assign rot_group1_6 = 16'({group1_6, 16'd0} >> dl_count);
  assign rot_group2_6 = 16'({group2_6, 16'd0} >> dl_count);

  // CYCLE 6 PARTIAL TREES
  logic [31:0] partial0_6;
  logic [31:0] partial1_6;
  logic [31:0] partial2_6;
  logic [4:0]  count1_6;
  logic        dsl_zero6;
  logic        end6;
  logic [4:0]  end_after6;
  logic [4:0]  end_trailing6;

  // The initial values of the spans that open in this word are added in cycle 7, off the trees.
  assign partial0_6 = crc_tree16(mask_lanes(rotated6, rot_group0_6));
  assign partial1_6 = crc_tree16(mask_lanes(rotated6, rot_group1_6));
  assign partial2_6 = crc_tree16(mask_lanes(rotated6, rot_group2_6));
  assign count1_6 = popcount16(group1_6);
  assign dsl_zero6 = dl_dsl == 24'd0;
  assign end6 = dl_valid & ~dl_seq_gap & dl_end;
  assign end_after6 = 5'(dl_end_lane) + 5'd1;
  assign end_trailing6 = dl_count - end_after6;

  // CYCLE 6 KEPT POSITIONS
  // Lanes are counted before the kill and the header digest result are known. Cycle 7 applies the kill, and
  // cycle 8 the header digest result.
  logic [15:0]      keep6;
  logic [15:0]      data_lane6;
  logic [15:0]      und_lane6;
  logic [16:0][4:0] kept_live6;
  logic [15:0]      data_from6;
  logic             data_seen6;
  logic             data_tail6;
  logic [3:0]       data_first6;
  logic [3:0]       und_first6;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      keep6[i] = lane_valid6[i] & (lane_und6[i] | (section6[i] == 3'(SEC_BHS)) | (section6[i] == 3'(SEC_AHS))
                                   | (section6[i] == 3'(SEC_DATA)));
      data_lane6[i] = lane_valid6[i] & ~lane_und6[i] & (section6[i] == 3'(SEC_DATA));
      und_lane6[i] = lane_valid6[i] & lane_und6[i];
    end
    // A word without data lanes is a data tail only where it keeps nothing
    data_seen6 = ~|data_lane6;
    for (int i = 0; i < 16; i++) begin
      data_seen6 = data_seen6 | data_lane6[i];
      data_from6[i] = data_seen6;
    end
    kept_live6 = count_below(keep6);
    data_tail6 = ~|(keep6 & ~data_lane6 & data_from6);
    data_first6 = 4'd0;
    und_first6 = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (data_lane6[i]) begin
        data_first6 = 4'(i);
      end
      if (und_lane6[i]) begin
        und_first6 = 4'(i);
      end
    end
  end

  // CYCLE 7 REGISTERS
  logic         valid7;
  logic [5:0]   conn7;
  logic         change7;
  logic         sop7;
  logic         eop7;
  logic [127:0] data7;
  logic [47:0]  section7;
  logic [4:0]   count7;
  logic [31:0]  partial0_7;
  logic [4:0]   count1_7;
  logic [31:0]  partial1_7;
  logic [31:0]  partial2_7;
  logic [4:0]   init1_at7;
  logic [4:0]   header_trailing7;
  logic [4:0]   init2_at7;
  logic         start7;
  logic [3:0]   start_lane7;
  logic         done7;
  logic         done_raw7;
  logic [3:0]   header_lane7;
  logic         dsl_zero7;
  logic         end7;
  logic         end1_7;
  logic [4:0]   end_after7;
  logic [4:0]   end_trailing7;
  logic         seq_gap7;
  logic         hdigest_en7;
  logic         ddigest_en7;
  logic         data_out7;
  logic         restore7;
  logic         restore_accepted7;
  logic         restore_open7;
  logic         restore_rejected7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid7 <= 1'b0;
    end else begin
      valid7 <= dl_valid;
    end
  end

  always_ff @(posedge clk) begin
    conn7 <= dl_conn;
    change7 <= dl_change;
    sop7 <= dl_sop;
    eop7 <= dl_eop;
    data7 <= dl_data;
    section7 <= dl_section;
    count7 <= dl_count;
    partial0_7 <= partial0_6;
    count1_7 <= count1_6;
    partial1_7 <= partial1_6;
    partial2_7 <= partial2_6;
    init1_at7 <= 5'(dl_header_lane) + 5'd1 + rotate6;
    header_trailing7 <= 5'd15 - rotate6 - 5'(dl_header_lane);
    init2_at7 <= 5'(start_lane6) + rotate6;
    start7 <= start6;
    start_lane7 <= start_lane6;
    done7 <= done6;
    done_raw7 <= dl_valid & dl_header_done;
    header_lane7 <= dl_header_lane;
    dsl_zero7 <= dsl_zero6;
    end7 <= end6;
    end1_7 <= end6 & done6 & ~dsl_zero6;
    end_after7 <= end_after6;
    end_trailing7 <= end_trailing6;
    seq_gap7 <= dl_seq_gap;
    hdigest_en7 <= dl_hdigest_en;
    ddigest_en7 <= dl_ddigest_en;
    data_out7 <= dl_opcode == OPCODE_DATA_OUT;
    restore7 <= dl_restore_valid;
    restore_accepted7 <= dl_restore_accepted;
    restore_open7 <= dl_restore_open;
    restore_rejected7 <= dl_restore_rejected;
  end

  // CYCLE 7 CRC CONTEXT
  logic [31:0] crc_live;
  logic [31:0] crc_kept;
  logic        crc_cleared;
  logic [1:0]  span_live;
  logic [5:0]  conn_live7;
  logic        live_valid7;

  logic        hist_valid7 [2];
  logic [5:0]  hist_conn7 [2];
  logic [31:0] hist_crc7 [2];
  logic [1:0]  hist_span7 [2];
  logic [3:0]  hist_age7 [2];

  // CYCLE 6 SOURCE SELECT
  // The history is looked up one cycle early, as it will stand once the word in cycle 7 has pushed its leaving
  // connection. The cycle 7 loop then only chooses between the live CRC and the registered choice.
  logic        push7;
  logic        next_valid6 [2];
  logic [5:0]  next_conn6 [2];
  logic [31:0] next_crc6 [2];
  logic [1:0]  next_span6 [2];
  logic        next_fresh6 [2];
  logic        hit0_6;
  logic        hit1_6;
  logic [31:0] restore_crc6;
  logic [31:0] chosen_crc6;
  logic [1:0]  chosen_span6;

  assign push7 = valid7 & change7;

  always_comb begin
    next_valid6[0] = push7 ? live_valid7 : hist_valid7[0];
    next_conn6[0] = push7 ? conn_live7 : hist_conn7[0];
    next_crc6[0] = push7 ? crc_live : hist_crc7[0];
    next_span6[0] = push7 ? span_live : hist_span7[0];
    next_fresh6[0] = push7 | (hist_age7[0] < 4'd14);
    next_valid6[1] = push7 ? hist_valid7[0] : hist_valid7[1];
    next_conn6[1] = push7 ? hist_conn7[0] : hist_conn7[1];
    next_crc6[1] = push7 ? hist_crc7[0] : hist_crc7[1];
    next_span6[1] = push7 ? hist_span7[0] : hist_span7[1];
    next_fresh6[1] = push7 ? (hist_age7[0] != 4'd15) : (hist_age7[1] < 4'd14);
  end

  assign hit0_6 = next_valid6[0] & (next_conn6[0] == dl_conn);
  assign hit1_6 = next_valid6[1] & (next_conn6[1] == dl_conn);
  assign restore_crc6 = dl_restore_valid ? crc_unshift4(dl_restore_crc) : CRC_INIT_UNSHIFTED;

  // A restored span takes its kind from the first lane, and its length is not known.
  always_comb begin
    chosen_crc6 = restore_crc6;
    chosen_span6 = lane_hdr6[0] & ~lane_und6[0] ? SPAN_HEADER
                 : (lane_crcdata6[0] & ~lane_und6[0] ? SPAN_DATA : SPAN_NONE);
    if (hit0_6) begin
      chosen_crc6 = next_fresh6[0] ? next_crc6[0] : restore_crc6;
      chosen_span6 = next_span6[0];
    end else if (hit1_6) begin
      chosen_crc6 = next_fresh6[1] ? next_crc6[1] : restore_crc6;
      chosen_span6 = next_span6[1];
    end
  end

  logic        use_live7;
  logic [16:0] live_at7 [2];
  logic [16:0] chosen_at7 [2];
  logic [31:0] chosen_crc7;
  logic [1:0]  chosen_span7;

  always_ff @(posedge clk) begin
    use_live7 <= ~dl_change;
    chosen_crc7 <= chosen_crc6;
    chosen_span7 <= chosen_span6;
  end

  // Each half of the CRC has its own copy of the lane selects, kept apart in synthesis, so that no select drives
  // more than 16 gates of the running CRC loop.
  for (genvar half = 0; half < 2; half++) begin : g_at
    (* keep *)
    always_ff @(posedge clk) begin
      for (int r = 0; r <= 16; r++) begin
        live_at7[half][r] <= ~dl_change & (dl_count == 5'(16 - r));
        chosen_at7[half][r] <= dl_change & (dl_count == 5'(16 - r));
      end
    end
  end

  logic [31:0] crc_src;
  logic [1:0]  span_src;

  assign crc_src = use_live7 ? crc_live : chosen_crc7;
  assign span_src = use_live7 ? span_live : chosen_span7;

  // HEADER DIGEST KILL
  // The connection compares are made a cycle early to keep the kill two gates from registers.
  logic       error_q1;
  logic [5:0] error_conn_q1;
  logic       same_prev7;
  logic       kill_old7;
  logic       kill7;

  assign kill7 = valid7 & ((error_q1 & same_prev7) | kill_old7);

  // CYCLE 7 RUNNING CRC
  // Four bytes of zero-initialized tree ahead of the word apply four zero bytes to the running CRC, which is why it
  // is kept unshifted. One-hot selects place the CRC at its rotated lane and choose its source in a single AND-OR.
  // The tree takes the live CRC without its clear flag. A cleared CRC has no span, so the moved CRC and the digest
  // compares are not used until a new header has replaced it.
  logic [159:0] crc_placed7;
  logic [31:0]  crc_moved7;
  logic [31:0]  crc_word7;
  logic [31:0]  init1_7;
  logic [31:0]  init2_7;

  always_comb begin
    crc_placed7 = 160'd0;
    for (int lane = 0; lane < 20; lane++) begin
      for (int k = 0; k < 4; k++) begin
        if (lane - k >= 0 && lane - k <= 16) begin
          crc_placed7[8*lane +: 8] = crc_placed7[8*lane +: 8]
                                   | ({8{live_at7[k/2][lane-k]}} & crc_kept[8*k +: 8])
                                   | ({8{chosen_at7[k/2][lane-k]}} & chosen_crc7[8*k +: 8]);
        end
      end
    end
  end

  assign crc_moved7 = crc_tree20(crc_placed7);
  assign crc_word7 = crc_moved7 ^ partial0_7;
  assign init1_7 = partial1_7 ^ init_const(init1_at7);
  assign init2_7 = partial2_7 ^ init_const(init2_at7);

  // CYCLE 7 DIGEST COMPARE
  // The residues are folded into the partial tree of the word, so the moved CRC is compared directly.
  logic [31:0] header_target7;
  logic [31:0] data_target7;
  logic        header_match7;
  logic        header_pass7;
  logic        header_ok7;
  logic        header_error7;
  logic        data0_span7;
  logic        end0_7;
  logic        data0_match7;
  logic        data1_match7;
  logic        data_end7;
  logic        data_end_new7;
  logic        data_end_ok7;

  assign header_target7 = partial0_7 ^ residue_const(header_trailing7);
  assign data_target7 = partial0_7 ^ residue_const(end_trailing7);
  assign header_match7 = crc_moved7 == header_target7;
  assign header_pass7 = ~hdigest_en7 | header_match7;
  assign header_ok7 = ~kill7 & ~seq_gap7 & header_pass7;
  assign header_error7 = valid7 & done7 & hdigest_en7 & ~header_match7 & ~kill7;
  assign data0_span7 = (span_src == SPAN_DATA) & ~kill7 & ~seq_gap7;

  // A PDU end in a word without a header end closes the data span open at the word start.
  assign end0_7 = data0_span7 & end7 & ~done7;
  assign data0_match7 = crc_moved7 == data_target7;
  assign data1_match7 = init1_7 == residue_const(end_trailing7);
  assign data_end_new7 = valid7 & ~kill7 & end1_7 & header_ok7;
  assign data_end7 = valid7 & (end0_7 | data_end_new7);
  assign data_end_ok7 = ~ddigest_en7 | (end0_7 ? data0_match7 : data1_match7);

  // CYCLE 7 NEXT CONTEXT
  // The cases are decoded from registers, so the moved CRC enters last. A header that fails its digest clears the
  // CRC through a flag beside it, which keeps the digest result off the 32 CRC bits.
  logic        clear7;
  logic        open_header7;
  logic        header_done7;
  logic        open_data7;
  logic        carry7;
  logic        keep_src7;
  logic [31:0] crc_next7;
  logic [1:0]  span_next7;

  assign crc_live = crc_cleared ? CRC_INIT_UNSHIFTED : crc_kept;
  assign clear7 = kill7 | seq_gap7;
  assign open_header7 = ~clear7 & start7;
  assign header_done7 = ~clear7 & ~start7 & done7 & ~dsl_zero7 & ~end1_7;
  assign open_data7 = header_done7 & (count1_7 != 5'd0);
  assign carry7 = ~clear7 & ~start7 & ~done7 & (span_src != SPAN_NONE) & ~end0_7;
  assign keep_src7 = ~clear7 & ~start7 & ~done7 & (span_src == SPAN_NONE);

  always_comb begin
    crc_next7 = CRC_INIT_UNSHIFTED;
    if (open_header7) begin
      crc_next7 = init2_7;
    end else if (keep_src7) begin
      crc_next7 = crc_src;
    end
    if (open_data7) begin
      crc_next7 = init1_7;
    end
    if (carry7) begin
      crc_next7 = crc_word7;
    end

    span_next7 = SPAN_NONE;
    if (open_header7) begin
      span_next7 = SPAN_HEADER;
    end else if (keep_src7 | carry7) begin
      span_next7 = span_src;
    end
    if (header_done7 & header_pass7) begin
      span_next7 = SPAN_DATA;
    end
  end

  // History fields that are also in u_ctx_pdu age out, so that a context written by firmware while idle is read
  // again. The other fields stay until the entry is pushed out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid7 <= 1'b0;
      error_q1 <= 1'b0;
      for (int e = 0; e < 2; e++) begin
        hist_valid7[e] <= 1'b0;
        hist_age7[e] <= 4'd0;
      end
    end else begin
      error_q1 <= header_error7;
      for (int e = 0; e < 2; e++) begin
        if (hist_age7[e] != 4'd15) begin
          hist_age7[e] <= hist_age7[e] + 4'd1;
        end
      end
      if (valid7) begin
        live_valid7 <= 1'b1;
        if (change7) begin
          hist_valid7[0] <= live_valid7;
          hist_age7[0] <= 4'd0;
          hist_valid7[1] <= hist_valid7[0];
          hist_age7[1] <= hist_age7[0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    error_conn_q1 <= conn7;
    same_prev7 <= dl_conn == conn7;
    kill_old7 <= error_q1 & (error_conn_q1 == dl_conn);
    if (valid7) begin
      conn_live7 <= conn7;
      crc_kept <= crc_next7;
      crc_cleared <= open_data7 & ~header_pass7;
      span_live <= span_next7;
      if (change7) begin
        hist_conn7[0] <= conn_live7;
        hist_crc7[0] <= crc_live;
        hist_span7[0] <= span_live;
        hist_conn7[1] <= hist_conn7[0];
        hist_crc7[1] <= hist_crc7[0];
        hist_span7[1] <= hist_span7[0];
      end
    end
  end

  // CYCLE 7 OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_valid <= 1'b0;
      hd_ok <= 1'b0;
      hd_error_valid <= 1'b0;
      ev_hdigest_error <= 1'b0;
    end else begin
      hd_valid <= done_raw7;
      hd_ok <= done7 & header_ok7;
      hd_error_valid <= header_error7;
      ev_hdigest_error <= header_error7;
    end
  end

  always_ff @(posedge clk) begin
    hd_error_conn <= conn7;
  end

  // CYCLE 7 KEPT POSITIONS
  // The counts of cycle 6 hold without this word's header digest result, which can only turn the lanes after the
  // digest into undelineated bytes. Cycle 8 applies it to the few positions it touches. A killed word keeps every
  // lane as undelineated, so its positions are plain lane numbers.
  logic [16:0][4:0] kept_live7;
  logic             data_tail7;
  logic [3:0]       data_first_live7;
  logic [3:0]       und_first_live7;
  logic             und_lane0_live7;
  logic             und_none7;
  logic [4:0]       error_tail7;
  logic             error_und7;

  always_ff @(posedge clk) begin
    kept_live7 <= kept_live6;
    data_tail7 <= data_tail6;
    data_first_live7 <= data_first6;
    und_first_live7 <= und_first6;
    und_lane0_live7 <= und_lane6[0];
    und_none7 <= ~|und_lane6;
    error_tail7 <= dl_count - 5'(dl_header_lane) - 5'd1;
    error_und7 <= 5'(dl_header_lane) + 5'd1 < dl_count;
  end

  logic [15:0] und7;
  logic [15:0] keep7;
  logic [15:0] data_lane7;
  logic [4:0]  data_count7;
  logic [3:0]  data_first7;
  logic [4:0]  after_header7;
  logic [4:0]  kept_header7;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      und7[i] = seq_gap7 | (section7[3*i +: 3] >= 3'(SEC_RESYNC));
      keep7[i] = (5'(i) < count7)
               & (kill7 | und7[i] | (section7[3*i +: 3] == 3'(SEC_BHS))
                                  | (section7[3*i +: 3] == 3'(SEC_AHS))
                                  | (section7[3*i +: 3] == 3'(SEC_DATA)));
      data_lane7[i] = (5'(i) < count7) & ~und7[i] & (section7[3*i +: 3] == 3'(SEC_DATA));
    end
    data_count7 = kill7 ? 5'd0 : popcount16(data_lane7);
    data_first7 = kill7 ? 4'd0 : data_first_live7;
  end

  assign after_header7 = 5'(header_lane7) + 5'd1;
  assign kept_header7 = kept_live7[after_header7];

  // CYCLE 8 REGISTERS
  logic         valid8;
  logic [5:0]   conn8;
  logic         change8;
  logic         sop8;
  logic         eop8;
  logic [127:0] data8;
  logic         start8;
  logic         done8;
  logic         header_ok8;
  logic         header_error8;
  logic         dsl_zero8;
  logic         kill8;
  logic         seq_gap8;
  logic         data_out8;
  logic         data_end8;
  logic         data_end_new8;
  logic         data_end_ok8;
  logic         restore8;
  logic         restore_accepted8;
  logic         restore_open8;
  logic         restore_rejected8;
  logic [4:0]   kept_base8;
  logic [4:0]   kept_error8;
  logic [4:0]   header_end8;
  logic [4:0]   start_pos8;
  logic [4:0]   data_start8;
  logic [4:0]   data_base8;
  logic         data_tail8;
  logic         data_new_base8;
  logic         data_lane0_8;
  logic [4:0]   data_end_pos8;
  logic         und_base8;
  logic [4:0]   und_pos_base8;
  logic         und_lane0_base8;
  logic         error_und8;
  logic [15:0]  keep_base8;
  logic [3:0]   shift_base8 [16];
  logic [15:0]  error_lane8;
  logic [3:0]   error_shift8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid8 <= 1'b0;
      ev_pdu <= 1'b0;
      ev_ddigest_error <= 1'b0;
    end else begin
      valid8 <= valid7;
      ev_pdu <= valid7 & start7 & ~kill7 & ~header_error7;
      ev_ddigest_error <= data_end7 & ~data_end_ok7;
    end
  end

  always_ff @(posedge clk) begin
    conn8 <= conn7;
    change8 <= change7;
    sop8 <= sop7;
    eop8 <= eop7;
    data8 <= data7;
    start8 <= start7 & ~kill7 & ~header_error7;
    done8 <= done7 & ~kill7;
    header_ok8 <= header_ok7;
    header_error8 <= header_error7;
    dsl_zero8 <= dsl_zero7;
    kill8 <= kill7;
    seq_gap8 <= seq_gap7;
    data_out8 <= data_out7;
    data_end8 <= data_end7;
    data_end_new8 <= ~end0_7;
    data_end_ok8 <= data_end_ok7;
    restore8 <= restore7;
    restore_accepted8 <= restore_accepted7;
    restore_open8 <= restore_open7;
    restore_rejected8 <= restore_rejected7;
    // Header, start and end positions are used only where the word is not killed.
    kept_base8 <= kill7 ? count7 : kept_live7[16];
    kept_error8 <= kept_header7 + error_tail7;
    header_end8 <= kept_header7;
    start_pos8 <= kept_live7[{1'b0, start_lane7}];
    data_start8 <= kill7 ? 5'd0 : kept_live7[{1'b0, data_first_live7}];
    data_base8 <= data_count7;
    data_tail8 <= kill7 ? (count7 == 5'd0) : data_tail7;
    data_new_base8 <= data_first7 > header_lane7;
    data_lane0_8 <= data_lane7[0] & ~kill7;
    data_end_pos8 <= kept_live7[end_after7];
    und_base8 <= kill7 ? (count7 != 5'd0) : ~und_none7;
    und_pos_base8 <= kill7 ? 5'd0 : kept_live7[{1'b0, und_first_live7}];
    und_lane0_base8 <= kill7 ? (count7 != 5'd0) : und_lane0_live7;
    error_und8 <= error_und7;
    for (int i = 0; i < 16; i++) begin
      keep_base8[i] <= keep7[i];
      shift_base8[i] <= kill7 ? 4'd0 : 4'(5'(i) - kept_live7[i]);
      error_lane8[i] <= (4'(i) > header_lane7) & (5'(i) < count7);
    end
    error_shift8 <= 4'(after_header7 - kept_header7);
  end

  // CYCLE 8 HEADER DIGEST RESULT
  // A failed header leaves no data lanes, and its lanes after the digest start an undelineated run.
  logic [4:0] kept_count8;
  logic [4:0] data_count8;
  logic       data_new8;
  logic       und_any8;
  logic [4:0] und_pos8;
  logic       und_lane0_8;

  assign kept_count8 = header_error8 ? kept_error8 : kept_base8;
  assign data_count8 = header_error8 ? 5'd0 : data_base8;
  assign data_new8 = done8 & ~header_error8 & data_new_base8;
  assign und_any8 = und_base8 | (header_error8 & error_und8);
  assign und_pos8 = und_base8 ? und_pos_base8 : header_end8;
  assign und_lane0_8 = und_lane0_base8;

  // CYCLE 8 PAD AND DIGEST REMOVAL
  // Each kept byte moves down by its count of removed lanes below it, one bit per stage, lowest bit first. After a
  // header digest error every lane behind the digest is kept and moves down as far as the lane after the digest.
  logic [7:0]   pack_byte [5][16];
  logic         pack_keep [5][16];
  logic [3:0]   pack_shift [5][16];
  logic [127:0] packed8;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pack_byte[0][i] = data8[8*i +: 8];
      pack_keep[0][i] = keep_base8[i] | (header_error8 & error_lane8[i]);
      pack_shift[0][i] = (header_error8 & error_lane8[i]) ? error_shift8 : shift_base8[i];
    end
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 16; i++) begin
        if ((i + (1 << s) < 16) && pack_keep[s][i + (1 << s)] && pack_shift[s][i + (1 << s)][s]) begin
          pack_byte[s+1][i] = pack_byte[s][i + (1 << s)];
          pack_keep[s+1][i] = 1'b1;
          pack_shift[s+1][i] = pack_shift[s][i + (1 << s)];
        end else begin
          pack_byte[s+1][i] = pack_byte[s][i];
          pack_keep[s+1][i] = pack_keep[s][i] & ~pack_shift[s][i][s];
          pack_shift[s+1][i] = pack_shift[s][i];
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      packed8[8*i +: 8] = pack_byte[4][i];
    end
  end

  // RECORD CONTEXT
  logic       valid9;
  logic [5:0] conn9;
  logic       accepted_live;
  logic       open_live;
  logic       rejected_live;
  logic       und_live;
  logic       paused_live;
  logic [5:0] conn_live9;
  logic       live_valid9;
  logic       accepted_next9;
  logic       open_next9;
  logic       rejected_next9;
  logic       und_next9;
  logic       paused_next9;

  logic       change9;
  logic       decide9;
  logic       follow9;
  logic       pick_prev9;
  logic       var_accepted9 [2];
  logic       var_open9 [2];
  logic       var_rejected9 [2];
  logic       var_und9 [2];

  logic       hist_valid9 [2];
  logic [5:0] hist_conn9 [2];
  logic       hist_accepted9 [2];
  logic       hist_open9 [2];
  logic       hist_rejected9 [2];
  logic       hist_und9 [2];
  logic [3:0] hist_age9 [2];

  // CYCLE 8 CONTEXT SELECT
  // The word in cycle 9 is the previous word of the same connection unless this one is a change. No history entry is
  // pushed between cycles 8 and 9 of a change word, and an entry that reaches age 15 by cycle 9 is stale.
  // Where the word in cycle 9 still waits for its accept decision, this word cannot complete a header of its own,
  // so its two variants follow that decision instead, and the decision never reaches the cycle 8 events.
  logic hit0_8;
  logic hit1_8;
  logic follow8;
  logic pick9;
  logic pick_early9;
  logic accepted_src8 [2];
  logic open_src8 [2];
  logic rejected_src8 [2];
  logic und_src8 [2];
  logic paused_src8;

  // The history is compared in cycle 7 as it will stand after this cycle's push.
  logic push9;
  logic fresh0_8;
  logic fresh1_8;

  assign push9 = valid9 & change9;

  always_ff @(posedge clk) begin
    hit0_8 <= (push9 ? live_valid9 : hist_valid9[0]) & ((push9 ? conn_live9 : hist_conn9[0]) == conn7);
    hit1_8 <= (push9 ? hist_valid9[0] : hist_valid9[1]) & ((push9 ? hist_conn9[0] : hist_conn9[1]) == conn7);
    fresh0_8 <= push9 | (hist_age9[0] < 4'd13);
    fresh1_8 <= push9 ? (hist_age9[0] < 4'd14) : (hist_age9[1] < 4'd13);
  end
  assign follow8 = valid9 & ~change8 & decide9;

  always_comb begin
    paused_src8 = 1'b1;
    if (!change8) begin
      paused_src8 = valid9 ? paused_next9 : paused_live;
    end
    for (int v = 0; v < 2; v++) begin
      accepted_src8[v] = restore8 & restore_accepted8;
      open_src8[v] = restore8 & restore_open8;
      rejected_src8[v] = restore8 & restore_rejected8;
      und_src8[v] = 1'b0;
      if (!change8 && valid9) begin
        accepted_src8[v] = var_accepted9[decide9 ? v : int'(pick_early9)];
        open_src8[v] = var_open9[decide9 ? v : int'(pick_early9)];
        rejected_src8[v] = var_rejected9[decide9 ? v : int'(pick_early9)];
        und_src8[v] = var_und9[decide9 ? v : int'(pick_early9)];
      end else if (!change8) begin
        accepted_src8[v] = accepted_live;
        open_src8[v] = open_live;
        rejected_src8[v] = rejected_live;
        und_src8[v] = und_live;
      end else if (hit0_8) begin
        if (fresh0_8) begin
          accepted_src8[v] = hist_accepted9[0];
          open_src8[v] = hist_open9[0];
          rejected_src8[v] = hist_rejected9[0];
        end
        und_src8[v] = hist_und9[0];
      end else if (hit1_8) begin
        if (fresh1_8) begin
          accepted_src8[v] = hist_accepted9[1];
          open_src8[v] = hist_open9[1];
          rejected_src8[v] = hist_rejected9[1];
        end
        und_src8[v] = hist_und9[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!(valid8 & follow8 & done8));
  end

  // CYCLE 8 DATA-OUT END
  // A Data-Out whose header completes in this word is reported before its decision, and the placer qualifies it.
  logic pdu_end8;

  assign pdu_end8 = valid8 & ((data_end8 & (data_end_new8 ? data_out8 : accepted_src8[int'(pick9)]))
                            | (done8 & header_ok8 & dsl_zero8 & data_out8));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pdu_end_valid <= 1'b0;
    end else begin
      pdu_end_valid <= pdu_end8;
    end
  end

  always_ff @(posedge clk) begin
    pdu_end_conn <= conn8;
    pdu_end_ddigest_ok <= ~data_end8 | data_end_ok8;
  end

  // CYCLE 8 CONTEXT WRITE-BACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= valid8 & change8 & hist_valid7[0] & live_valid9;
    end
  end

  always_ff @(posedge clk) begin
    wb_conn <= hist_conn7[0];
    wb_crc <= crc_shift4(hist_crc7[0]);
    wb_accepted <= valid9 ? accepted_next9 : accepted_live;
    wb_open <= valid9 ? open_next9 : open_live;
    wb_rejected <= valid9 ? rejected_next9 : rejected_live;
  end

  // CYCLE 8 RECORD EVENTS
  // The events are formed for both outcomes of a header completed in this word, placed (variant 1) or not (variant 0),
  // and cycle 9 picks one with the accept decision. A failed Data-Out header takes its status from the decision, so
  // variant 0 carries ST_FROM_ACCEPT in its place. Ends are marked after a byte (or at the head of the unit), starts
  // before a byte.
  localparam logic [3:0] ST_FROM_ACCEPT = 4'd15;

  logic        ev_head_end;
  logic [3:0]  ev_head_status;
  logic        ev_head_extra;
  logic [15:0] ev_start;
  logic [15:0] ev_end;
  logic [3:0]  ev_status [16];
  logic [15:0] ev_extra;

  logic        var_head_end8 [2];
  logic [3:0]  var_head_status8 [2];
  logic        var_head_extra8 [2];
  logic [15:0] var_start8 [2];
  logic [15:0] var_end8 [2];
  logic [3:0]  var_status8 [2][16];
  logic [15:0] var_extra8 [2];
  logic [4:0]  var_count8 [2];
  logic        var_placed8 [2];
  logic        var_accepted8 [2];
  logic        var_open8 [2];
  logic        var_rejected8 [2];
  logic        var_und8 [2];

  task automatic add_end(input logic [4:0] pos, input logic [3:0] status);
    logic [3:0] slot;
    slot = 4'(pos - 5'd1);
    if (pos == 5'd0) begin
      if (ev_head_end) begin
        ev_head_extra = 1'b1;
      end else begin
        ev_head_end = 1'b1;
        ev_head_status = status;
      end
    end else if (ev_end[slot]) begin
      ev_extra[slot] = 1'b1;
    end else begin
      ev_end[slot] = 1'b1;
      ev_status[slot] = status;
    end
  endtask

  task automatic add_start(input logic [4:0] pos);
    if (pos < 5'd16) begin
      ev_start[pos[3:0]] = 1'b1;
    end
  endtask

  function automatic logic [4:0] queue_pos(input logic [4:0] kept_pos, input logic [4:0] run_start,
                                           input logic [4:0] run_len);
    logic [4:0] pos;
    if (kept_pos <= run_start) begin
      pos = kept_pos;
    end else if (kept_pos >= run_start + run_len) begin
      pos = kept_pos - run_len;
    end else begin
      pos = run_start;
    end
    return pos;
  endfunction

  always_comb begin
    logic       placed_header;
    logic       failed_header;
    logic       placed_run;
    logic [4:0] cut_len;
    logic       rec_open;
    logic       und_open;
    logic       accepted_run;
    logic       rejected_run;
    logic [3:0] data_status;

    ev_head_end = 1'b0;
    ev_head_status = ST_OK;
    ev_head_extra = 1'b0;
    ev_start = 16'd0;
    ev_end = 16'd0;
    ev_extra = 16'd0;
    for (int j = 0; j < 16; j++) begin
      ev_status[j] = ST_OK;
    end
    for (int v = 0; v < 2; v++) begin
      ev_head_end = 1'b0;
      ev_head_status = ST_OK;
      ev_head_extra = 1'b0;
      ev_start = 16'd0;
      ev_end = 16'd0;
      ev_extra = 16'd0;
      for (int j = 0; j < 16; j++) begin
        ev_status[j] = ST_OK;
      end

      placed_header = (v == 1) & valid8 & done8 & header_ok8 & data_out8;
      failed_header = done8 & header_ok8 & data_out8 & ~placed_header;
      placed_run = valid8 & (data_count8 != 5'd0) & (data_new8 ? placed_header : accepted_src8[v]);
      cut_len = placed_run ? data_count8 : 5'd0;
      rec_open = open_src8[v];
      und_open = und_src8[v] & rec_open;
      accepted_run = accepted_src8[v];
      rejected_run = rejected_src8[v];
      data_status = ST_OK;
      if (!data_end_ok8) begin
        data_status = ST_DDIGEST;
      end else if (data_end_new8 ? failed_header : rejected_src8[v]) begin
        data_status = ST_REJECTED_DATA;
      end

      if (valid8) begin
        // Rejected data opens its own record at its first byte
        if (rejected_run & ~rec_open & ~data_new8 & (data_count8 != 5'd0)) begin
          add_start(data_start8);
          rec_open = 1'b1;
        end

        // Record open at the word start
        if (data_end8 & ~data_end_new8) begin
          if (accepted_run) begin
            if (!data_end_ok8) begin
              add_end(data_start8, ST_PLACED_DDIGEST);
            end
          end else if (rec_open) begin
            add_end(queue_pos(data_end_pos8, data_start8, cut_len), data_status);
          end
          rec_open = 1'b0;
          accepted_run = 1'b0;
          rejected_run = 1'b0;
        end

        // Header complete
        if (done8) begin
          if (header_error8) begin
            add_end(header_end8, ST_HDIGEST);
            rec_open = 1'b0;
          end else if (placed_header) begin
            add_end(header_end8, ST_PLACED);
            rec_open = 1'b0;
            accepted_run = ~dsl_zero8;
          end else if (failed_header) begin
            add_end(header_end8, ST_FROM_ACCEPT);
            rec_open = 1'b0;
            rejected_run = ~dsl_zero8;
            if (~dsl_zero8 & (data_count8 != 5'd0)) begin
              add_start(header_end8);
              rec_open = 1'b1;
            end
          end else if (dsl_zero8) begin
            add_end(header_end8, ST_OK);
            rec_open = 1'b0;
          end
        end

        // Short PDU whose data ends in the header word
        if (data_end8 & data_end_new8) begin
          if (accepted_run) begin
            if (!data_end_ok8) begin
              add_end(data_start8, ST_PLACED_DDIGEST);
            end
          end else if (rec_open) begin
            add_end(queue_pos(data_end_pos8, data_start8, cut_len), data_status);
          end
          rec_open = 1'b0;
          accepted_run = 1'b0;
          rejected_run = 1'b0;
        end

        // Undelineated bytes
        // A restart leaves undelineated lanes only below its own lane, so they join the open run before the restart
        // closes it.
        if (und_any8 & ~(und_open & und_lane0_8)) begin
          if (rec_open & und_lane0_8) begin
            add_end(5'd0, ST_UNDELINEATED);
          end
          add_start(queue_pos(und_pos8, data_start8, cut_len));
          und_open = 1'b1;
          rec_open = 1'b1;
        end

        // Undelineated run closed by a restart
        if (start8 & und_open) begin
          add_end(queue_pos(start_pos8, data_start8, cut_len), ST_UNDELINEATED);
          und_open = 1'b0;
          rec_open = 1'b0;
        end
        if (start8) begin
          add_start(queue_pos(start_pos8, data_start8, cut_len));
          rec_open = 1'b1;
          accepted_run = 1'b0;
          rejected_run = 1'b0;
        end

        if (eop8 & und_open) begin
          add_end(kept_count8 - cut_len, seq_gap8 ? ST_SEQ_GAP : ST_UNDELINEATED);
          und_open = 1'b0;
          rec_open = 1'b0;
        end
        if (kill8 | seq_gap8) begin
          accepted_run = 1'b0;
          rejected_run = 1'b0;
        end
      end

      var_head_end8[v] = ev_head_end;
      var_head_status8[v] = ev_head_status;
      var_head_extra8[v] = ev_head_extra;
      var_start8[v] = ev_start;
      var_end8[v] = ev_end;
      var_extra8[v] = ev_extra;
      for (int j = 0; j < 16; j++) begin
        var_status8[v][j] = ev_status[j];
      end
      var_count8[v] = kept_count8 - cut_len;
      var_placed8[v] = placed_run;
      var_accepted8[v] = accepted_run;
      var_open8[v] = rec_open;
      var_rejected8[v] = rejected_run;
      var_und8[v] = und_open;
    end
  end

  // CYCLE 9 REGISTERS
  logic         sop9;
  logic         eop9;
  logic [127:0] packed9;
  logic [4:0]   data_count9;
  logic [4:0]   data_start9;
  logic         data_new9;
  logic         data_tail9;
  logic         data_end9;
  logic         paused_src9;
  logic         open_src9 [2];
  logic         cut_pending9;

  logic        var_head_end9 [2];
  logic [3:0]  var_head_status9 [2];
  logic        var_head_extra9 [2];
  logic [15:0] var_start9 [2];
  logic [15:0] var_end9 [2];
  logic [3:0]  var_status9 [2][16];
  logic [15:0] var_extra9 [2];
  logic [4:0]  var_count9 [2];
  logic        var_placed9 [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid9 <= 1'b0;
    end else begin
      valid9 <= valid8;
    end
  end

  always_ff @(posedge clk) begin
    conn9 <= conn8;
    change9 <= change8;
    sop9 <= sop8;
    eop9 <= eop8;
    packed9 <= packed8;
    data_count9 <= data_count8;
    data_start9 <= data_start8;
    data_new9 <= data_new8;
    data_tail9 <= data_tail8;
    data_end9 <= data_end8;
    paused_src9 <= paused_src8;
    open_src9 <= open_src8;
    decide9 <= valid8 & done8 & header_ok8 & data_out8;
    cut_pending9 <= data_new8 & (data_count8 != 5'd0);
    follow9 <= follow8;
    pick_prev9 <= pick9;
    for (int v = 0; v < 2; v++) begin
      var_head_end9[v] <= var_head_end8[v];
      var_head_status9[v] <= var_head_status8[v];
      var_head_extra9[v] <= var_head_extra8[v];
      var_start9[v] <= var_start8[v];
      var_end9[v] <= var_end8[v];
      var_extra9[v] <= var_extra8[v];
      for (int j = 0; j < 16; j++) begin
        var_status9[v][j] <= var_status8[v][j];
      end
      var_count9[v] <= var_count8[v];
      var_placed9[v] <= var_placed8[v];
      var_accepted9[v] <= var_accepted8[v];
      var_open9[v] <= var_open8[v];
      var_rejected9[v] <= var_rejected8[v];
      var_und9[v] <= var_und8[v];
    end
  end

  // Lookahead on the word then in cycle 8
  logic next_same_now;
  logic next_data_now;

  assign next_same_now = valid8 & ~change8;
  assign next_data_now = next_same_now & data_lane0_8;

  // CYCLE 9 PLACEMENT DECISION
  logic placed_header9;
  logic placed_run9;

  assign placed_header9 = decide9 & accept_valid & (accept_conn == conn9) & (accept_status == ST_PLACED);
  assign pick_early9 = follow9 & pick_prev9;
  assign pick9 = follow9 ? pick_prev9 : placed_header9;
  assign placed_run9 = pick9 ? var_placed9[1] : var_placed9[0];

  // CYCLE 9 PLACED BYTES
  logic piece_start9;
  logic run_end9;
  logic piece_end9;

  // A run that ends with its segment goes on where the connection's next segment follows at once
  // with its data.
  assign piece_start9 = data_new9 | sop9 | change9 | paused_src9;
  assign run_end9 = ~data_tail9 | ~next_data_now | data_end9;
  assign piece_end9 = run_end9 | eop9;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pl_valid <= 1'b0;
    end else begin
      pl_valid <= valid9 & placed_run9;
    end
  end

  always_ff @(posedge clk) begin
    pl_conn <= conn9;
    pl_data <= packed9 >> {data_start9, 3'd0};
    pl_count <= data_count9;
    pl_piece_start <= piece_start9;
    pl_run_end <= run_end9;
  end

  // CYCLE 9 QUEUE BYTES
  // Queue bytes are the kept bytes with the placed run taken out.
  logic [127:0] queue_above9;
  logic [127:0] queue_bytes9;

  assign queue_above9 = packed9 >> {data_count9, 3'd0};

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      queue_bytes9[8*j +: 8] = (placed_run9 & (5'(j) >= data_start9)) ? queue_above9[8*j +: 8] : packed9[8*j +: 8];
    end
  end

  // CYCLE 9 QUEUE MARKS
  // A failed Data-Out header takes its status from the decision, which the not-placed variant carries. That
  // variant is then right for both outcomes, unless the decision also cuts data out of the word.
  logic [3:0] unit_head_status9 [2];
  logic [3:0] unit_status9 [2][16];

  always_comb begin
    unit_head_status9[1] = var_head_status9[1];
    unit_head_status9[0] = (var_head_status9[0] == ST_FROM_ACCEPT) ? accept_status : var_head_status9[0];
    for (int j = 0; j < 16; j++) begin
      unit_status9[1][j] = var_status9[1][j];
      unit_status9[0][j] = (var_status9[0][j] == ST_FROM_ACCEPT) ? accept_status : var_status9[0][j];
    end
  end

  // CYCLE 9 CONTEXT UPDATE
  always_comb begin
    accepted_next9 = accepted_live;
    open_next9 = open_live;
    rejected_next9 = rejected_live;
    und_next9 = und_live;
    paused_next9 = paused_live;
    if (valid9) begin
      accepted_next9 = pick9 ? var_accepted9[1] : var_accepted9[0];
      open_next9 = pick9 ? var_open9[1] : var_open9[0];
      rejected_next9 = pick9 ? var_rejected9[1] : var_rejected9[0];
      und_next9 = pick9 ? var_und9[1] : var_und9[0];
      paused_next9 = (placed_run9 & piece_end9) | placed_header9 | (paused_src9 & ~placed_run9);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid9 <= 1'b0;
      accepted_live <= 1'b0;
      open_live <= 1'b0;
      rejected_live <= 1'b0;
      und_live <= 1'b0;
      for (int e = 0; e < 2; e++) begin
        hist_valid9[e] <= 1'b0;
        hist_age9[e] <= 4'd0;
      end
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (hist_age9[e] != 4'd15) begin
          hist_age9[e] <= hist_age9[e] + 4'd1;
        end
      end
      accepted_live <= accepted_next9;
      open_live <= open_next9;
      rejected_live <= rejected_next9;
      und_live <= und_next9;
      if (valid9) begin
        live_valid9 <= 1'b1;
        if (change9) begin
          hist_valid9[0] <= live_valid9;
          hist_age9[0] <= 4'd0;
          hist_valid9[1] <= hist_valid9[0];
          hist_age9[1] <= hist_age9[0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    paused_live <= paused_next9;
    if (valid9) begin
      conn_live9 <= conn9;
      if (change9) begin
        hist_conn9[0] <= conn_live9;
        hist_accepted9[0] <= accepted_live;
        hist_open9[0] <= open_live;
        hist_rejected9[0] <= rejected_live;
        hist_und9[0] <= und_live;
        hist_conn9[1] <= hist_conn9[0];
        hist_accepted9[1] <= hist_accepted9[0];
        hist_open9[1] <= hist_open9[0];
        hist_rejected9[1] <= hist_rejected9[0];
        hist_und9[1] <= hist_und9[0];
      end
    end
  end

  // PACK WINDOW
  ddp_digest_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .unit_valid      (valid9),
    .unit_conn       (conn9),
    .unit_data       (queue_bytes9),
    .unit_count      (var_count9),
    .unit_pick       (pick9),
    .unit_pick_early (pick_early9),
    .unit_pending    (decide9 & cut_pending9),
    .unit_open       (open_src9),
    .unit_head_end   (var_head_end9),
    .unit_head_status(unit_head_status9),
    .unit_head_extra (var_head_extra9),
    .unit_start      (var_start9),
    .unit_end        (var_end9),
    .unit_status     (unit_status9),
    .unit_extra      (var_extra9),
    .unit_run_end    (eop9 | ~next_same_now),
    .next_count      (kept_count8),
    .qw_valid        (qw_valid),
    .qw_conn         (qw_conn),
    .qw_data         (qw_data),
    .qw_count        (qw_count),
    .qw_start        (qw_start),
    .qw_start_lane   (qw_start_lane),
    .qw_end          (qw_end),
    .qw_status       (qw_status),
    .qw_inner        (qw_inner),
    .qw_inner_lane   (qw_inner_lane),
    .qw_inner_status (qw_inner_status)
  );

endmodule
