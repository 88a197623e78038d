// Segment intake, stream context and marker locator.
module ddp_intake
  import ddp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // RECEIVE STREAM
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [127:0] rx_data,
  input  logic [15:0]  rx_keep,
  input  logic [5:0]   rx_conn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  rx_seq,            // bits 21:0 are compared
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         rx_sop,
  input  logic         rx_eop,

  // ADMISSION AND INITIALIZATION
  input  logic         init_done_all,
  input  logic         admit_ok,
  output logic         init_done,

  // CYCLE 1 WORD
  output logic         c1_valid,
  output logic [5:0]   c1_conn,
  output logic         c1_change,

  // TO MARKER COMPACTOR
  output logic         in_valid,
  output logic [5:0]   in_conn,
  output logic [127:0] in_data,
  output logic [15:0]  in_keep,
  output logic         in_sop,
  output logic         in_eop,
  output logic         in_change,
  output logic [15:0]  in_mark,
  output logic [2:0]   in_mark_index,
  output logic         in_hdigest_en,
  output logic         in_ddigest_en,
  output logic         in_marker_en,
  output logic         in_seq_gap,

  // COUNTER EVENT
  output logic         ev_seq_gap,

  // RING MEMORY BUS
  input  logic         mem_req,
  input  logic [2:0]   mem_sel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   mem_index,         // bits 5:0 address the 64 entries
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         mem_we,
  input  logic [63:0]  mem_wdata,
  output logic         mem_ack,
  output logic [63:0]  mem_rdata
);

  // PORT REGISTERS
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic [5:0]   conn;
    logic [21:0]  seq;
    logic         sop;
    logic         eop;
  } rx_word_t;

  rx_word_t     slot [2];
  rx_word_t     port;
  logic         port_valid;
  logic [127:0] port_data;
  logic [15:0]  port_keep;
  logic [5:0]   port_conn;
  logic [21:0]  port_seq;
  logic         port_sop;
  logic         port_eop;

  logic         rx_valid_q;
  logic         ready_was;
  logic         arrived;
  logic [1:0]   held;                   // words in the slots, without one that arrived at the last edge
  logic [1:0]   count;
  logic [1:0]   held_next;
  logic         head;                   // slot of the oldest word
  logic         fill;                   // slot written next, without one that arrived at the last edge
  logic         fill_now;
  logic         leave;

  // ADMISSION STATE
  logic         previous_valid;
  logic [5:0]   previous_conn;
  logic [2:0]   change_age;             // cycles since the last admitted change, saturates at 4
  logic         port_change;
  logic         spacing_ok;

  // STAGE 2
  logic         stage2_valid;
  logic [127:0] stage2_data;
  logic [15:0]  stage2_keep;
  logic [5:0]   stage2_conn;
  logic [21:0]  stage2_seq;
  logic         stage2_sop;
  logic         stage2_eop;
  logic         stage2_change;
  logic [4:0]   stage2_count;
  logic         stage2_clk;

  // STAGE 3
  logic         stage3_valid;
  logic [127:0] stage3_data;
  logic [15:0]  stage3_keep;
  logic [5:0]   stage3_conn;
  logic [21:0]  stage3_seq;
  logic         stage3_sop;
  logic         stage3_eop;
  logic         stage3_change;
  logic [4:0]   stage3_count;
  logic [13:0]  stage3_seq_high_next;
  logic [18:0]  stage3_offset;          // minus the sequence number and the byte count
  logic [18:0]  live_step;              // interval less the byte count
  logic         stage3_clk;
  logic         from_memory;            // cycle 3 word takes its context from the memory

  // LIVE CONTEXT
  logic         live_valid;
  logic [5:0]   live_conn;
  logic [18:0]  live_marker_pos;
  logic [15:0]  live_interval;
  logic [3:0]   live_strip;
  logic         live_marker_en;
  logic         live_hdigest_en;
  logic         live_ddigest_en;
  logic [21:0]  live_expected;
  logic [18:0]  live_distance;
  logic         live_gap;
  logic [63:0]  live_word;

  // CONTEXT MEMORY PORT
  logic         sram_en;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [63:0]  sram_wdata;
  logic [63:0]  sram_rdata;
  logic [63:0]  context_read;           // macro output, registered every cycle

  logic         read_issue;
  logic         writeback_issue;
  logic         ring_issue;
  logic         ring_pending;
  logic         ring_wait;
  logic         ring_wait_read;
  logic         ring_ack_read;
  logic         ring_snoop;
  logic         ring_request;           // ring bus registered at the unit
  logic         ring_write;
  logic [5:0]   ring_index;
  logic [63:0]  ring_data;
  logic         ring_data_clk;
  logic         ring_ack_seen;

  logic         init_active;
  logic [5:0]   init_index;

  // CYCLE 3 CONTEXT AND MARKER LOGIC
  logic [18:0]  ctx_marker_pos;
  logic [15:0]  ctx_interval;
  logic [3:0]   ctx_strip;
  logic         ctx_marker_en;
  logic         ctx_hdigest_en;
  logic         ctx_ddigest_en;

  logic [18:0]  memory_mask;
  logic [21:0]  memory_wide_mask;
  logic [18:0]  memory_interval_bytes;
  logic [18:0]  live_interval_bytes;
  logic         stripping;
  logic [5:0]   memory_low;
  logic         memory_high_equal;
  logic         memory_high_next;
  logic         memory_high_zero;
  logic         memory_hit;
  logic [18:0]  memory_minus;
  logic [18:0]  memory_plus;
  logic         live_hit;
  logic [18:0]  live_minus;
  logic [18:0]  live_plus;
  logic [3:0]   distance_low;
  logic [18:0]  memory_pos_plus;
  logic [18:0]  live_pos_plus;
  logic [18:0]  marker_pos_plus;
  logic [18:0]  memory_start_plain;
  logic [18:0]  memory_start_plus;
  logic [18:0]  live_start_plain;
  logic [18:0]  live_start_plus;
  logic [18:0]  start_plain;
  logic [18:0]  start_plus;
  logic         marker_start;
  logic [18:0]  distance_next;
  logic [18:0]  start_mask;
  logic [18:0]  memory_next;
  logic [18:0]  live_next;
  logic [18:0]  marker_pos_next;
  logic [3:0]   strip_next;
  logic [4:0]   strip_left;
  logic [4:0]   marker_tail;
  logic [21:0]  memory_expected_next;
  logic [21:0]  live_expected_next;
  logic [21:0]  expected_next;
  logic         memory_mismatch;
  logic         live_mismatch;
  logic         gap;
  logic [15:0]  mark;
  logic [2:0]   mark_index;
  logic [4:0]   marker_end;
  logic         output_clk;

  // PORT SLOTS
  // rx_valid and the word go straight into registers, and the registered rx_valid tells one
  // cycle later whether the slot took a transfer. rx_ready assumes a transfer in every cycle
  // in which it was high, so the second slot is needed for one word per cycle.
  assign arrived = rx_valid_q & ready_was;
  assign count = held + {1'b0, arrived};
  assign fill_now = fill ^ arrived;
  assign port_valid = (count != 2'd0);
  assign held_next = count - {1'b0, leave};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      ready_was <= 1'b0;
      rx_ready <= 1'b0;
      held <= '0;
      head <= 1'b0;
      fill <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
      ready_was <= rx_ready;
      rx_ready <= init_done_all & (held_next + {1'b0, rx_ready} <= 2'd1);
      held <= held_next;
      head <= head ^ leave;
      fill <= fill_now;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic slot_clk;
    rx_word_t word_q;

    ddp_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (rx_ready & (fill_now == 1'(i))),
      .test_en (test_mode),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_q <= {rx_data, rx_keep, rx_conn, rx_seq[21:0], rx_sop, rx_eop};
    end

    assign slot[i] = word_q;
  end

  assign port = slot[head];
  assign port_data = port.data;
  assign port_keep = port.keep;
  assign port_conn = port.conn;
  assign port_seq = port.seq;
  assign port_sop = port.sop;
  assign port_eop = port.eop;

  // ADMISSION
  // A change of connection is admitted only four cycles after the previous
  // one. A word held back by the rule waits in its slot.
  assign port_change = ~previous_valid | (port_conn != previous_conn);
  assign spacing_ok = change_age[2];
  assign leave = port_valid & init_done_all & admit_ok & (~port_change | spacing_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      previous_conn <= 6'd0;
      change_age <= 3'd4;
    end else begin
      if (leave) begin
        previous_valid <= 1'b1;
        previous_conn <= port_conn;
      end
      if (leave && port_change) begin
        change_age <= 3'd1;
      end else if (!change_age[2]) begin
        change_age <= change_age + 3'd1;
      end
    end
  end

  assign c1_valid = leave;
  assign c1_conn = port_conn;
  assign c1_change = port_change;

  // STAGE 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      from_memory <= 1'b0;
    end else begin
      stage2_valid <= leave;
      stage3_valid <= stage2_valid;
      from_memory <= stage2_valid & stage2_change;
    end
  end

  ddp_clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (leave),
    .test_en (test_mode),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= port_data;
    stage2_keep <= port_keep;
    stage2_conn <= port_conn;
    stage2_seq <= port_seq;
    stage2_sop <= port_sop;
    stage2_eop <= port_eop;
    stage2_change <= port_change;
  end

  // Lanes are contiguous from lane 0, so the highest set lane gives the count.
  always_comb begin
    stage2_count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (stage2_keep[i]) begin
        stage2_count = 5'(i + 1);
      end
    end
  end

  // STAGE 3
  ddp_clock_gate u_stage3_gate (
    .clk     (clk),
    .en      (stage2_valid),
    .test_en (test_mode),
    .gclk    (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_data <= stage2_data;
    stage3_keep <= stage2_keep;
    stage3_conn <= stage2_conn;
    stage3_seq <= stage2_seq;
    stage3_sop <= stage2_sop;
    stage3_eop <= stage2_eop;
    stage3_change <= stage2_change;
    stage3_count <= stage2_count;
    stage3_seq_high_next <= stage2_seq[18:5] + 14'd1;
    stage3_offset <= 19'd0 - stage2_seq[18:0] - 19'(stage2_count);
  end

  // The interval in the context now selected is the live one next cycle, so
  // the live step past a marker is prepared here.
  always_ff @(posedge stage3_clk) begin
    live_step <= ((memory_interval_bytes - 19'(stage2_count)) & memory_mask) | ((live_interval_bytes - 19'(stage2_count)) & ~memory_mask);
  end

  // CONTEXT MEMORY
  // The leaving connection is written back in cycle 3 of the change word.
  // Reads of change words are at least four cycles apart, so that slot is
  // always free and the write lands before any later read of the connection.
  assign read_issue = leave & port_change;
  assign writeback_issue = stage3_valid & stage3_change & live_valid;
  assign ring_pending = ring_request & init_done & ~ring_wait & ~mem_ack & ~ring_ack_seen;
  assign ring_issue = ring_pending & ~read_issue & ~writeback_issue;

  assign live_word = {live_expected, live_ddigest_en, live_hdigest_en, live_marker_en,
                      live_strip, live_interval, live_marker_pos};

  always_comb begin
    sram_en = read_issue | writeback_issue | ring_issue | init_active;
    sram_we = writeback_issue | init_active | (ring_issue & ring_write);
    if (read_issue) begin
      sram_addr = port_conn;
    end else if (writeback_issue) begin
      sram_addr = live_conn;
    end else if (init_active) begin
      sram_addr = init_index;
    end else begin
      sram_addr = ring_index;
    end
    if (writeback_issue) begin
      sram_wdata = live_word;
    end else if (init_active) begin
      sram_wdata = 64'd0;
    end else begin
      sram_wdata = ring_data;
    end
  end

  ddp_sram_sp64x64 u_ctx_stream (
    .clk   (clk),
    .en    (sram_en),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .wmask ({64{1'b1}}),
    .rdata (sram_rdata)
  );

  always_ff @(posedge clk) begin
    context_read <= sram_rdata;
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
  // The ring bus is registered on entry, because the ring's registers can be
  // placed far from the context memory. The request register still shows the
  // answered request for one cycle after the acknowledge, so that cycle is
  // skipped. A read answers two cycles after it is issued, when the macro
  // output has passed its register. Writes answer at the same distance.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_request <= 1'b0;
      ring_write <= 1'b0;
      ring_index <= 6'd0;
      ring_ack_seen <= 1'b0;
      ring_wait <= 1'b0;
      ring_wait_read <= 1'b0;
      mem_ack <= 1'b0;
      ring_ack_read <= 1'b0;
    end else begin
      ring_request <= mem_req & (mem_sel == 3'd1);
      ring_write <= mem_we;
      ring_index <= mem_index[5:0];
      ring_ack_seen <= mem_ack;
      ring_wait <= ring_issue;
      ring_wait_read <= ring_issue & ~ring_write;
      mem_ack <= ring_wait;
      ring_ack_read <= ring_wait_read;
    end
  end

  ddp_clock_gate u_ring_data_gate (
    .clk     (clk),
    .en      (mem_req),
    .test_en (test_mode),
    .gclk    (ring_data_clk)
  );

  always_ff @(posedge ring_data_clk) begin
    ring_data <= mem_wdata;
  end

  assign mem_rdata = {64{ring_ack_read}} & context_read;

  // A ring write to the live connection also updates the live registers,
  // because the next word of that connection takes its state from them. The
  // update repeats harmlessly while the write waits for its slot.
  assign ring_snoop = ring_request & ring_write & ~ring_ack_seen & live_valid & (ring_index == live_conn);

  // CONTEXT SELECT
  always_comb begin
    if (from_memory) begin
      ctx_marker_pos = context_read[18:0];
      ctx_interval = context_read[34:19];
      ctx_strip = context_read[38:35];
      ctx_marker_en = context_read[39];
      ctx_hdigest_en = context_read[40];
      ctx_ddigest_en = context_read[41];
    end else begin
      ctx_marker_pos = live_marker_pos;
      ctx_interval = live_interval;
      ctx_strip = live_strip;
      ctx_marker_en = live_marker_en;
      ctx_hdigest_en = live_hdigest_en;
      ctx_ddigest_en = live_ddigest_en;
    end
  end

  // MARKER LOCATE
  // The marker distance is a one-cycle loop. Every candidate next value is
  // built from registers, and the marker decision only selects among them.
  // A change word compares the low five bits of its memory distance and tests
  // the high bits for equality instead of subtracting in full.
  // The sums on the marker position, the interval and the expected sequence
  // number are likewise formed for the memory and the live context apart and
  // chosen last, so the wide context select stays out of the adders.
  assign memory_mask = {19{from_memory}};
  assign memory_wide_mask = {22{from_memory}};

  assign memory_interval_bytes = {1'b0, context_read[34:19], 2'b00};
  assign live_interval_bytes = {1'b0, live_interval, 2'b00};
  assign stripping = ctx_marker_en & (ctx_strip != 4'd0);

  assign memory_low = {1'b0, context_read[4:0]} - {1'b0, stage3_seq[4:0]};
  assign memory_high_equal = context_read[18:5] == stage3_seq[18:5];
  assign memory_high_next = context_read[18:5] == stage3_seq_high_next;
  assign memory_high_zero = (memory_high_next & memory_low[5]) | (memory_high_equal & ~memory_low[5]);
  assign memory_hit = memory_high_zero & (memory_low[4:0] < stage3_count);
  assign memory_minus = context_read[18:0] + stage3_offset;
  assign memory_plus = context_read[18:0] + stage3_offset + {1'b0, context_read[34:19], 2'b00};

  assign live_hit = (live_distance[18:5] == 14'd0) & (live_distance[4:0] < stage3_count);
  assign live_minus = live_distance - 19'(stage3_count);
  assign live_plus = live_distance + live_step;

  assign distance_low = from_memory ? memory_low[3:0] : live_distance[3:0];
  assign marker_start = stage3_valid & ctx_marker_en & (ctx_strip == 4'd0) & (from_memory ? memory_hit : live_hit);
  assign marker_end = {1'b0, distance_low} + 5'd8;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      mark[i] = stage3_keep[i] & ((stripping & (5'(i) < {1'b0, ctx_strip})) |
                                  (marker_start & (5'(i) >= {1'b0, distance_low}) & (5'(i) < marker_end)));
    end
  end

  assign mark_index = stripping ? 3'(4'd8 - ctx_strip) : 3'd0;

  // STREAM POSITION UPDATE
  // Candidates are selected with AND-OR terms, because synthesis shares a
  // multiplexer between two adders or compares into one behind the late select.
  assign start_mask = {19{marker_start}};
  assign memory_next = (memory_plus & start_mask) | (memory_minus & ~start_mask);
  assign live_next = (live_plus & start_mask) | (live_minus & ~start_mask);
  assign distance_next = from_memory ? memory_next : live_next;

  assign memory_pos_plus = context_read[18:0] + memory_interval_bytes;
  assign live_pos_plus = live_marker_pos + live_interval_bytes;
  assign marker_pos_plus = (memory_pos_plus & memory_mask) | (live_pos_plus & ~memory_mask);
  assign marker_pos_next = (marker_pos_plus & start_mask) | (ctx_marker_pos & ~start_mask);
  assign strip_left = {1'b0, ctx_strip} - stage3_count;
  assign marker_tail = marker_end - stage3_count;

  always_comb begin
    if (stripping) begin
      strip_next = strip_left[4] ? 4'd0 : strip_left[3:0];
    end else if (marker_start) begin
      strip_next = marker_tail[4] ? 4'd0 : marker_tail[3:0];
    end else begin
      strip_next = ctx_strip;
    end
  end

  // A word in cycle 2 that starts a segment loads its own distance, taken
  // from the marker position that the cycle 3 word leaves. It is used only
  // where that word continues the live connection.
  assign memory_start_plain = context_read[18:0] - stage2_seq[18:0];
  assign memory_start_plus = context_read[18:0] + (memory_interval_bytes - stage2_seq[18:0]);
  assign live_start_plain = live_marker_pos - stage2_seq[18:0];
  assign live_start_plus = live_marker_pos + (live_interval_bytes - stage2_seq[18:0]);
  assign start_plain = (memory_start_plain & memory_mask) | (live_start_plain & ~memory_mask);
  assign start_plus = (memory_start_plus & memory_mask) | (live_start_plus & ~memory_mask);

  always_ff @(posedge clk) begin
    if (stage2_valid && stage2_sop) begin
      live_distance <= (start_plus & start_mask) | (start_plain & ~start_mask);
    end else if (stage3_valid) begin
      live_distance <= distance_next;
    end
  end

  assign memory_expected_next = (stage3_sop ? stage3_seq : context_read[63:42]) + 22'(stage3_count);
  assign live_expected_next = (stage3_sop ? stage3_seq : live_expected) + 22'(stage3_count);
  assign expected_next = (memory_expected_next & memory_wide_mask) | (live_expected_next & ~memory_wide_mask);
  assign memory_mismatch = (stage3_seq != context_read[63:42]);
  assign live_mismatch = (stage3_seq != live_expected);
  assign gap = stage3_sop ? ((from_memory & memory_mismatch) | (~from_memory & live_mismatch)) : live_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid <= 1'b0;
      live_conn <= 6'd0;
      live_marker_pos <= 19'd0;
      live_interval <= 16'd0;
      live_strip <= 4'd0;
      live_marker_en <= 1'b0;
      live_hdigest_en <= 1'b0;
      live_ddigest_en <= 1'b0;
      live_expected <= 22'd0;
      live_gap <= 1'b0;
    end else if (stage3_valid) begin
      live_valid <= 1'b1;
      live_conn <= stage3_conn;
      live_marker_pos <= marker_pos_next;
      live_interval <= ctx_interval;
      live_strip <= strip_next;
      live_marker_en <= ctx_marker_en;
      live_hdigest_en <= ctx_hdigest_en;
      live_ddigest_en <= ctx_ddigest_en;
      live_expected <= expected_next;
      live_gap <= gap;
    end else if (ring_snoop) begin
      live_marker_pos <= ring_data[18:0];
      live_interval <= ring_data[34:19];
      live_strip <= ring_data[38:35];
      live_marker_en <= ring_data[39];
      live_hdigest_en <= ring_data[40];
      live_ddigest_en <= ring_data[41];
      live_expected <= ring_data[63:42];
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      ev_seq_gap <= 1'b0;
    end else begin
      in_valid <= stage3_valid;
      ev_seq_gap <= stage3_valid & stage3_sop & gap;
    end
  end

  ddp_clock_gate u_output_gate (
    .clk     (clk),
    .en      (stage3_valid),
    .test_en (test_mode),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    in_conn <= stage3_conn;
    in_data <= stage3_data;
    in_keep <= stage3_keep;
    in_sop <= stage3_sop;
    in_eop <= stage3_eop;
    in_change <= stage3_change;
    in_mark <= mark;
    in_mark_index <= mark_index;
    in_hdigest_en <= ctx_hdigest_en;
    in_ddigest_en <= ctx_ddigest_en;
    in_marker_en <= ctx_marker_en;
    in_seq_gap <= gap;
  end

endmodule
