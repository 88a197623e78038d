// PDU delineator with the per-connection PDU context and header save memories.
module ddp_delineator
  import ddp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // CYCLE 1 WORD
  input  logic         c1_valid,
  input  logic [5:0]   c1_conn,
  input  logic         c1_change,

  // MARKER COMPACTOR
  input  logic         mc_valid,
  input  logic [5:0]   mc_conn,
  input  logic         mc_sop,
  input  logic         mc_eop,
  input  logic         mc_change,
  input  logic [127:0] mc_data,
  input  logic [4:0]   mc_count,
  input  logic         mc_ptr_valid,
  input  logic [31:0]  mc_ptr,
  input  logic [4:0]   mc_ptr_pos,
  input  logic         mc_hdigest_en,
  input  logic         mc_ddigest_en,
  input  logic         mc_marker_en,
  input  logic         mc_seq_gap,

  // DIGEST COMPACTOR
  input  logic         hd_error_valid,
  input  logic [5:0]   hd_error_conn,
  input  logic         wb_valid,
  input  logic [5:0]   wb_conn,
  input  logic [31:0]  wb_crc,
  input  logic         wb_accepted,
  input  logic         wb_open,
  input  logic         wb_rejected,

  // PLACER
  input  logic         cursor_wb_valid,
  input  logic [5:0]   cursor_wb_conn,
  input  logic [48:0]  cursor_wb,

  // DELINEATED WORD
  output logic         dl_valid,
  output logic [5:0]   dl_conn,
  output logic         dl_sop,
  output logic         dl_eop,
  output logic         dl_change,
  output logic [127:0] dl_data,
  output logic [4:0]   dl_count,
  output logic [47:0]  dl_section,
  output logic         dl_start,
  output logic [3:0]   dl_start_lane,
  output logic         dl_header_done,
  output logic [3:0]   dl_header_lane,
  output logic         dl_end,
  output logic [3:0]   dl_end_lane,
  output logic [5:0]   dl_opcode,
  output logic [23:0]  dl_dsl,
  output logic [31:0]  dl_ttt,
  output logic [31:0]  dl_offset,
  output logic [1:0]   dl_pad,
  output logic         dl_seq_gap,
  output logic         dl_hdigest_en,
  output logic         dl_ddigest_en,
  output logic         dl_marker_en,
  output logic         dl_resync_lane_valid,
  output logic [3:0]   dl_resync_lane,
  output logic         dl_restore_valid,
  output logic [31:0]  dl_restore_crc,
  output logic         dl_restore_accepted,
  output logic         dl_restore_open,
  output logic         dl_restore_rejected,

  // PLACEMENT CURSOR
  output logic         dl_cursor_valid,
  output logic [5:0]   dl_cursor_conn,
  output logic [48:0]  dl_cursor,

  // INITIALIZATION
  output logic         init_done,

  // RING MEMORY ACCESS
  input  logic         mem_req,
  input  logic [2:0]   mem_sel,
  input  logic [8:0]   mem_index,
  input  logic         mem_we,
  input  logic [63:0]  mem_wdata,
  output logic         mem_ack_delineator,
  output logic [63:0]  mem_rdata_delineator,

  // EVENTS
  output logic         ev_resync
);

  localparam logic [23:0] LEFT_UNKNOWN = 24'hFFFFFF;
  localparam logic [23:0] LEFT_LARGEST = 24'hFFFFFE;
  localparam logic [23:0] BHS_BYTES = 24'd48;
  localparam logic [4:0]  BEYOND = 5'd17;     // any length past the end of a word

  // Start state sources
  localparam int LIVE = 0;
  localparam int HISTORY = 1;
  localparam int MEMORY = 2;

  // Basic header bytes that are captured: opcode, flags, TotalAHSLength,
  // DataSegmentLength, Target Transfer Tag and Buffer Offset.
  localparam logic [13:0][6:0] FIELD_BYTE = {7'd43, 7'd42, 7'd41, 7'd40, 7'd23, 7'd22, 7'd21,
                                             7'd20, 7'd7, 7'd6, 7'd5, 7'd4, 7'd1, 7'd0};

  function automatic logic [4:0] clamp_left(input logic [23:0] left);
    return (left >= 24'(BEYOND)) ? BEYOND : left[4:0];
  endfunction

  // First section end of a start state without a marker pointer
  function automatic logic [4:0] entry_end(input logic [2:0] code, input logic [23:0] left);
    return (code == SEC_CLOSED) ? BEYOND : clamp_left(left);
  endfunction

  // Carry select: the slot start arrives late, so the upper bits and their
  // increment are both ready when the low seven bits are added.
  function automatic logic [23:0] add_start(input logic [23:0] early, input logic [6:0] slot_start);
    logic [7:0]  low;
    logic [16:0] high_next;
    low = {1'b0, early[6:0]} + {1'b0, slot_start};
    high_next = early[23:7] + 17'd1;
    return {low[7] ? high_next : early[23:7], low[6:0]};
  endfunction

  // One-hot selects of the start state, one AND-OR each
  function automatic logic [63:0] choose(input logic [2:0] source, input logic [63:0] live,
                                         input logic [63:0] history, input logic [63:0] memory);
    return ({64{source[LIVE]}} & live) | ({64{source[HISTORY]}} & history) | ({64{source[MEMORY]}} & memory);
  endfunction

  function automatic logic [63:0] choose_field(input logic [3:0] source, input logic [63:0] live,
                                               input logic [63:0] entry0, input logic [63:0] entry1,
                                               input logic [63:0] memory);
    return ({64{source[0]}} & live) | ({64{source[1]}} & entry0) | ({64{source[2]}} & entry1) |
           ({64{source[3]}} & memory);
  endfunction

  // CHANGE WORD PIPELINE
  logic         stage2_change;
  logic [5:0]   stage2_conn;
  logic         stage3_change;
  logic [5:0]   stage3_conn;
  logic         stage3_header_read;
  logic         stage3_hit;
  logic         stage3_index;
  logic         stage4_change;
  logic [5:0]   stage4_conn;
  logic         stage4_header_read;
  logic         stage4_hit;
  logic         stage4_index;
  logic         stage5_hit;
  logic         stage5_index;
  logic         restore;

  // START STATE SOURCES
  logic [2:0]   chain_source;           // one-hot: live, history pick, u_ctx_pdu read
  logic [2:0]   left_source;
  logic [3:0]   field_source;           // one-hot: live, history entry 0, entry 1, u_hdr read

  // HEADER SAVE MEMORY PORT
  logic         hdr_en;
  logic         hdr_we;
  logic [8:0]   hdr_addr;
  logic [63:0]  hdr_wdata;
  logic [63:0]  hdr_rdata;
  logic [63:0]  hdr_read;               // macro output, registered every cycle
  logic [47:0]  hdr_fields_read;        // entry 8c kept while entry 8c+1 arrives
  logic         hdr_clk;
  logic         fields_issue;
  logic         tag_issue;
  logic         cursor_read;
  logic         hdr_traffic;
  logic         header_reads;
  logic         history_write_ready;
  logic         cursor_write_ready;
  logic         ring_candidate_hdr;
  logic         hdr_history_write;
  logic         hdr_history_entry;
  logic         hdr_history_half;
  logic         cursor_write;
  logic [63:0]  header_saved;           // connection left inside a header

  // PDU CONTEXT MEMORY PORT
  logic         ctx_en;
  logic         ctx_we;
  logic [5:0]   ctx_addr;
  logic [63:0]  ctx_wdata;
  logic [63:0]  ctx_rdata;
  logic [63:0]  ctx_read;               // macro output, registered every cycle
  logic         ctx_traffic;
  logic         ctx_history_write;
  logic         ctx_history_entry;

  // INITIALIZATION
  logic         init_active;
  logic [5:0]   init_index;

  // RING
  logic         ring_pending;
  logic         ring_issue_ctx;
  logic         ring_issue_hdr;
  logic         ring_wait;
  logic         ring_wait_ctx;
  logic         ring_wait_hdr;
  logic         ring_ack_ctx;
  logic         ring_ack_hdr;
  logic         ring_ctx_write;

  // HISTORY
  logic [1:0]         history_valid;
  logic [1:0][5:0]    history_conn;
  logic [1:0][2:0]    history_section;
  logic [1:0][23:0]   history_left;
  logic [1:0][1:0]    history_pad;
  logic [1:0]         history_marker_en;
  logic [1:0][47:0]   history_fields;   // layout of entry 8c
  logic [1:0][63:0]   history_tag;      // layout of entry 8c+1
  logic [1:0][1:0]    history_hdr_pending;
  logic [1:0]         history_wb_done;
  logic [1:0][31:0]   history_crc;
  logic [1:0]         history_accepted;
  logic [1:0]         history_open;
  logic [1:0]         history_rejected;
  logic [1:0]         history_ctx_written;
  logic               history_newest;
  logic [1:0]         history_clk;
  logic [1:0]         history_wb_clk;
  logic [1:0]         history_done;
  logic [1:0]         history_lookup;
  logic [1:0]         history_wb_match;
  logic [1:0]         history_hd_match;
  logic [1:0]         history_ring_match;
  logic               lookup_hit;
  logic [31:0]        lookup_fields;    // DataSegmentLength and TotalAHSLength
  logic               lookup_index;
  logic               push;
  logic               victim;
  logic               push_in_header;

  // CURSOR WRITE QUEUE
  logic [1:0]         cursor_queue_valid;
  logic [1:0][5:0]    cursor_queue_conn;
  logic [1:0][48:0]   cursor_queue_value;
  logic [1:0]         cursor_queue_clk;
  logic               cursor_queue_head;
  logic               cursor_queue_tail;
  logic [1:0]         cursor_queue_entering;
  logic               cursor_urgent;

  // LIVE STATE
  logic         live_valid;
  logic [5:0]   live_conn;
  logic         live_marker_en;
  logic [2:0]   section;
  logic [23:0]  section_left;
  logic [1:0]   pad_bytes;
  logic [7:0]   field_opcode;
  logic [7:0]   field_flags;
  logic [7:0]   field_ahs;
  logic [23:0]  field_dsl;
  logic [31:0]  field_ttt;
  logic [31:0]  field_offset;
  logic [4:0]   length_ahs;             // 4 * TotalAHSLength clamped to BEYOND
  logic [4:0]   length_dsl;             // DataSegmentLength clamped to BEYOND
  logic         dsl_nonzero;
  logic [4:0]   lookup_length_ahs;
  logic [4:0]   lookup_length_dsl;
  logic         lookup_dsl_nonzero;
  logic [4:0]   restore_length_ahs;
  logic [4:0]   restore_length_dsl;
  logic         restore_dsl_nonzero;

  // HISTORY PICK
  logic [2:0]   pick_section;
  logic [23:0]  pick_left;
  logic [1:0]   pick_pad;
  logic         pick_unknown;
  logic [4:0]   pick_first_end;

  // CYCLE 5 START OF WORD
  logic         hd_live;
  logic [2:0]   live_section_eff;
  logic [23:0]  live_left_eff;
  logic [2:0]   restored_section;
  logic [1:0]   restored_pad;
  logic         wb_bypass;
  logic [31:0]  restored_crc;
  logic         restored_accepted;
  logic         restored_open;
  logic         restored_rejected;
  logic [2:0]   start_section;
  logic [23:0]  start_left;
  logic [1:0]   start_pad;
  logic [1:0]   chain_pad;
  logic [47:0]  start_fields;
  logic [63:0]  start_tag;
  logic [4:0]   start_length_ahs;
  logic [4:0]   start_length_dsl;
  logic         start_dsl_nonzero;
  logic         hd_override;
  logic [2:0]   error_section;
  logic         late;
  logic [2:0]   late_section;
  logic         late_pointer;
  logic [6:0]   late_end;
  logic         late_stay;
  logic         late_later;
  logic [6:0]   late_header_left;
  logic [2:0]   late_next_section;
  logic [23:0]  late_next_left;
  logic [2:0]   chain_section;
  logic [23:0]  chain_left;
  logic [2:0]   chain_lane_code [16];
  logic         tail_later;
  logic [3:0]   tail_lane;              // first lane after the slot 5 end
  logic [3:0]   tail_last_lane;
  logic         live_unknown;
  logic         live_far;
  logic [23:0]  live_countdown;
  logic [2:0]   ctx_section;
  logic [23:0]  ctx_left;
  logic         ctx_unknown;
  logic         ctx_far;
  logic [23:0]  ctx_countdown;
  logic         pick_far;
  logic [23:0]  pick_countdown;
  logic         start_unknown;
  logic         start_far;              // the start section runs past the word
  logic [23:0]  start_countdown;

  // SECTION CHAIN
  logic [4:0]   base_first_end;         // exact unless start_far
  logic [2:0]   base_slot;
  logic [2:0]   start_slot;
  logic [2:0]   last_code;
  logic [5:0]   pointer_low;
  logic         pointer_far;
  logic         pointer_saturated;
  logic [5:0]   pointer_shift;
  logic [4:0]   pointer_first_end;
  logic [23:0]  pointer_countdown;
  logic         pointer_used;
  logic         effective_unknown;
  logic [5:1][4:0] length;
  logic [5:0][5:0][6:0] distance;       // bytes from the end of slot s to the end of slot k
  logic [5:0][6:0] slot_end;
  logic [6:0]   far_tail_end;
  logic [6:0]   far_header_end;
  logic [15:0][2:0] lane_slot;
  logic [5:0]   before_end;             // the word ends before the end of slot k
  logic         stay;                   // the word ends inside its start slot
  logic         hold;
  logic [6:1]   enter;                  // the word ends inside slot k, which starts in it
  logic [7:0]   chain_ahs;
  logic [23:0]  chain_dsl;
  logic [23:0]  ahs_less_count;
  logic [23:0]  dsl_less_count;
  logic [6:0]   hdigest_left;
  logic [6:0]   pad_left;
  logic [6:0]   ddigest_left;
  logic [6:0]   next_header_left;
  logic [6:1][23:0] arrival_left;
  logic [23:0]  continue_left;
  logic         restart_at_end;
  logic [2:0]   next_section;
  logic [23:0]  next_left;
  logic [2:0]   word_section;
  logic [23:0]  word_left;
  logic [47:0]  lane_section;
  logic         start_at_zero;
  logic         start_later;
  logic         pdu_start;
  logic [3:0]   pdu_start_lane;
  logic         resync;
  logic         resync_later;
  logic         header_done;
  logic [3:0]   header_last_lane;
  logic         pdu_end;

  // FIELD CAPTURE
  logic [15:0][7:0] word_byte;
  logic [15:0][7:0] rotate_current;
  logic [5:0][7:0] next_byte;
  logic [5:0]   next_pending;           // bytes of a header that started in the previous word
  logic [3:0]   next_lane;
  logic         pad_pending;
  logic [7:0]   opcode_live;
  logic [7:0]   flags_live;
  logic [7:0]   ahs_live;
  logic [23:0]  dsl_live;
  logic [1:0]   pad_live;
  logic [1:0]   pad_trail;             // pad_live of the previous cycle
  logic         live_ctx_write;
  logic [13:0]  capture;
  logic [5:0]   next_hit;
  logic [5:0]   late_hit;
  logic [5:0]   chain_hit;
  logic [13:0][7:0] capture_byte;
  logic [6:0]   current_origin;
  logic [1:0]   pad_next;
  logic [7:0]   opcode_next;
  logic [7:0]   flags_next;
  logic [7:0]   ahs_next;
  logic [23:0]  dsl_next;
  logic [31:0]  ttt_next;
  logic [31:0]  offset_next;
  logic         word_clk;

  // CURSOR STAGE
  logic         cursor_stage;
  logic [5:0]   cursor_stage_conn;

  // CHANGE WORD PIPELINE
  // Header fields are read in cycles 2 and 3 so that the cursor read of the
  // previous change word (cycle 5) never meets them on the port. They are not
  // read where the history holds the connection. The change flag of cycle 5
  // (restore) comes from this pipeline rather than from mc_valid & mc_change,
  // which hold the same value, so that its wide fanout starts at a local
  // register.
  assign fields_issue = stage2_change & header_saved[stage2_conn] & ~lookup_hit;
  assign tag_issue = stage3_header_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_change <= 1'b0;
      stage2_conn <= 6'd0;
      stage3_change <= 1'b0;
      stage3_conn <= 6'd0;
      stage3_header_read <= 1'b0;
      stage3_hit <= 1'b0;
      stage3_index <= 1'b0;
      stage4_change <= 1'b0;
      stage4_conn <= 6'd0;
      stage4_header_read <= 1'b0;
      stage4_hit <= 1'b0;
      stage4_index <= 1'b0;
      stage5_hit <= 1'b0;
      stage5_index <= 1'b0;
      restore <= 1'b0;
    end else begin
      stage2_change <= c1_valid & c1_change;
      stage2_conn <= c1_conn;
      stage3_change <= stage2_change;
      stage3_conn <= stage2_conn;
      stage3_header_read <= fields_issue;
      stage3_hit <= stage2_change & lookup_hit;
      stage3_index <= lookup_index;
      stage4_change <= stage3_change;
      stage4_conn <= stage3_conn;
      stage4_header_read <= stage3_header_read;
      stage4_hit <= stage3_hit;
      stage4_index <= stage3_index;
      stage5_hit <= stage4_hit;
      stage5_index <= stage4_index;
      restore <= stage4_change;
    end
  end

  // START STATE SOURCES
  // The choice between the live registers, the history and the memory reads
  // is known in cycle 4. Each group of cycle 5 consumers has its own one-hot
  // copy of it, kept apart in synthesis, because a single restore flop drove
  // several hundred select inputs and set the unit's worst paths.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_source <= 3'b001;
    end else begin
      chain_source <= {stage4_change & ~stage4_hit, stage4_hit, ~stage4_change};
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_source <= 3'b001;
    end else begin
      left_source <= {stage4_change & ~stage4_hit, stage4_hit, ~stage4_change};
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_source <= 4'b0001;
    end else begin
      field_source <= {stage4_change & ~stage4_hit, stage4_hit & stage4_index, stage4_hit & ~stage4_index,
                       ~stage4_change};
    end
  end

  // HISTORY LOOKUP
  // The entering connection is looked up in cycle 2. Pushes are four cycles
  // apart and come in cycle 5, so its entry stays in place until cycle 5 ends.
  // The entry is read in cycle 5, where it also shows a header digest error
  // that arrived in between.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      history_lookup[e] = history_valid[e] & (history_conn[e] == stage2_conn);
    end
  end

  assign lookup_hit = |history_lookup;
  assign lookup_index = history_lookup[history_newest] ? history_newest : ~history_newest;

  assign lookup_fields = stage4_hit ? history_fields[stage4_index][47:16] : hdr_read[47:16];
  assign lookup_length_ahs = (lookup_fields[7:0] >= 8'd5) ? BEYOND : {lookup_fields[2:0], 2'b00};
  assign lookup_length_dsl = (lookup_fields[31:8] >= 24'(BEYOND)) ? BEYOND : lookup_fields[12:8];
  assign lookup_dsl_nonzero = (lookup_fields[31:8] != 24'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_length_ahs <= 5'd0;
      restore_length_dsl <= 5'd0;
      restore_dsl_nonzero <= 1'b0;
    end else begin
      restore_length_ahs <= lookup_length_ahs;
      restore_length_dsl <= lookup_length_dsl;
      restore_dsl_nonzero <= lookup_dsl_nonzero;
    end
  end

  // HISTORY PICK
  // The entry found in cycle 2 is copied in cycle 4, with a header digest
  // error of this cycle applied as the history applies it, so that cycle 5
  // chooses only between this copy and the u_ctx_pdu read register.
  always_ff @(posedge clk) begin
    pick_pad <= history_pad[stage4_index];
    if (history_hd_match[stage4_index]) begin
      pick_section <= history_marker_en[stage4_index] ? SEC_RESYNC : SEC_CLOSED;
      pick_left <= LEFT_UNKNOWN;
      pick_unknown <= 1'b1;
      pick_first_end <= BEYOND;
    end else begin
      pick_section <= history_section[stage4_index];
      pick_left <= history_left[stage4_index];
      pick_unknown <= (history_left[stage4_index] == LEFT_UNKNOWN);
      pick_first_end <= entry_end(history_section[stage4_index], history_left[stage4_index]);
    end
  end

  ddp_clock_gate u_fields_read_gate (
    .clk     (clk),
    .en      (stage4_header_read),
    .test_en (test_mode),
    .gclk    (hdr_clk)
  );

  always_ff @(posedge hdr_clk) begin
    hdr_fields_read <= hdr_read[47:0];
  end

  // CYCLE 5 START OF WORD
  // The first section end and the bytes left after the word are formed for
  // each source of the start state (live, history pick, u_ctx_pdu read)
  // before the source is chosen, which keeps the choice out of the adders.
  assign hd_live = hd_error_valid & live_valid & (hd_error_conn == live_conn);
  assign hd_override = hd_live & ~restore;
  assign live_section_eff = hd_live ? (live_marker_en ? SEC_RESYNC : SEC_CLOSED) : section;
  assign live_left_eff = hd_live ? LEFT_UNKNOWN : section_left;

  assign pointer_low = {1'b0, mc_ptr[4:0]} + {1'b0, mc_ptr_pos};
  assign pointer_far = (mc_ptr[31:5] != 27'd0);
  assign pointer_first_end = (pointer_far | (pointer_low >= 6'(BEYOND))) ? BEYOND : pointer_low[4:0];

  // The chain takes the low bits of the bytes left as its first section end.
  // They are exact unless the section is closed or runs past the word, which
  // a wide compare finds (the far flags) beside the chain.
  assign live_unknown = (section_left == LEFT_UNKNOWN);
  assign live_far = (entry_end(section, section_left) == BEYOND);
  assign live_countdown = section_left - 24'(mc_count);

  assign ctx_section = ctx_read[34:32];
  assign ctx_left = ctx_read[58:35];
  assign ctx_unknown = (ctx_left == LEFT_UNKNOWN);
  assign ctx_far = (entry_end(ctx_section, ctx_left) == BEYOND);
  assign ctx_countdown = ctx_left - 24'(mc_count);
  assign pick_far = (pick_first_end == BEYOND);
  assign pick_countdown = pick_left - 24'(mc_count);

  assign restored_section = stage5_hit ? pick_section : ctx_section;
  assign restored_pad = stage5_hit ? pick_pad : ctx_read[60:59];

  // The digest compactor's write-back can arrive in the very cycle that the
  // connection returns, so it is taken straight from the port.
  assign wb_bypass = wb_valid & (wb_conn == mc_conn);

  always_comb begin
    if (wb_bypass) begin
      restored_crc = wb_crc;
      restored_accepted = wb_accepted;
      restored_open = wb_open;
      restored_rejected = wb_rejected;
    end else if (stage5_hit & history_wb_done[stage5_index]) begin
      restored_crc = history_crc[stage5_index];
      restored_accepted = history_accepted[stage5_index];
      restored_open = history_open[stage5_index];
      restored_rejected = history_rejected[stage5_index];
    end else begin
      restored_crc = ctx_read[31:0];
      restored_accepted = ctx_read[61];
      restored_open = ctx_read[62];
      restored_rejected = ctx_read[63];
    end
  end

  // The chain below runs as if no header digest error came in this cycle.
  // The error arrives late from the digest compactor, so its outcome is
  // formed on its own and selected at the end.
  assign start_section = 3'(choose(chain_source, 64'(section), 64'(pick_section), 64'(ctx_section)));
  assign start_unknown = 1'(choose(chain_source, 64'(live_unknown), 64'(pick_unknown), 64'(ctx_unknown)));
  assign start_far = 1'(choose(chain_source, 64'(live_far), 64'(pick_far), 64'(ctx_far)));
  assign base_first_end = 5'(choose(chain_source, 64'(section_left[4:0]), 64'(pick_first_end), 64'(ctx_left[4:0])));
  assign chain_pad = 2'(choose(chain_source, 64'(pad_trail), 64'(pick_pad), 64'(ctx_read[60:59])));
  assign start_length_ahs = chain_source[LIVE] ? length_ahs : restore_length_ahs;
  assign start_length_dsl = chain_source[LIVE] ? length_dsl : restore_length_dsl;
  assign start_dsl_nonzero = chain_source[LIVE] ? dsl_nonzero : restore_dsl_nonzero;

  assign start_left = 24'(choose(left_source, 64'(section_left), 64'(pick_left), 64'(ctx_left)));
  assign start_countdown = 24'(choose(left_source, 64'(live_countdown), 64'(pick_countdown), 64'(ctx_countdown)));

  assign start_pad = 2'(choose_field(field_source, 64'(pad_live), 64'(history_pad[0]), 64'(history_pad[1]),
                                     64'(ctx_read[60:59])));
  assign start_fields = 48'(choose_field(field_source, 64'({dsl_live, ahs_live, flags_live, opcode_live}),
                                         64'(history_fields[0]), 64'(history_fields[1]), 64'(hdr_fields_read)));
  assign start_tag = choose_field(field_source, {field_offset, field_ttt}, history_tag[0], history_tag[1], hdr_read);

  // SECTION CHAIN
  // Slots 0 to 5 follow the PDU order from the basic header to the data
  // digest, and slot 6 is the next basic header. Resynchronizing and closed
  // connections enter at slot 5 with their own code. The chain runs on the
  // state without a marker pointer and with a start section that ends in
  // the word. The other cases are selected at its output (LATE OUTCOMES).
  always_comb begin
    case (start_section)
      SEC_RESYNC,
      SEC_CLOSED: base_slot = 3'd5;
      default: base_slot = start_section;
    endcase
  end

  assign start_slot = base_slot;
  assign last_code = (start_slot == 3'd5) ? start_section : SEC_DDIGEST;

  assign pointer_used = mc_ptr_valid & (start_section == SEC_RESYNC) & start_unknown;
  assign effective_unknown = (start_section == SEC_CLOSED) | start_unknown;

  // The pointer target saturates below the unknown value. Its bytes left
  // are formed from the pointer less the lanes it starts after.
  assign pointer_saturated = (mc_ptr[31:24] != 8'd0) | ((mc_ptr[23:5] == 19'h7FFFF) & (pointer_low >= 6'd31));
  assign pointer_shift = {1'b0, mc_ptr_pos} - {1'b0, mc_count};
  assign pointer_countdown = pointer_saturated ? (LEFT_LARGEST - 24'(mc_count)) :
                                                 (mc_ptr[23:0] + {{18{pointer_shift[5]}}, pointer_shift});

  assign length[1] = start_length_ahs;
  assign length[2] = mc_hdigest_en ? 5'd4 : 5'd0;
  assign length[3] = start_length_dsl;
  assign length[4] = {3'd0, chain_pad};
  assign length[5] = (mc_ddigest_en & ((base_slot >= 3'd3) | start_dsl_nonzero)) ? 5'd4 : 5'd0;

  // Lengths clamped to five bits keep every sum below seven bits, so the
  // distances need no saturation.
  always_comb begin
    distance = '0;
    for (int s = 0; s < 5; s++) begin
      for (int k = s + 1; k < 6; k++) begin
        if (k == s + 1) begin
          distance[s][k] = 7'(length[k]);
        end else begin
          distance[s][k] = distance[s][k-1] + 7'(length[k]);
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      if (3'(k) < base_slot) begin
        slot_end[k] = 7'd0;
      end else if (3'(k) == base_slot) begin
        slot_end[k] = 7'(base_first_end);
      end else begin
        slot_end[k] = 7'(base_first_end) + distance[base_slot][k];
      end
    end
  end

  // Slot ends of a far start section, which the lane outputs still report
  assign far_tail_end = 7'(BEYOND) + distance[base_slot][5];
  assign far_header_end = (base_slot > 3'd2) ? 7'd0 : 7'(BEYOND) + distance[base_slot][2];

  // Slots before the start slot end at 0, so they hold no lane.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lane_slot[i] = 3'd6;
      for (int k = 5; k >= 0; k--) begin
        if (7'(i) < slot_end[k]) begin
          lane_slot[i] = 3'(k);
        end
      end
    end
  end

  // POSITION UPDATE
  // Only the section reached at the end of the word can be long. Its bytes
  // left are formed for every slot at once, from the length less the word's
  // count, plus the slot's start in the word, and the slot is chosen last.
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      before_end[k] = (7'(mc_count) < slot_end[k]);
    end
  end

  assign stay = (7'(mc_count) < 7'(base_first_end));
  assign hold = start_far | stay;

  always_comb begin
    for (int k = 1; k < 6; k++) begin
      enter[k] = before_end[k] & ~before_end[k-1] & ~stay;
    end
    enter[6] = ~before_end[5];
  end

  // A header that started in the previous word cannot end in this one, so
  // these two take the field registers without the bytes still pending.
  assign chain_ahs = 8'(choose_field(field_source, 64'(field_ahs), 64'(history_fields[0][23:16]),
                                     64'(history_fields[1][23:16]), 64'(hdr_fields_read[23:16])));
  assign chain_dsl = 24'(choose_field(field_source, 64'(field_dsl), 64'(history_fields[0][47:24]),
                                      64'(history_fields[1][47:24]), 64'(hdr_fields_read[47:24])));
  assign ahs_less_count = {14'd0, chain_ahs, 2'b00} - 24'(mc_count);
  assign dsl_less_count = chain_dsl - 24'(mc_count);

  // The short sections leave at most 48 bytes, which seven bits hold.
  assign hdigest_left = 7'd4 - 7'(mc_count) + slot_end[1];
  assign pad_left = 7'(chain_pad) - 7'(mc_count) + slot_end[3];
  assign ddigest_left = 7'd4 - 7'(mc_count) + slot_end[4];
  assign next_header_left = 7'(BHS_BYTES) - 7'(mc_count) + slot_end[5];

  assign arrival_left[1] = add_start(ahs_less_count, slot_end[0]);
  assign arrival_left[2] = 24'(hdigest_left);
  assign arrival_left[3] = add_start(dsl_less_count, slot_end[2]);
  assign arrival_left[4] = 24'(pad_left);
  assign arrival_left[5] = 24'(ddigest_left);
  assign arrival_left[6] = 24'(next_header_left);

  assign continue_left = effective_unknown ? LEFT_UNKNOWN : start_countdown;

  // A restart that falls on the word boundary stays in section 6 with no
  // bytes left, so that the next word still reports the resync lane.
  assign restart_at_end = (start_section == SEC_RESYNC) & enter[6] & (slot_end[5] == 7'(mc_count));

  always_comb begin
    next_section = 3'd0;
    next_left = 24'd0;
    if (hold) begin
      next_section = start_section;
      next_left = continue_left;
    end else if (restart_at_end) begin
      next_section = SEC_RESYNC;
    end else begin
      for (int k = 1; k < 7; k++) begin
        if (enter[k]) begin
          next_section = next_section | ((k == 5) ? SEC_DDIGEST : (k == 6) ? SEC_BHS : 3'(k));
          next_left = next_left | arrival_left[k];
        end
      end
    end
  end

  // LATE OUTCOMES
  // A header digest error turns the live connection resynchronizing or
  // closed at the start of the word, and a marker pointer restarts a
  // resynchronizing connection. In both only the pointer can end the section
  // inside the word, so they share one outcome. The error arrives late from
  // the digest compactor, and the pointer and the far start hang on wide
  // compares of the start state, so all three are selected after the chain.
  assign error_section = live_marker_en ? SEC_RESYNC : SEC_CLOSED;
  assign late = hd_override | pointer_used;
  assign late_section = hd_override ? error_section : SEC_RESYNC;
  assign late_pointer = hd_override ? (mc_ptr_valid & live_marker_en) : 1'b1;
  assign late_end = late_pointer ? 7'(pointer_first_end) : 7'(BEYOND);
  assign late_stay = (7'(mc_count) < late_end);
  assign late_later = (late_end < 7'(mc_count));
  assign late_header_left = 7'(BHS_BYTES) - 7'(mc_count) + late_end;

  always_comb begin
    if (late_stay) begin
      late_next_section = late_section;
      late_next_left = late_pointer ? pointer_countdown : LEFT_UNKNOWN;
    end else if (late_end == 7'(mc_count)) begin
      late_next_section = SEC_RESYNC;
      late_next_left = 24'd0;
    end else begin
      late_next_section = SEC_BHS;
      late_next_left = 24'(late_header_left);
    end
  end

  assign chain_section = late ? late_next_section : next_section;
  assign chain_left = late ? late_next_left : next_left;
  assign tail_later = late ? late_later : (~start_far & start_later);

  // LANE OUTPUTS
  // Each case forms its own lanes, so the late flags only choose.
  always_comb begin
    if (late) begin
      tail_lane = late_end[3:0];
      tail_last_lane = 4'(late_end - 7'd1);
      header_last_lane = 4'd15;
    end else if (start_far) begin
      tail_lane = far_tail_end[3:0];
      tail_last_lane = 4'(far_tail_end - 7'd1);
      header_last_lane = 4'(far_header_end - 7'd1);
    end else begin
      tail_lane = slot_end[5][3:0];
      tail_last_lane = 4'(slot_end[5] - 7'd1);
      header_last_lane = 4'(slot_end[2] - 7'd1);
    end
  end

  // A word with a sequence gap is undelineated whole.
  always_comb begin
    if (mc_seq_gap) begin
      word_section = mc_marker_en ? SEC_RESYNC : SEC_CLOSED;
      word_left = LEFT_UNKNOWN;
    end else begin
      word_section = chain_section;
      word_left = chain_left;
    end
  end

  // LANE TAGS
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      case (lane_slot[i])
        3'd5: chain_lane_code[i] = last_code;
        3'd6: chain_lane_code[i] = SEC_BHS;
        default: chain_lane_code[i] = lane_slot[i];
      endcase
      if (mc_seq_gap) begin
        lane_section[3*i +: 3] = mc_marker_en ? SEC_RESYNC : SEC_CLOSED;
      end else if (late) begin
        lane_section[3*i +: 3] = (7'(i) < late_end) ? late_section : SEC_BHS;
      end else if (start_far) begin
        lane_section[3*i +: 3] = start_section;
      end else begin
        lane_section[3*i +: 3] = chain_lane_code[i];
      end
    end
  end

  // PDU START AND HEADER END
  assign start_at_zero = (start_section == SEC_BHS) & (start_left == BHS_BYTES) & (mc_count != 5'd0);
  assign start_later = (slot_end[5] < 7'(mc_count));
  assign pdu_start = ~mc_seq_gap & ((start_at_zero & ~hd_override) | tail_later);
  assign pdu_start_lane = (start_at_zero & ~hd_override) ? 4'd0 : tail_lane;

  // A resynchronizing section sits in slot 5 and ends at the first end, so
  // the resync flag skips the slot adders.
  assign resync_later = late ? late_later : (~start_far & (7'(base_first_end) < 7'(mc_count)));
  assign resync = ~mc_seq_gap & ((late ? late_section : start_section) == SEC_RESYNC) & resync_later;

  assign header_done = ~mc_seq_gap & ~late & ~start_far & (start_slot <= 3'd2) & (slot_end[2] != 7'd0) &
                       (slot_end[2] <= 7'(mc_count));

  // The end of slot 5 is the PDU end only where the chain runs on a PDU, so
  // it is taken beside the position update and adds nothing to its loop.
  assign pdu_end = ~mc_seq_gap & ~late & ~start_far & (last_code == SEC_DDIGEST) & (slot_end[5] != 7'd0) &
                   (slot_end[5] <= 7'(mc_count));

  // FIELD CAPTURE
  // The tail of the current basic header and the head of the next one can
  // share a word (48-byte PDUs). Bytes of the current header are captured
  // here, with byte j in rotate_current lane j mod 16. Bytes of a header that
  // starts in this word are taken one cycle later from the output register,
  // because the start lane comes last out of the section chain.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      word_byte[i] = mc_data[8*i +: 8];
    end
  end

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      rotate_current[t] = word_byte[4'(t) + start_left[3:0]];
    end
  end

  assign current_origin = 7'(start_left[5:0]);

  always_comb begin
    for (int m = 0; m < 14; m++) begin
      capture[m] = ~mc_seq_gap & ~hd_override & (start_section == SEC_BHS) & (start_left <= BHS_BYTES) &
                   (FIELD_BYTE[m] + current_origin >= 7'd48) &
                   (FIELD_BYTE[m] + current_origin < 7'd48 + 7'(mc_count));
      capture_byte[m] = rotate_current[FIELD_BYTE[m][3:0]];
    end
    for (int m = 0; m < 6; m++) begin
      late_hit[m] = late_later & (FIELD_BYTE[m] + late_end < 7'(mc_count));
      chain_hit[m] = start_later & (FIELD_BYTE[m] + slot_end[5] < 7'(mc_count));
      next_hit[m] = ~mc_seq_gap & (late ? late_hit[m] : (~start_far & chain_hit[m]));
    end
  end

  assign opcode_next = capture[0] ? capture_byte[0] : start_fields[7:0];
  assign flags_next = capture[1] ? capture_byte[1] : start_fields[15:8];
  assign ahs_next = capture[2] ? capture_byte[2] : start_fields[23:16];
  assign dsl_next[23:16] = capture[3] ? capture_byte[3] : start_fields[47:40];
  assign dsl_next[15:8] = capture[4] ? capture_byte[4] : start_fields[39:32];
  assign dsl_next[7:0] = capture[5] ? capture_byte[5] : start_fields[31:24];
  assign ttt_next[31:24] = capture[6] ? capture_byte[6] : start_tag[31:24];
  assign ttt_next[23:16] = capture[7] ? capture_byte[7] : start_tag[23:16];
  assign ttt_next[15:8] = capture[8] ? capture_byte[8] : start_tag[15:8];
  assign ttt_next[7:0] = capture[9] ? capture_byte[9] : start_tag[7:0];
  assign offset_next[31:24] = capture[10] ? capture_byte[10] : start_tag[63:56];
  assign offset_next[23:16] = capture[11] ? capture_byte[11] : start_tag[55:48];
  assign offset_next[15:8] = capture[12] ? capture_byte[12] : start_tag[47:40];
  assign offset_next[7:0] = capture[13] ? capture_byte[13] : start_tag[39:32];
  assign pad_next = capture[5] ? 2'(3'd4 - {1'b0, capture_byte[5][1:0]}) : start_pad;

  // LIVE STATE
  assign live_ctx_write = ring_ctx_write & live_valid & (mem_index[5:0] == live_conn);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid <= 1'b0;
      live_conn <= 6'd0;
      live_marker_en <= 1'b0;
      section <= SEC_CLOSED;
      section_left <= LEFT_UNKNOWN;
      pad_bytes <= 2'd0;
      pad_pending <= 1'b0;
    end else if (mc_valid) begin
      live_valid <= 1'b1;
      live_conn <= mc_conn;
      live_marker_en <= mc_marker_en;
      section <= word_section;
      section_left <= word_left;
      pad_bytes <= pad_next;
      pad_pending <= next_hit[5];
    end else if (live_ctx_write) begin
      section <= mem_wdata[34:32];
      section_left <= mem_wdata[58:35];
      pad_bytes <= mem_wdata[60:59];
      pad_pending <= 1'b0;
    end else if (hd_live) begin
      section <= live_section_eff;
      section_left <= live_left_eff;
    end
  end

  ddp_clock_gate u_word_gate (
    .clk     (clk),
    .en      (mc_valid),
    .test_en (test_mode),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    field_opcode <= opcode_next;
    field_flags <= flags_next;
    field_ahs <= ahs_next;
    field_dsl <= dsl_next;
    field_ttt <= ttt_next;
    field_offset <= offset_next;
    next_lane <= tail_lane;
  end

  // NEXT HEADER HEAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pending <= 6'd0;
    end else if (mc_valid) begin
      next_pending <= next_hit[5:0];
    end
  end

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      next_byte[m] = dl_data[8*(next_lane + FIELD_BYTE[m][3:0]) +: 8];
    end
  end

  assign opcode_live = next_pending[0] ? next_byte[0] : field_opcode;
  assign flags_live = next_pending[1] ? next_byte[1] : field_flags;
  assign ahs_live = next_pending[2] ? next_byte[2] : field_ahs;
  assign dsl_live[23:16] = next_pending[3] ? next_byte[3] : field_dsl[23:16];
  assign dsl_live[15:8] = next_pending[4] ? next_byte[4] : field_dsl[15:8];
  assign dsl_live[7:0] = next_pending[5] ? next_byte[5] : field_dsl[7:0];
  assign pad_live = pad_pending ? 2'(3'd4 - {1'b0, next_byte[5][1:0]}) : pad_bytes;

  // The lengths and the pad trail the fields by one cycle. A basic header
  // ends at least two words after its bytes 4 to 7, so the chain never sees a
  // stale value, and the output register stays out of the chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_ahs <= 5'd0;
      length_dsl <= 5'd0;
      dsl_nonzero <= 1'b0;
      pad_trail <= 2'd0;
    end else if (restore) begin
      length_ahs <= restore_length_ahs;
      length_dsl <= restore_length_dsl;
      dsl_nonzero <= restore_dsl_nonzero;
      pad_trail <= restored_pad;
    end else begin
      pad_trail <= (live_ctx_write & ~mc_valid) ? mem_wdata[60:59] : pad_live;
      length_ahs <= (ahs_live >= 8'd5) ? BEYOND : {ahs_live[2:0], 2'b00};
      length_dsl <= (dsl_live >= 24'(BEYOND)) ? BEYOND : dsl_live[4:0];
      dsl_nonzero <= (dsl_live != 24'd0);
    end
  end

  // HISTORY
  // The leaving connection is pushed in cycle 5 of the change word. An entry
  // stays until both memories hold it. Its u_ctx_pdu write waits for the
  // digest compactor's fields, and its u_hdr writes are made only where the
  // connection left inside a header.
  assign push = restore & live_valid;
  assign victim = ~history_newest;
  assign push_in_header = ((live_section_eff == SEC_BHS) & (live_left_eff != BHS_BYTES)) |
                          (live_section_eff == SEC_AHS) | (live_section_eff == SEC_HDIGEST);

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      history_done[e] = history_ctx_written[e] & (history_hdr_pending[e] == 2'b00);
      history_wb_match[e] = wb_valid & history_valid[e] & ~history_wb_done[e] & (history_conn[e] == wb_conn);
      history_hd_match[e] = hd_error_valid & history_valid[e] & (history_conn[e] == hd_error_conn);
      history_ring_match[e] = ring_ctx_write & history_valid[e] & history_done[e] &
                              (history_conn[e] == mem_index[5:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= 2'b00;
      history_newest <= 1'b0;
      history_section <= '0;
      history_left <= '0;
      history_hdr_pending <= '0;
      history_wb_done <= 2'b00;
      history_ctx_written <= 2'b00;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (push && (victim == 1'(e))) begin
          history_valid[e] <= 1'b1;
          history_section[e] <= live_section_eff;
          history_left[e] <= live_left_eff;
          history_hdr_pending[e] <= push_in_header ? 2'b11 : 2'b00;
          history_wb_done[e] <= 1'b0;
          history_ctx_written[e] <= 1'b0;
        end else begin
          if (history_ring_match[e]) begin
            history_valid[e] <= 1'b0;
          end
          if (history_hd_match[e]) begin
            history_section[e] <= history_marker_en[e] ? SEC_RESYNC : SEC_CLOSED;
            history_left[e] <= LEFT_UNKNOWN;
          end
          if (history_wb_match[e]) begin
            history_wb_done[e] <= 1'b1;
          end
          if (ctx_history_write && (ctx_history_entry == 1'(e))) begin
            history_ctx_written[e] <= 1'b1;
          end
          if (hdr_history_write && (hdr_history_entry == 1'(e))) begin
            history_hdr_pending[e][hdr_history_half] <= 1'b0;
          end
        end
      end
      if (push) begin
        history_newest <= victim;
      end
    end
  end

  generate
    for (genvar e = 0; e < 2; e++) begin : g_history
      ddp_clock_gate u_history_gate (
        .clk     (clk),
        .en      (push & (victim == 1'(e))),
        .test_en (test_mode),
        .gclk    (history_clk[e])
      );

      logic [5:0]  conn;
      logic [1:0]  pad;
      logic        marker_en;
      logic [47:0] fields;
      logic [63:0] tag;
      logic [31:0] crc;
      logic        accepted;
      logic        open;
      logic        rejected;

      always_ff @(posedge history_clk[e]) begin
        conn <= live_conn;
        pad <= pad_live;
        marker_en <= live_marker_en;
        fields <= {dsl_live, ahs_live, flags_live, opcode_live};
        tag <= {field_offset, field_ttt};
      end

      assign history_conn[e] = conn;
      assign history_pad[e] = pad;
      assign history_marker_en[e] = marker_en;
      assign history_fields[e] = fields;
      assign history_tag[e] = tag;

      ddp_clock_gate u_history_wb_gate (
        .clk     (clk),
        .en      (history_wb_match[e]),
        .test_en (test_mode),
        .gclk    (history_wb_clk[e])
      );

      always_ff @(posedge history_wb_clk[e]) begin
        crc <= wb_crc;
        accepted <= wb_accepted;
        open <= wb_open;
        rejected <= wb_rejected;
      end

      assign history_crc[e] = crc;
      assign history_accepted[e] = accepted;
      assign history_open[e] = open;
      assign history_rejected[e] = rejected;
    end
  endgenerate

  // HEADER SAVED FLAGS
  // A connection whose last segment ended inside a header has its fields read
  // back at its next change word. The others skip both reads, which keeps
  // every boundary within four accesses of u_hdr.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_saved <= 64'd0;
    end else if (push) begin
      header_saved[live_conn] <= push_in_header;
    end
  end

  // CURSOR WRITE QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cursor_queue_valid <= 2'b00;
      cursor_queue_head <= 1'b0;
      cursor_queue_tail <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (cursor_wb_valid && (cursor_queue_tail == 1'(e))) begin
          cursor_queue_valid[e] <= 1'b1;
        end else if (cursor_write && (cursor_queue_head == 1'(e))) begin
          cursor_queue_valid[e] <= 1'b0;
        end
      end
      if (cursor_wb_valid) begin
        cursor_queue_tail <= ~cursor_queue_tail;
      end
      if (cursor_write) begin
        cursor_queue_head <= ~cursor_queue_head;
      end
    end
  end

  generate
    for (genvar e = 0; e < 2; e++) begin : g_cursor_queue
      ddp_clock_gate u_cursor_queue_gate (
        .clk     (clk),
        .en      (cursor_wb_valid & (cursor_queue_tail == 1'(e))),
        .test_en (test_mode),
        .gclk    (cursor_queue_clk[e])
      );

      logic [5:0]  conn;
      logic [48:0] value;

      always_ff @(posedge cursor_queue_clk[e]) begin
        conn <= cursor_wb_conn;
        value <= cursor_wb;
      end

      assign cursor_queue_conn[e] = conn;
      assign cursor_queue_value[e] = value;
    end
  endgenerate

  // HEADER SAVE MEMORY
  // Reads take fixed slots (cycles 2, 3 and 5 of a change word). Writes of
  // the history go first in the free slots, the cursor queue next, the ring
  // last.
  // A segment that starts in the padding or data digest of a placed Data-Out still needs its
  // cursor, because the task index for the expected-offset update comes with it.
  assign cursor_read = restore & restored_accepted &
                       ((restored_section == SEC_DATA) | (restored_section == SEC_PAD) | (restored_section == SEC_DDIGEST));
  assign header_reads = fields_issue | tag_issue;
  assign hdr_traffic = header_reads | cursor_read;

  always_comb begin
    hdr_history_entry = victim;
    if (history_hdr_pending[victim] == 2'b00) begin
      hdr_history_entry = history_newest;
    end
    hdr_history_half = ~history_hdr_pending[hdr_history_entry][0];
  end

  // A queued cursor of a connection whose change word is in cycles 2 to 4 goes
  // ahead of the history, so that its cursor read in cycle 5 finds it. Such a
  // connection left inside data and has no header reads in those cycles.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      cursor_queue_entering[e] = cursor_queue_valid[e] &
                                 ((stage2_change & (cursor_queue_conn[e] == stage2_conn)) |
                                  (stage3_change & (cursor_queue_conn[e] == stage3_conn)) |
                                  (stage4_change & (cursor_queue_conn[e] == stage4_conn)));
    end
  end

  assign cursor_urgent = |cursor_queue_entering;
  assign history_write_ready = ~cursor_urgent & history_valid[hdr_history_entry] &
                               (history_hdr_pending[hdr_history_entry] != 2'b00);
  assign cursor_write_ready = cursor_queue_valid[cursor_queue_head];
  assign hdr_history_write = ~hdr_traffic & history_write_ready;
  assign cursor_write = ~hdr_traffic & ~history_write_ready & cursor_write_ready;

  // The cursor read hangs on the digest compactor's write-back of this cycle,
  // so it is applied after every other choice of the port. The write data
  // is chosen as if no read were issued, which a read ignores.
  assign ring_candidate_hdr = ring_pending & (mem_sel == 3'd3) & ~header_reads & ~history_write_ready &
                              ~cursor_write_ready;

  always_comb begin
    hdr_en = cursor_read | header_reads | history_write_ready | cursor_write_ready | ring_candidate_hdr;
    hdr_we = ~cursor_read & ~header_reads & (history_write_ready | cursor_write_ready |
                                             (ring_pending & (mem_sel == 3'd3) & mem_we));
    if (fields_issue) begin
      hdr_addr = {stage2_conn, 3'd0};
    end else if (tag_issue) begin
      hdr_addr = {stage3_conn, 3'd1};
    end else if (history_write_ready) begin
      hdr_addr = {history_conn[hdr_history_entry], 2'b00, hdr_history_half};
    end else if (cursor_write_ready) begin
      hdr_addr = {cursor_queue_conn[cursor_queue_head], 3'd2};
    end else begin
      hdr_addr = mem_index;
    end
    if (cursor_read) begin
      hdr_addr = {mc_conn, 3'd2};
    end
    if (history_write_ready) begin
      if (hdr_history_half) begin
        hdr_wdata = history_tag[hdr_history_entry];
      end else begin
        hdr_wdata = {16'd0, history_fields[hdr_history_entry]};
      end
    end else if (cursor_write_ready) begin
      hdr_wdata = {15'd0, cursor_queue_value[cursor_queue_head]};
    end else begin
      hdr_wdata = mem_wdata;
    end
  end

  ddp_sram_sp512x64 u_hdr (
    .clk   (clk),
    .en    (hdr_en),
    .we    (hdr_we),
    .addr  (hdr_addr),
    .wdata (hdr_wdata),
    .wmask ({64{1'b1}}),
    .rdata (hdr_rdata)
  );

  always_ff @(posedge clk) begin
    hdr_read <= hdr_rdata;
  end

  // PDU CONTEXT MEMORY
  assign ctx_traffic = stage3_change;

  always_comb begin
    ctx_history_entry = victim;
    if (~history_valid[victim] | history_ctx_written[victim] | ~history_wb_done[victim]) begin
      ctx_history_entry = history_newest;
    end
  end

  assign ctx_history_write = ~init_active & ~ctx_traffic & history_valid[ctx_history_entry] &
                             history_wb_done[ctx_history_entry] & ~history_ctx_written[ctx_history_entry];

  always_comb begin
    ctx_en = init_active | ctx_traffic | ctx_history_write | ring_issue_ctx;
    ctx_we = init_active | ctx_history_write | (ring_issue_ctx & mem_we);
    if (init_active) begin
      ctx_addr = init_index;
    end else if (ctx_traffic) begin
      ctx_addr = stage3_conn;
    end else if (ctx_history_write) begin
      ctx_addr = history_conn[ctx_history_entry];
    end else begin
      ctx_addr = mem_index[5:0];
    end
    if (init_active) begin
      ctx_wdata = {29'd0, SEC_CLOSED, 32'd0};
    end else if (ctx_history_write) begin
      ctx_wdata = {history_rejected[ctx_history_entry],
                   history_open[ctx_history_entry],
                   history_accepted[ctx_history_entry],
                   history_pad[ctx_history_entry],
                   history_left[ctx_history_entry],
                   history_section[ctx_history_entry],
                   history_crc[ctx_history_entry]};
    end else begin
      ctx_wdata = mem_wdata;
    end
  end

  ddp_sram_sp64x64 u_ctx_pdu (
    .clk   (clk),
    .en    (ctx_en),
    .we    (ctx_we),
    .addr  (ctx_addr),
    .wdata (ctx_wdata),
    .wmask ({64{1'b1}}),
    .rdata (ctx_rdata)
  );

  always_ff @(posedge clk) begin
    ctx_read <= ctx_rdata;
  end

  // INITIALIZATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_index <= 6'd0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_index <= init_index + 6'd1;
      if (init_index == 6'd63) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // RING ACCESS
  // Answers come two cycles after the issue, when a read has passed the
  // register at the macro. Writes answer at the same distance.
  assign ring_pending = mem_req & init_done & ~ring_wait & ~mem_ack_delineator;
  assign ring_issue_ctx = ring_pending & (mem_sel == 3'd2) & ~ctx_traffic & ~ctx_history_write;
  assign ring_issue_hdr = ring_candidate_hdr & ~cursor_read;
  assign ring_ctx_write = ring_issue_ctx & mem_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_wait <= 1'b0;
      ring_wait_ctx <= 1'b0;
      ring_wait_hdr <= 1'b0;
      mem_ack_delineator <= 1'b0;
      ring_ack_ctx <= 1'b0;
      ring_ack_hdr <= 1'b0;
    end else begin
      ring_wait <= ring_issue_ctx | ring_issue_hdr;
      ring_wait_ctx <= ring_issue_ctx & ~mem_we;
      ring_wait_hdr <= ring_issue_hdr & ~mem_we;
      mem_ack_delineator <= ring_wait;
      ring_ack_ctx <= ring_wait_ctx;
      ring_ack_hdr <= ring_wait_hdr;
    end
  end

  assign mem_rdata_delineator = ({64{ring_ack_ctx}} & ctx_read) | ({64{ring_ack_hdr}} & hdr_read);

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_valid <= 1'b0;
      ev_resync <= 1'b0;
      cursor_stage <= 1'b0;
      cursor_stage_conn <= 6'd0;
      dl_cursor_valid <= 1'b0;
      dl_cursor_conn <= 6'd0;
    end else begin
      dl_valid <= mc_valid;
      ev_resync <= mc_valid & resync;
      cursor_stage <= cursor_read;
      cursor_stage_conn <= mc_conn;
      dl_cursor_valid <= cursor_stage;
      dl_cursor_conn <= cursor_stage_conn;
    end
  end

  // The cursor is taken from the macro register, which holds it through
  // cycle 7. A read issued in cycle 6 reaches that register only at the end
  // of cycle 7.
  assign dl_cursor = hdr_read[48:0];

  always_ff @(posedge word_clk) begin
    dl_conn <= mc_conn;
    dl_sop <= mc_sop;
    dl_eop <= mc_eop;
    dl_change <= mc_change;
    dl_data <= mc_data;
    dl_count <= mc_count;
    dl_section <= lane_section;
    dl_start <= pdu_start;
    dl_start_lane <= pdu_start_lane;
    dl_header_done <= header_done;
    dl_header_lane <= header_last_lane;
    dl_end <= pdu_end;
    dl_end_lane <= tail_last_lane;
    dl_opcode <= start_fields[5:0];
    dl_dsl <= start_fields[47:24];
    dl_ttt <= start_tag[31:0];
    dl_offset <= offset_next;
    dl_pad <= start_pad;
    dl_seq_gap <= mc_seq_gap;
    dl_hdigest_en <= mc_hdigest_en;
    dl_ddigest_en <= mc_ddigest_en;
    dl_marker_en <= mc_marker_en;
    dl_resync_lane_valid <= resync;
    dl_resync_lane <= tail_lane;
    dl_restore_valid <= restore;
    dl_restore_crc <= restored_crc;
    dl_restore_accepted <= restored_accepted;
    dl_restore_open <= restored_open;
    dl_restore_rejected <= restored_rejected;
  end

endmodule
