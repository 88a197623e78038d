// Task lookup, accept decision and placement writer with its AXI, queue and completion outputs.
module ddp_placer
  import ddp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // INITIALIZATION
  input  logic         init_done_all,
  output logic         init_done,

  // TASK INSTALL
  input  logic         ti_valid,
  output logic         ti_ready,
  input  logic [127:0] ti_data,

  // FROM INTAKE
  input  logic         c1_valid,

  // FROM DELINEATOR
  input  logic         dl_valid,
  input  logic [5:0]   dl_conn,
  input  logic         dl_change,
  input  logic         dl_header_done,
  input  logic [5:0]   dl_opcode,
  input  logic [23:0]  dl_dsl,
  input  logic [31:0]  dl_ttt,
  input  logic [31:0]  dl_offset,
  input  logic         dl_seq_gap,
  input  logic         dl_cursor_valid,
  input  logic [5:0]   dl_cursor_conn,
  input  logic [48:0]  dl_cursor,

  // FROM DIGEST COMPACTOR
  input  logic         hd_valid,
  input  logic         hd_ok,
  input  logic         pdu_end_valid,
  input  logic [5:0]   pdu_end_conn,
  input  logic         pdu_end_ddigest_ok,
  input  logic         pl_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   pl_conn,           // equal to the pipeline's own connection
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         pl_run_end,        // no byte of the run in the next word
  input  logic [127:0] pl_data,
  input  logic [4:0]   pl_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         pl_piece_start,    // a new cursor marks the start instead
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         qw_valid,
  input  logic [5:0]   qw_conn,
  input  logic [127:0] qw_data,
  input  logic [4:0]   qw_count,
  input  logic         qw_start,
  input  logic [3:0]   qw_start_lane,
  input  logic         qw_end,
  input  logic [3:0]   qw_status,
  input  logic         qw_inner,
  input  logic [4:0]   qw_inner_lane,
  input  logic [3:0]   qw_inner_status,

  // TO DIGEST COMPACTOR
  output logic         accept_valid,
  output logic [5:0]   accept_conn,
  output logic [3:0]   accept_status,

  // TO DELINEATOR
  output logic         cursor_wb_valid,
  output logic [5:0]   cursor_wb_conn,
  output logic [48:0]  cursor_wb,

  // TO INTAKE
  output logic         admit_ok,

  // ROTATION BUFFER
  output logic         rb_wr_en,          // port A, complete beats
  output logic [127:0] rb_wr_data,
  output logic         rb_flush_en,       // port B, flushed partial beats
  output logic [127:0] rb_flush_data,
  output logic         rb_rd_en,
  output logic         rb_rd_load,        // the read data register takes the macro output
  input  logic [9:0]   rb_free_count,

  // AXI4 WRITE MASTER
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [15:0]  axi_wstrb,         // axi_wdata comes from the rotation buffer
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   axi_bresp,         // bit 1 marks SLVERR and DECERR
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // FIRMWARE QUEUE
  output logic         fwq_valid,
  input  logic         fwq_ready,
  output logic [127:0] fwq_data,
  output logic [5:0]   fwq_conn,
  output logic [4:0]   fwq_count,
  output logic         fwq_start,
  output logic [3:0]   fwq_start_lane,
  output logic         fwq_end,
  output logic [3:0]   fwq_status,
  output logic         fwq_inner,
  output logic [4:0]   fwq_inner_lane,
  output logic [3:0]   fwq_inner_status,

  // COMPLETIONS
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  // COUNTER EVENTS
  output logic         ev_placed,
  output logic         ev_completion,
  output logic         ev_write_error,

  // RING MEMORY BUS
  input  logic         mem_req,
  input  logic [2:0]   mem_sel,
  input  logic [8:0]   mem_index,
  input  logic         mem_we,
  input  logic [63:0]  mem_wdata,
  output logic         mem_ack,
  output logic [63:0]  mem_rdata
);

  // SIZES
  localparam int FWQ_DEPTH = 12;
  localparam int FWQ_CLOSERS = 1;         // zero-byte closing words in flight
  localparam int FWQ_WINDOW = 8;          // cycles from leaving the port register to the queue write, less one
  localparam int RB_WINDOW = 10;          // the same to the rotation buffer write
  localparam int BURSTS = 32;
  localparam int BURST_RESERVE = 12;      // bursts that words past admission can still close
  localparam int BL_BITS = $clog2(BURSTS);
  localparam int AW_LINES = 16;           // lines of bursts waiting for AW, with the same reserve
  localparam int AW_BITS = $clog2(AW_LINES);
  localparam int ERRQ_DEPTH = 3;           // two responses and an error on offer
  localparam int CPLQ_DEPTH = 4;
  // Ends of one connection lie at least three words apart, and a connection stays at least four
  // cycles, so any four consecutive words hold two ends at most.
  localparam int END_WINDOW = 11;         // words whose ends admission must leave room for
  localparam int ENDS_IN_FLIGHT = END_WINDOW / 4 * 2 + ((END_WINDOW % 4 > 2) ? 2 : END_WINDOW % 4);
  localparam int ENDQ_DEPTH = ENDS_IN_FLIGHT + 2;

  typedef struct packed {
    logic [3:0]   lo;                     // first byte lane of the first beat
    logic [3:0]   len;
    logic [3:0]   hi;                     // last byte lane of the last beat
    logic [8:0]   task_index;
    logic [5:0]   conn;
  } burst_t;

  typedef struct packed {
    logic         open;                   // inside the data of an accepted Data-Out
    logic         dropped;                // its task was installed again meanwhile
    logic [8:0]   task_index;
    logic [39:0]  addr;
  } cursor_t;

  typedef struct packed {
    logic [127:0] data;
    logic [5:0]   conn;
    logic [4:0]   count;
    logic         start;
    logic [3:0]   start_lane;
    logic         end_flag;
    logic [3:0]   status;
    logic         inner;
    logic [4:0]   inner_lane;
    logic [3:0]   inner_status;
  } queue_word_t;

  // a + b == c without a carry chain: every carry is known from the bits below it
  function automatic logic sum_equals(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] carry;
    carry = {(a[30:0] & b[30:0]) | ((a[30:0] ^ b[30:0]) & ~c[30:0]), 1'b0};
    return (a ^ b ^ c) == carry;
  endfunction

  // INITIALIZATION
  logic        init_busy;
  logic [8:0]  init_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_index <= '0;
      init_done <= 1'b0;
    end else if (init_busy) begin
      init_index <= init_index + 9'd1;
      if (init_index == 9'd511) begin
        init_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // TASK INSTALL PORT
  // The port register doubles as the install register. After its write it is held two
  // more cycles, because a lookup issued before the write still takes the entry from it.
  // ti_valid is registered alone and ti_ready falls after every cycle in which it was high,
  // because the transfer is known only in the next cycle.
  logic         ti_valid_q;
  logic         ti_ready_was;
  logic         inst_wait;              // an install waits beyond its first cycle
  logic         inst_pending;
  logic         inst_fresh;
  logic [1:0]   inst_hold;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] inst_data;              // reserved bits are not stored
  /* verilator lint_on UNUSEDSIGNAL */
  logic         inst_clk;
  logic         inst_write;
  logic         inst_wait_next;
  logic [1:0]   inst_hold_next;
  logic [8:0]   inst_index;
  logic [63:0]  inst_lo;
  logic [63:0]  inst_hi;

  ddp_clock_gate u_install_gate (
    .clk     (clk),
    .en      (ti_ready),
    .test_en (test_mode),
    .gclk    (inst_clk)
  );

  always_ff @(posedge inst_clk) begin
    inst_data <= ti_data;
  end

  assign inst_index = inst_data[104:96];
  assign inst_lo = {1'b0, inst_data[62:0]};
  assign inst_hi = {32'd0, inst_data[95:64]};
  assign inst_fresh = ti_valid_q && ti_ready_was;
  assign inst_pending = inst_wait || inst_fresh;
  assign inst_wait_next = inst_pending && !inst_write;
  assign inst_hold_next = inst_write ? 2'd2 : inst_hold - {1'b0, inst_hold != 2'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ti_valid_q <= 1'b0;
      ti_ready_was <= 1'b0;
      inst_wait <= 1'b0;
      inst_hold <= '0;
      ti_ready <= 1'b0;
    end else begin
      ti_valid_q <= ti_valid;
      ti_ready_was <= ti_ready;
      inst_wait <= inst_wait_next;
      inst_hold <= inst_hold_next;
      ti_ready <= init_done_all && !ti_ready && !inst_wait_next && (inst_hold_next == 2'd0);
    end
  end

  // LOOKUP PIPELINE, CYCLES 7 TO 10
  logic [3:0]   accept_status_next;
  logic [32:0]  host_low;
  logic [7:0]   host_buffer_high;
  logic         lookup;
  logic         lookup_inst_hit;

  logic         s7_valid;
  logic [5:0]   s7_conn;
  logic         s7_change;
  logic         s7_hdone;
  logic         s7_lookup;
  logic [24:0]  s7_ttt;
  logic         s7_ttt_reserved;
  logic [31:0]  s7_offset;
  logic [23:0]  s7_dsl;
  logic         s7_seq_gap;
  logic         s7_inst_hit;

  logic         s8_valid;
  logic [5:0]   s8_conn;
  logic         s8_change;
  logic         s8_hdone;
  logic         s8_lookup;
  logic [24:0]  s8_ttt;
  logic         s8_ttt_reserved;
  logic [31:0]  s8_offset;
  logic [32:0]  s8_end_offset;
  logic         s8_seq_gap;
  logic         s8_inst_hit;
  logic         s8_dropped;
  logic         s8_restore_valid;

  logic         s9_valid;
  logic [5:0]   s9_conn;
  logic         s9_change;
  logic         s9_hdone;
  logic         s9_accept;
  logic [31:0]  s9_host_low;
  logic         s9_host_carry;
  logic [7:0]   s9_host_high;
  logic [39:0]  s9_host;
  logic [8:0]   s9_task;
  logic         s9_dropped;
  logic         s9_restore_valid;

  logic         s10_valid;
  logic [5:0]   s10_conn;
  logic         s10_reload;
  logic         s10_switch;
  logic         s10_hdone;
  logic         s10_accept;
  logic         s10_end;
  logic         s10_end_ok;

  // A connection change comes at most every four cycles, so one register holds the restored cursor.
  logic [48:0]  restore_cursor;

  assign lookup = dl_valid && dl_header_done && (dl_opcode == OPCODE_DATA_OUT);
  assign lookup_inst_hit = inst_pending && (inst_index == dl_ttt[8:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
      s10_valid <= 1'b0;
      s7_hdone <= 1'b0;
      s8_hdone <= 1'b0;
      s9_hdone <= 1'b0;
      s10_hdone <= 1'b0;
      s7_lookup <= 1'b0;
      s8_lookup <= 1'b0;
      s9_accept <= 1'b0;
      s10_accept <= 1'b0;
      s10_end <= 1'b0;
    end else begin
      s7_valid <= dl_valid;
      s8_valid <= s7_valid;
      s9_valid <= s8_valid;
      s10_valid <= s9_valid;
      s7_hdone <= dl_valid && dl_header_done;
      s8_hdone <= s7_hdone;
      s9_hdone <= s8_hdone;
      s10_hdone <= s9_hdone;
      s7_lookup <= lookup;
      s8_lookup <= s7_lookup;
      s9_accept <= s8_valid && s8_lookup && (accept_status_next == ST_PLACED);
      s10_accept <= s9_accept;
      // The digest compactor reports an end in the header word before the decision.
      s10_end <= pdu_end_valid && s9_valid && (pdu_end_conn == s9_conn) && (!s9_hdone || s9_accept);
    end
  end

  // Fields of the pipeline are loaded every cycle, without reset.
  logic         install_hits_s7;
  logic         install_hits_s8;
  logic         install_hits_s9;
  logic         install_hits_s10;

  assign install_hits_s7 = inst_fresh && s7_lookup && (s7_ttt[8:0] == inst_index);
  assign install_hits_s8 = inst_fresh && s8_lookup && (s8_ttt[8:0] == inst_index);
  assign install_hits_s9 = inst_fresh && s9_accept && (s9_task == inst_index);

  always_ff @(posedge clk) begin
    s7_conn <= dl_conn;
    s7_change <= dl_change;
    s7_ttt <= dl_ttt[24:0];
    s7_ttt_reserved <= (dl_ttt[31:25] != 7'd0);
    s7_offset <= dl_offset;
    s7_dsl <= dl_dsl;
    s7_seq_gap <= dl_seq_gap;
    s7_inst_hit <= lookup_inst_hit;

    s8_conn <= s7_conn;
    s8_change <= s7_change;
    s8_ttt <= s7_ttt;
    s8_ttt_reserved <= s7_ttt_reserved;
    s8_offset <= s7_offset;
    s8_end_offset <= {1'b0, s7_offset} + {9'd0, s7_dsl};
    s8_seq_gap <= s7_seq_gap;
    s8_inst_hit <= s7_inst_hit;
    s8_dropped <= install_hits_s7;
    s8_restore_valid <= dl_cursor_valid && (dl_cursor_conn == s7_conn);

    s9_conn <= s8_conn;
    s9_change <= s8_change;
    s9_host_low <= host_low[31:0];
    s9_host_carry <= host_low[32];
    s9_host_high <= host_buffer_high;
    s9_task <= s8_ttt[8:0];
    s9_dropped <= s8_dropped || install_hits_s8;
    s9_restore_valid <= s8_restore_valid;

    s10_conn <= s9_conn;
    s10_end_ok <= pdu_end_ddigest_ok;
  end

  logic restore_clk;

  ddp_clock_gate u_restore_gate (
    .clk     (clk),
    .en      (dl_cursor_valid && (dl_cursor_conn == s7_conn)),
    .test_en (test_mode),
    .gclk    (restore_clk)
  );

  always_ff @(posedge restore_clk) begin
    restore_cursor <= dl_cursor;
  end

  // TASK TABLE PORT
  logic         lo_en;
  logic         lo_we;
  logic [63:0]  lo_wdata;
  logic [63:0]  lo_wmask;
  logic [63:0]  lo_rdata;
  logic         hi_en;
  logic         hi_we;
  logic [63:0]  hi_wdata;
  logic [63:0]  hi_wmask;
  logic [63:0]  hi_rdata;
  logic [8:0]   table_addr;

  logic         read_issue;
  logic         read_ring;
  logic         read_q;
  logic         read_q_ring;
  logic [8:0]   read_q_index;

  logic [63:0]  entry_lo;
  logic [63:0]  entry_hi;
  logic         entry_valid;
  logic         entry_ring;
  logic [8:0]   entry_index;

  logic         end_read_request;
  logic [8:0]   end_read_index;
  logic         end_write_request;
  logic [8:0]   end_write_index;
  logic [31:0]  end_write_expected;
  logic         end_write_clear;
  logic         ring_request;

  logic         end_read_grant;
  logic         end_write_grant;
  logic         ring_grant;

  always_comb begin
    lo_en = 1'b0;
    lo_we = 1'b0;
    lo_wdata = '0;
    lo_wmask = '0;
    hi_en = 1'b0;
    hi_we = 1'b0;
    hi_wdata = '0;
    hi_wmask = '0;
    table_addr = dl_ttt[8:0];
    read_issue = 1'b0;
    read_ring = 1'b0;
    inst_write = 1'b0;
    end_read_grant = 1'b0;
    end_write_grant = 1'b0;
    ring_grant = 1'b0;

    if (init_busy) begin
      lo_en = 1'b1;
      lo_we = 1'b1;
      lo_wmask = '1;
      hi_en = 1'b1;
      hi_we = 1'b1;
      hi_wmask = '1;
      table_addr = init_index;
    end else if (lookup) begin
      lo_en = 1'b1;
      hi_en = 1'b1;
      read_issue = 1'b1;
    end else if (end_read_request) begin
      lo_en = 1'b1;
      hi_en = 1'b1;
      table_addr = end_read_index;
      read_issue = 1'b1;
      end_read_grant = 1'b1;
    end else if (end_write_request) begin
      hi_en = 1'b1;
      hi_we = 1'b1;
      hi_wdata = {end_write_expected, 32'd0};
      hi_wmask = {{32{1'b1}}, 32'd0};
      lo_en = end_write_clear;
      lo_we = 1'b1;
      lo_wmask = 64'd1 << 62;
      table_addr = end_write_index;
      end_write_grant = 1'b1;
    end else if (inst_pending) begin
      lo_en = 1'b1;
      lo_we = 1'b1;
      lo_wdata = inst_lo;
      lo_wmask = '1;
      hi_en = 1'b1;
      hi_we = 1'b1;
      hi_wdata = inst_hi;
      hi_wmask = '1;
      table_addr = inst_index;
      inst_write = 1'b1;
    end else if (ring_request) begin
      lo_en = (mem_sel == 3'd4);
      hi_en = (mem_sel == 3'd5);
      lo_we = mem_we;
      hi_we = mem_we;
      lo_wdata = mem_wdata;
      hi_wdata = mem_wdata;
      lo_wmask = '1;
      hi_wmask = '1;
      table_addr = mem_index;
      read_issue = !mem_we;
      read_ring = !mem_we;
      ring_grant = 1'b1;
    end
  end

  ddp_sram_sp512x64 u_task_lo (
    .clk   (clk),
    .en    (lo_en),
    .we    (lo_we),
    .addr  (table_addr),
    .wdata (lo_wdata),
    .wmask (lo_wmask),
    .rdata (lo_rdata)
  );

  ddp_sram_sp512x64 u_task_hi (
    .clk   (clk),
    .en    (hi_en),
    .we    (hi_we),
    .addr  (table_addr),
    .wdata (hi_wdata),
    .wmask (hi_wmask),
    .rdata (hi_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      read_q <= read_issue;
      entry_valid <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    read_q_ring <= read_ring;
    read_q_index <= table_addr;
    entry_ring <= read_q_ring;
    entry_index <= read_q_index;
  end

  // The entry registers take the macro outputs in every cycle, with no gate or select in
  // front, so they can sit at the macros. They are read only in the cycle after a read.
  always_ff @(posedge clk) begin
    entry_lo <= lo_rdata;
    entry_hi <= hi_rdata;
  end

  // END UPDATE QUEUE
  // A placed Data-Out that ended with a good data digest reads its task entry again, because
  // only the cursor survives a segment boundary. The value field holds the low end address
  // until the head's read, then the new expected offset. A lookup read of the head's task
  // serves the head too. An entry leaves one cycle after its write, because a lookup read
  // issued in the cycle before the write is checked in the cycle after it and takes the value
  // from the queue. Admission keeps room for every end in flight, so a push always finds a
  // free slot.
  logic [ENDQ_DEPTH-1:0] eq_valid;
  logic [8:0]   eq_task [ENDQ_DEPTH];
  logic [5:0]   eq_conn [ENDQ_DEPTH];
  logic [31:0]  eq_value [ENDQ_DEPTH];
  logic [ENDQ_DEPTH-1:0] eq_have;
  logic [ENDQ_DEPTH-1:0] eq_read_sent;
  logic [ENDQ_DEPTH-1:0] eq_written;
  logic [ENDQ_DEPTH-1:0] eq_no_write;
  logic [ENDQ_DEPTH-1:0] eq_complete;
  logic [ENDQ_DEPTH-1:0] eq_kept;
  logic [ENDQ_DEPTH-1:0] eq_push_at;

  logic         end_push;
  logic [8:0]   end_push_task;
  logic [31:0]  end_push_addr;
  logic         end_pop;
  logic [ENDQ_DEPTH-1:0] snoop_match;
  logic [ENDQ_DEPTH-1:0] snoop_hit;
  logic [ENDQ_DEPTH-1:0] snoop_entry_ok;
  logic         head_served;
  logic [31:0]  head_expected;
  logic         head_complete;
  logic         completion_push;
  logic         completion_room;
  logic         end_drained;

  // A ring read is left out, because it enables one half only and the other shows stale data.
  always_comb begin
    for (int i = 0; i < ENDQ_DEPTH; i++) begin
      snoop_match[i] = eq_valid[i] && !eq_have[i] && entry_valid && (entry_index == eq_task[i]);
      snoop_hit[i] = snoop_match[i] && !entry_ring;
      snoop_entry_ok[i] = entry_lo[62] && (entry_lo[61:56] == eq_conn[i]);
    end
  end

  // Only the head takes a read. The entries behind it keep their end address, which a lookup
  // of the same task compares against its own buffer address in cycle 8.
  // Completion is found by comparing end addresses, which keeps the subtraction off the checks.
  assign head_served = snoop_hit[0];
  assign head_expected = eq_value[0] - entry_lo[31:0];
  assign head_complete = snoop_entry_ok[0] && sum_equals(entry_lo[31:0], entry_hi[31:0], eq_value[0]);

  assign end_read_request = eq_valid[0] && !eq_have[0] && !eq_read_sent[0];
  assign end_read_index = eq_task[0];
  assign end_write_request = eq_valid[0] && eq_have[0] && !eq_no_write[0] && !eq_written[0];
  assign end_write_index = eq_task[0];
  assign end_write_expected = eq_value[0];
  assign end_write_clear = eq_complete[0];

  assign completion_push = eq_valid[0] && eq_have[0] && eq_complete[0] && (eq_no_write[0] || eq_written[0]) && completion_room && end_drained;
  assign end_pop = eq_valid[0] && eq_have[0] && (eq_no_write[0] || eq_written[0]) && (!eq_complete[0] || completion_push);

  // Flags and fields take a push at the same slot: the first one free after the pop.
  assign eq_kept = end_pop ? {1'b0, eq_valid[ENDQ_DEPTH-1:1]} : eq_valid;

  always_comb begin
    for (int i = 0; i < ENDQ_DEPTH; i++) begin
      eq_push_at[i] = end_push && !eq_kept[i] && ((i == 0) || eq_kept[(i + ENDQ_DEPTH - 1) % ENDQ_DEPTH]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= '0;
      eq_have <= '0;
      eq_read_sent <= '0;
      eq_written <= '0;
      eq_no_write <= '0;
      eq_complete <= '0;
    end else begin
      logic [ENDQ_DEPTH-1:0] valid_n;
      logic [ENDQ_DEPTH-1:0] have_n;
      logic [ENDQ_DEPTH-1:0] sent_n;
      logic [ENDQ_DEPTH-1:0] written_n;
      logic [ENDQ_DEPTH-1:0] no_write_n;
      logic [ENDQ_DEPTH-1:0] complete_n;
      valid_n = eq_valid;
      have_n = eq_have;
      sent_n = eq_read_sent;
      written_n = eq_written;
      no_write_n = eq_no_write;
      complete_n = eq_complete;
      if (head_served) begin
        have_n[0] = 1'b1;
        complete_n[0] = head_complete;
        no_write_n[0] = no_write_n[0] || !snoop_entry_ok[0];
      end
      for (int i = 0; i < ENDQ_DEPTH; i++) begin
        if (inst_fresh && eq_valid[i] && (eq_task[i] == inst_index)) begin
          no_write_n[i] = 1'b1;
        end
      end
      if (end_read_grant) begin
        sent_n[0] = 1'b1;
      end
      if (end_write_grant) begin
        written_n[0] = 1'b1;
      end
      if (end_pop) begin
        valid_n = valid_n >> 1;
        have_n = have_n >> 1;
        sent_n = sent_n >> 1;
        written_n = written_n >> 1;
        no_write_n = no_write_n >> 1;
        complete_n = complete_n >> 1;
      end
      for (int i = 0; i < ENDQ_DEPTH; i++) begin
        if (eq_push_at[i]) begin
          valid_n[i] = 1'b1;
          have_n[i] = 1'b0;
          sent_n[i] = 1'b0;
          written_n[i] = 1'b0;
          no_write_n[i] = inst_fresh && (inst_index == end_push_task);
          complete_n[i] = 1'b0;
        end
      end
      // Only the head reads and writes, so the entries behind it keep these flags clear.
      have_n[ENDQ_DEPTH-1:1] = '0;
      sent_n[ENDQ_DEPTH-1:1] = '0;
      written_n[ENDQ_DEPTH-1:1] = '0;
      complete_n[ENDQ_DEPTH-1:1] = '0;
      assert (!end_push || !eq_kept[ENDQ_DEPTH-1]);
      eq_valid <= valid_n;
      eq_have <= have_n;
      eq_read_sent <= sent_n;
      eq_written <= written_n;
      eq_no_write <= no_write_n;
      eq_complete <= complete_n;
    end
  end

  // Every slot takes the one behind it at a pop. Slot 0 also loads when the head is served.
  for (genvar e = 0; e < ENDQ_DEPTH; e++) begin : g_endq
    logic         slot_load;
    logic         slot_clk;
    logic [8:0]   task_q;
    logic [5:0]   conn_q;
    logic [31:0]  value_q;

    assign slot_load = eq_push_at[e] || (end_pop && (e < ENDQ_DEPTH - 1)) || ((e == 0) && head_served);

    ddp_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (slot_load),
      .test_en (test_mode),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (eq_push_at[e]) begin
        task_q <= end_push_task;
        conn_q <= s10_conn;
        value_q <= end_push_addr;
      end else if (end_pop || (e != 0)) begin
        task_q <= eq_task[(e + 1) % ENDQ_DEPTH];
        conn_q <= eq_conn[(e + 1) % ENDQ_DEPTH];
        value_q <= eq_value[(e + 1) % ENDQ_DEPTH];
      end else begin
        value_q <= head_expected;
      end
    end

    assign eq_task[e] = task_q;
    assign eq_conn[e] = conn_q;
    assign eq_value[e] = value_q;
  end

  // TASK CHECKS, CYCLE 8
  logic [8:0]   check_index;
  logic         entry_ok_valid;
  logic         tag_ok;
  logic         conn_ok;
  logic         offset_ok;
  logic         bounds_ok;
  logic         update_hit;
  logic         update_offset_ok;
  logic         update_complete;
  logic [1:0]   error_conn_valid;
  logic [5:0]   error_conn [2];
  logic         undelineated;

  assign check_index = s8_ttt[8:0];

  // A pending update is compared as an expected offset once read, else as an end address
  // against the host address of this header, which the same read gives. The carry into the
  // upper eight bits of the host address is added in cycle 9.
  logic [31:0]  host_buffer_low;

  assign host_buffer_low = s8_inst_hit ? inst_lo[31:0] : entry_lo[31:0];
  assign host_buffer_high = s8_inst_hit ? inst_lo[39:32] : entry_lo[39:32];
  assign host_low = {1'b0, host_buffer_low} + {1'b0, s8_offset};

  // The newest entry of the task that counts is picked first, and then compared once: as an
  // expected offset where the head has read, else as an end address against this read.
  logic         update_read;
  logic [31:0]  update_value;
  logic         update_held_complete;

  // An entry of the checked task that waits matches this read exactly where the read is of
  // the checked task, so one index compare stands in for the compare of every entry.
  logic         lookup_read;

  assign lookup_read = entry_valid && !entry_ring && (entry_index == check_index);

  always_comb begin
    update_hit = 1'b0;
    update_read = 1'b0;
    update_value = eq_value[0];
    update_held_complete = 1'b0;
    for (int i = 0; i < ENDQ_DEPTH; i++) begin
      if (eq_valid[i] && (eq_task[i] == check_index) && !eq_no_write[i]) begin
        if (eq_have[i]) begin
          update_hit = 1'b1;
          update_read = 1'b1;
          update_value = eq_value[i];
          update_held_complete = eq_complete[i];
        end else if (lookup_read && snoop_entry_ok[i]) begin
          update_hit = 1'b1;
          update_read = 1'b0;
          update_value = eq_value[i];
        end
      end
    end
  end

  assign update_offset_ok = update_read ? (s8_offset == update_value) : sum_equals(entry_lo[31:0], s8_offset, update_value);
  assign update_complete = update_read ? update_held_complete : sum_equals(entry_lo[31:0], entry_hi[31:0], update_value);

  // The entry and the install bypass are checked side by side and the results selected.
  always_comb begin
    if (s8_inst_hit) begin
      entry_ok_valid = inst_lo[62];
      tag_ok = (inst_lo[55:40] == s8_ttt[24:9]);
      conn_ok = (inst_lo[61:56] == s8_conn);
      offset_ok = (s8_offset == inst_hi[63:32]);
      bounds_ok = (s8_end_offset <= {1'b0, inst_hi[31:0]});
    end else begin
      entry_ok_valid = entry_lo[62] && !(update_hit && update_complete);
      tag_ok = (entry_lo[55:40] == s8_ttt[24:9]);
      conn_ok = (entry_lo[61:56] == s8_conn);
      offset_ok = update_hit ? update_offset_ok : (s8_offset == entry_hi[63:32]);
      bounds_ok = (s8_end_offset <= {1'b0, entry_hi[31:0]});
    end
  end

  assign undelineated = (error_conn_valid[0] && (error_conn[0] == s8_conn)) || (error_conn_valid[1] && (error_conn[1] == s8_conn));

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
    end else if (!offset_ok) begin
      accept_status_next = ST_OFFSET;
    end else if (!bounds_ok) begin
      accept_status_next = ST_BOUNDS;
    end else begin
      accept_status_next = ST_PLACED;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
      accept_conn <= '0;
      accept_status <= '0;
      ev_placed <= 1'b0;
      error_conn_valid <= '0;
    end else begin
      accept_valid <= s8_valid && s8_hdone;
      accept_conn <= s8_conn;
      accept_status <= accept_status_next;
      ev_placed <= s8_valid && s8_hdone && (accept_status_next == ST_PLACED);
      error_conn_valid <= {error_conn_valid[0], s8_valid && s8_hdone && hd_valid && !hd_ok};
    end
  end

  always_ff @(posedge clk) begin
    error_conn[1] <= error_conn[0];
    error_conn[0] <= s8_conn;
  end

  // PLACEMENT CURSOR
  logic         live_valid;
  logic [5:0]   live_conn;
  cursor_t      live;
  logic [2:0]   hist_valid;
  logic [5:0]   hist_conn [3];
  cursor_t      hist [3];
  cursor_t      hist_pick;
  cursor_t      restore_pick;
  logic         hist_hit;
  cursor_t      base;
  cursor_t      next;
  cursor_t      leaving;
  cursor_t      load_base;
  logic         reload;
  logic         placing;
  logic         hist_push;
  logic [35:0]  live_line_next;
  logic [39:0]  stream_addr;
  logic [8:0]   stream_task;
  logic [5:0]   stream_conn;
  logic [3:0]   lane;
  logic [4:0]   end_lane;

  always_comb begin
    hist_hit = 1'b0;
    hist_pick = '0;
    for (int i = 2; i >= 0; i--) begin
      if (hist_valid[i] && (hist_conn[i] == s9_conn)) begin
        hist_hit = 1'b1;
        hist_pick = hist[i];
      end
    end
  end

  always_comb begin
    if (hist_hit) begin
      restore_pick = hist_pick;
    end else if (s9_restore_valid) begin
      restore_pick = {1'b1, 1'b0, restore_cursor[48:40], restore_cursor[39:0]};
    end else begin
      restore_pick = '0;
    end
    if (inst_fresh && (restore_pick.task_index == inst_index)) begin
      restore_pick.dropped = 1'b1;
    end
  end

  assign s9_host = {s9_host_high + {7'd0, s9_host_carry}, s9_host_low};

  // A change or an accepted header loads the live cursor at the end of cycle 9, when the
  // word before it has left the live cursor for the history or has no further use for it.
  assign reload = s9_valid && (s9_change || s9_accept);

  always_comb begin
    if (s9_accept) begin
      load_base = {1'b1, s9_dropped || install_hits_s9, s9_task, s9_host};
    end else begin
      load_base = restore_pick;
    end
  end

  // The line after the live cursor is ready before the byte count arrives.
  assign live_line_next = live.addr[39:4] + 36'd1;
  assign lane = live.addr[3:0];
  assign end_lane = {1'b0, lane} + pl_count;

  always_comb begin
    base = live;
    if (s10_hdone && !s10_accept) begin
      base.open = 1'b0;
    end
    placing = s10_valid && pl_valid && (pl_count != 5'd0) && base.open;
    next = base;
    if (inst_fresh && (base.task_index == inst_index)) begin
      next.dropped = 1'b1;
    end
    if (placing) begin
      next.addr = {end_lane[4] ? live_line_next : base.addr[39:4], end_lane[3:0]};
    end
    if (s10_end) begin
      next.open = 1'b0;
    end
  end


  assign install_hits_s10 = inst_fresh && s10_accept && (live.task_index == inst_index);

  assign end_push = s10_valid && s10_end && s10_end_ok && base.open && !base.dropped && !install_hits_s10;
  assign end_push_task = base.task_index;
  assign end_push_addr = next.addr[31:0];

  // The leaving connection goes to the history at cycle 9 of the change word, which is also
  // the cursor write-back, so the write-back fields are the newest history entry.
  always_comb begin
    leaving = s10_valid ? next : live;
    if (!s10_valid && inst_fresh && (live.task_index == inst_index)) begin
      leaving.dropped = 1'b1;
    end
  end

  assign hist_push = s9_valid && s9_change && (s10_valid || live_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid <= 1'b0;
      s10_reload <= 1'b0;
      s10_switch <= 1'b0;
      live_conn <= '0;
      live <= '0;
      hist_valid <= '0;
      cursor_wb_valid <= 1'b0;
    end else begin
      s10_reload <= reload;
      s10_switch <= hist_push;
      if (reload) begin
        live_valid <= 1'b1;
        live_conn <= s9_conn;
        live <= load_base;
      end else if (s10_valid) begin
        live_valid <= 1'b1;
        live_conn <= s10_conn;
        live <= next;
      end else if (inst_fresh && (live.task_index == inst_index)) begin
        live.dropped <= 1'b1;
      end
      if (hist_push) begin
        hist_valid <= {hist_valid[1:0], 1'b1};
      end
      cursor_wb_valid <= hist_push && leaving.open;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (inst_fresh && (hist[i].task_index == inst_index)) begin
        hist[i].dropped <= 1'b1;
      end
    end
    if (hist_push) begin
      hist[0] <= leaving;
      hist_conn[0] <= s10_valid ? s10_conn : live_conn;
      hist[1] <= hist[0];
      hist_conn[1] <= hist_conn[0];
      hist[2] <= hist[1];
      hist_conn[2] <= hist_conn[1];
    end
  end

  assign cursor_wb_conn = hist_conn[0];
  assign cursor_wb = {hist[0].task_index, hist[0].addr};

  // The stream in the aligner is the cursor of the word before. After a change it has just
  // gone to the history. An accepted header never finds a stream, because the header words
  // before it carry no placed bytes.
  assign stream_addr = s10_switch ? hist[0].addr : live.addr;
  assign stream_task = s10_switch ? hist[0].task_index : live.task_index;
  assign stream_conn = s10_switch ? hist_conn[0] : live_conn;

  // WRITE ALIGNER, CYCLE 10
  // A partial beat is held while the run goes on in the next word, so back-to-back segments
  // of one Data-Out share beats. Complete beats, the last beat of a run and the first beat of
  // a new cursor in its second word go to port A through the write register. The part of a
  // run's last word above a complete beat is held and moves to the flush register in the next
  // cycle, as does a held beat whose stream does not continue. The flush register writes
  // through port B, ahead of the port A beat of that cycle, so no placed byte count reaches
  // the macro pins.
  logic         st_valid;
  logic         hb_valid;
  logic         hb_first;
  logic         fresh;
  logic [127:0] hb_data;
  logic [3:0]   hb_lo;
  logic         align_clk;

  logic [255:0] rotated;
  logic [31:0]  lane_mask;
  logic [255:0] placed;
  logic [35:0]  base_line;
  logic         continues;
  logic         flush_old;
  logic         merge;
  logic [127:0] cur_data;
  logic [3:0]   cur_lo;
  logic         cur_first;
  logic         has_upper;
  logic         cur_write;
  logic         cur_last;

  assign base_line = live.addr[39:4];

  // The word is rotated before the byte count is known, and the count only masks the result,
  // since it arrives with the word and the lane comes from a register.
  assign rotated = {128'd0, pl_data} << {lane, 3'b000};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      lane_mask[j] = (5'(j) >= {1'b0, lane}) && (5'(j) < end_lane);
      placed[8*j +: 8] = lane_mask[j] ? rotated[8*j +: 8] : 8'd0;
    end
  end

  // Every register that takes the beat is clocked only while placing, so its data selects
  // leave placing out.
  assign continues = placing && st_valid && !s10_reload;
  assign flush_old = st_valid && !continues;
  assign merge = st_valid && !s10_reload && hb_valid;
  assign cur_data = (merge ? hb_data : 128'd0) | placed[127:0];
  assign cur_lo = merge ? hb_lo : lane;
  assign cur_first = (merge && hb_first) || fresh;
  assign has_upper = end_lane[4] && (end_lane[3:0] != 4'd0);
  assign cur_write = placing && (end_lane[4] || pl_run_end || (merge && hb_first));
  assign cur_last = placing && pl_run_end && !has_upper;

  // The first beat of a new cursor closes its burst at once, so its AW leaves early. It waits
  // for one more word at most, complete or not, to keep the latency bound where tiny segments
  // follow each other, and the rest of its line then follows as a beat of its own. Pieces
  // that continue the cursor of the word before add to the open burst.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
      hb_valid <= 1'b0;
      fresh <= 1'b0;
    end else begin
      if (reload) begin
        fresh <= 1'b1;
      end else if (placing) begin
        fresh <= 1'b0;
      end
      if (placing) begin
        st_valid <= !cur_last;
        hb_valid <= !cur_write || has_upper;
      end else if (flush_old) begin
        st_valid <= 1'b0;
        hb_valid <= 1'b0;
      end
    end
  end

  ddp_clock_gate u_align_gate (
    .clk     (clk),
    .en      (placing),
    .test_en (test_mode),
    .gclk    (align_clk)
  );

  always_ff @(posedge align_clk) begin
    if (end_lane[4]) begin
      hb_data <= placed[255:128];
      hb_first <= 1'b0;
      hb_lo <= 4'd0;
    end else begin
      hb_data <= cur_data;
      hb_first <= cur_first;
      hb_lo <= cur_lo;
    end
  end

  // FLUSH REGISTER
  // A stream that ends closes its open burst one cycle later, with or without a beat. A held
  // beat lies on the line of the stream's next address and ends just below it.
  logic         fl_end;
  logic         fl_beat;
  logic         fl_flush;
  logic [3:0]   fl_lo;
  logic [3:0]   fl_hi;
  logic [35:0]  fl_line;
  logic [8:0]   fl_task;
  logic [5:0]   fl_conn;
  logic         flush_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fl_end <= 1'b0;
      rb_flush_en <= 1'b0;
    end else begin
      fl_end <= flush_old;
      rb_flush_en <= flush_old && hb_valid;
    end
  end

  ddp_clock_gate u_flush_gate (
    .clk     (clk),
    .en      (flush_old),
    .test_en (test_mode),
    .gclk    (flush_clk)
  );

  // The builder keeps its own beat flag, apart from the port B enable at the macros.
  assign fl_flush = fl_end && fl_beat;

  always_ff @(posedge flush_clk) begin
    rb_flush_data <= hb_data;
    fl_beat <= hb_valid;
    fl_lo <= hb_lo;
    fl_hi <= stream_addr[3:0] - 4'd1;
    fl_line <= stream_addr[39:4];
    fl_task <= stream_task;
    fl_conn <= stream_conn;
  end

  // WRITE REGISTER
  logic         wb_valid;
  logic         wb_close;
  logic [3:0]   wb_lo;
  logic [3:0]   wb_hi;
  logic [35:0]  wb_line;
  logic         wb_page_end;              // last line of a 4 KB page
  logic [8:0]   wb_task;
  logic [5:0]   wb_conn;
  logic         wb_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      rb_wr_en <= 1'b0;
    end else begin
      wb_valid <= cur_write;
      rb_wr_en <= cur_write;
    end
  end

  ddp_clock_gate u_write_gate (
    .clk     (clk),
    .en      (cur_write),
    .test_en (test_mode),
    .gclk    (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    rb_wr_data <= cur_data;
    wb_close <= cur_first || cur_last;
    wb_lo <= cur_lo;
    wb_hi <= end_lane[4] ? 4'd15 : end_lane[3:0] - 4'd1;
    wb_line <= base_line;
    wb_page_end <= (base_line[7:0] == 8'hFF);
    wb_task <= base.task_index;
    wb_conn <= s10_conn;
  end

  // BURST BUILDER
  // Each cycle first closes the burst of a stream that ended, with its flushed beat, then
  // takes the beat of the write register, so two bursts can close at once. Every
  // beat carries its line, so a burst starts at the line of its first beat.
  // The open burst keeps its length and its beat count, so no adder sits before the list.
  logic         ob_valid;
  logic [3:0]   ob_lo;
  logic [3:0]   ob_len;
  logic [3:0]   ob_beats;
  logic         ob_full;
  logic [35:0]  ob_line;
  logic [8:0]   ob_task;
  logic         push_first;
  logic         open_between;
  logic         close_second;
  logic         push_second;
  burst_t       burst_first;
  burst_t       burst_second;
  logic [35:0]  line_first;
  logic [35:0]  line_second;
  logic [39:0]  addr_first;
  logic [39:0]  addr_second;

  always_comb begin
    push_first = fl_end && (ob_valid || fl_beat);
    burst_first.lo = ob_valid ? ob_lo : fl_lo;
    burst_first.len = !ob_valid ? 4'd0 : (fl_beat ? ob_beats : ob_len);
    burst_first.hi = fl_beat ? fl_hi : 4'd15;
    burst_first.task_index = fl_task;
    burst_first.conn = fl_conn;
    line_first = ob_valid ? ob_line : fl_line;
    addr_first = {line_first, burst_first.lo};

    open_between = ob_valid && !fl_end;
    close_second = wb_close || (open_between && ob_full) || wb_page_end;
    push_second = wb_valid && close_second;
    burst_second.lo = open_between ? ob_lo : wb_lo;
    burst_second.len = open_between ? ob_beats : 4'd0;
    burst_second.hi = wb_hi;
    burst_second.task_index = wb_task;
    burst_second.conn = wb_conn;
    line_second = open_between ? ob_line : wb_line;
    addr_second = {line_second, burst_second.lo};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ob_valid <= 1'b0;
      ob_len <= '0;
      ob_beats <= '0;
      ob_full <= 1'b0;
    end else if (wb_valid) begin
      ob_valid <= !close_second;
      ob_len <= burst_second.len;
      ob_beats <= burst_second.len + 4'd1;
      ob_full <= (burst_second.len == 4'd14);
    end else begin
      ob_valid <= open_between;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_valid && !open_between) begin
      ob_lo <= wb_lo;
      ob_line <= wb_line;
      ob_task <= wb_task;
    end
  end

  // BURST LIST
  // One list serves AW, W and B with a pointer each. A burst's line waits for AW in a shorter
  // queue indexed by the same pointer, which admission keeps from filling like the list.
  burst_t       bursts [BURSTS];
  logic [BL_BITS:0] bl_wr;
  logic [BL_BITS:0] bl_aw;                // without a burst loaded at the last edge
  logic [BL_BITS:0] bl_aw_now;
  logic [BL_BITS:0] bl_w;
  logic [BL_BITS:0] bl_b;
  logic [BL_BITS:0] bl_used;
  logic [BL_BITS:0] aw_pending;
  logic [1:0]   push_count;
  logic         b_done;
  logic         b_error;

  assign push_count = {1'b0, push_first} + {1'b0, push_second};
  assign bl_used = bl_wr - bl_b;

  for (genvar e = 0; e < BURSTS; e++) begin : g_burst
    logic load_first;
    logic load_second;
    logic burst_clk;
    burst_t entry_q;

    assign load_first = push_first && (bl_wr[BL_BITS-1:0] == BL_BITS'(e));
    assign load_second = push_second && (bl_wr[BL_BITS-1:0] == (push_first ? BL_BITS'(e - 1) : BL_BITS'(e)));

    ddp_clock_gate u_burst_gate (
      .clk     (clk),
      .en      (load_first || load_second),
      .test_en (test_mode),
      .gclk    (burst_clk)
    );

    always_ff @(posedge burst_clk) begin
      entry_q <= load_first ? burst_first : burst_second;
    end

    assign bursts[e] = entry_q;
  end

  logic [35:0]  aw_line [AW_LINES];

  for (genvar e = 0; e < AW_LINES; e++) begin : g_aw_line
    logic load_first;
    logic load_second;
    logic line_clk;
    logic [35:0] line_q;

    assign load_first = push_first && (bl_wr[AW_BITS-1:0] == AW_BITS'(e));
    assign load_second = push_second && (bl_wr[AW_BITS-1:0] == (push_first ? AW_BITS'(e - 1) : AW_BITS'(e)));

    ddp_clock_gate u_line_gate (
      .clk     (clk),
      .en      (load_first || load_second),
      .test_en (test_mode),
      .gclk    (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_q <= load_first ? line_first : line_second;
    end

    assign aw_line[e] = line_q;
  end

  // AW OUTPUT
  // axi_awready only opens the clock gate of the output register and is registered, so the
  // list learns one cycle later whether the burst on offer was loaded and offers the next
  // one meanwhile. The gate's test enable also opens it while the register is empty, so a
  // request never waits for axi_awready.
  logic         awready_q;
  logic         aw_offer;
  logic [39:0]  aw_offer_addr;
  logic [3:0]   aw_offer_len;
  logic         aw_offer_empty;           // offered to an empty register, so loaded
  logic         aw_offer_full;            // offered behind a request, loaded with axi_awready
  logic         aw_loaded;
  logic         aw_clk;

  assign aw_loaded = aw_offer_empty || (aw_offer_full && awready_q);
  assign bl_aw_now = bl_aw + (BL_BITS + 1)'(aw_loaded);
  assign aw_pending = bl_wr - bl_aw_now;

  // The first burst of a piece goes to AW straight from the builder.
  always_comb begin
    if (aw_pending != '0) begin
      aw_offer = 1'b1;
      aw_offer_addr = {aw_line[bl_aw_now[AW_BITS-1:0]], bursts[bl_aw_now[BL_BITS-1:0]].lo};
      aw_offer_len = bursts[bl_aw_now[BL_BITS-1:0]].len;
    end else begin
      aw_offer = (push_count != 2'd0);
      aw_offer_addr = push_first ? addr_first : addr_second;
      aw_offer_len = push_first ? burst_first.len : burst_second.len;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bl_wr <= '0;
      bl_aw <= '0;
      bl_b <= '0;
      awready_q <= 1'b0;
      aw_offer_empty <= 1'b0;
      aw_offer_full <= 1'b0;
    end else begin
      bl_wr <= bl_wr + (BL_BITS + 1)'(push_count);
      bl_aw <= bl_aw_now;
      awready_q <= axi_awready;
      aw_offer_empty <= aw_offer && !axi_awvalid;
      aw_offer_full <= aw_offer && axi_awvalid;
      if (b_done) begin
        bl_b <= bl_b + 1'b1;
      end
    end
  end

  ddp_clock_gate u_aw_gate (
    .clk     (clk),
    .en      (axi_awready),
    .test_en (test_mode || !axi_awvalid),
    .gclk    (aw_clk)
  );

  always_ff @(posedge aw_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_awaddr <= '0;
      axi_awlen <= '0;
    end else begin
      axi_awvalid <= aw_offer;
      axi_awaddr <= aw_offer_addr;
      axi_awlen <= {4'd0, aw_offer_len};
    end
  end

  // W SIDE
  // The rotation buffer holds read beats in a read register and two slots, and the counts
  // here are its own, kept from rb_rd_en and axi_wready. A read is issued only where the beat
  // that the read register holds next cycle will find a free slot, since the new beat
  // replaces it one cycle later.
  logic [3:0]   w_beat;
  logic         w_issue;
  logic         issue_last;
  logic         w_avail;                  // a burst has been sent on AW and not yet read
  logic         wready_q;
  logic         read_new;                 // a beat reaches the read register at the next edge
  logic         read_full;                // the read register holds a beat not yet in a slot
  logic         read_next;                // the read register holds such a beat next cycle
  logic         capture;
  logic [1:0]   slot_used;                // with one loaded at the last edge
  logic [1:0]   slot_used_now;
  logic         slot_fill;
  logic         slot_head;
  logic         slot_head_now;
  logic         w_offer;
  logic         w_offer_empty;
  logic         w_offer_full;
  logic         w_loaded;
  logic [BL_BITS-1:0] m_burst;
  logic         m_first;
  logic         m_last;
  logic [15:0]  read_strb;
  logic         read_last;
  logic [15:0]  slot_strb [2];
  logic         slot_last [2];
  logic         w_clk;

  assign w_avail = (bl_w != bl_aw_now);
  assign issue_last = (w_beat == bursts[bl_w[BL_BITS-1:0]].len);
  assign w_loaded = w_offer_empty || (w_offer_full && wready_q);
  assign slot_used_now = slot_used - {1'b0, w_loaded};
  assign slot_head_now = slot_head ^ w_loaded;
  assign capture = read_full && (slot_used_now != 2'd2);
  assign read_next = read_new || (read_full && !capture);
  assign w_offer = (slot_used_now != 2'd0) || read_full;
  assign w_issue = w_avail && !fl_flush && (!read_next || (slot_used_now + {1'b0, capture} != 2'd2));
  assign rb_rd_en = w_issue;
  assign rb_rd_load = axi_wready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bl_w <= '0;
      w_beat <= '0;
      wready_q <= 1'b0;
      read_new <= 1'b0;
      read_full <= 1'b0;
      slot_used <= '0;
      slot_fill <= 1'b0;
      slot_head <= 1'b0;
      w_offer_empty <= 1'b0;
      w_offer_full <= 1'b0;
    end else begin
      if (w_issue) begin
        bl_w <= bl_w + (BL_BITS + 1)'(issue_last);
        w_beat <= issue_last ? 4'd0 : w_beat + 4'd1;
      end
      wready_q <= axi_wready;
      read_new <= w_issue;
      read_full <= read_next;
      slot_used <= slot_used_now + {1'b0, capture};
      slot_fill <= slot_fill ^ capture;
      slot_head <= slot_head_now;
      w_offer_empty <= w_offer && !axi_wvalid;
      w_offer_full <= w_offer && axi_wvalid;
    end
  end

  // Strobes follow their beat: issued, at the macro output, in the read register, in a slot.
  always_ff @(posedge clk) begin
    if (w_issue) begin
      m_burst <= bl_w[BL_BITS-1:0];
      m_first <= (w_beat == 4'd0);
      m_last <= issue_last;
    end
    if (read_new) begin
      read_strb <= (m_first ? (16'hFFFF << bursts[m_burst].lo) : 16'hFFFF)
        & (m_last ? (16'hFFFF >> (4'd15 - bursts[m_burst].hi)) : 16'hFFFF);
      read_last <= m_last;
    end
    if (capture) begin
      slot_strb[slot_fill] <= read_strb;
      slot_last[slot_fill] <= read_last;
    end
  end

  // The same gate as AW: axi_wready opens it, and so does an empty register.
  ddp_clock_gate u_w_gate (
    .clk     (clk),
    .en      (axi_wready),
    .test_en (test_mode || !axi_wvalid),
    .gclk    (w_clk)
  );

  always_ff @(posedge w_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      axi_wstrb <= '0;
      axi_wlast <= 1'b0;
    end else begin
      axi_wvalid <= w_offer;
      axi_wstrb <= (slot_used_now != 2'd0) ? slot_strb[slot_head_now] : read_strb;
      axi_wlast <= (slot_used_now != 2'd0) ? slot_last[slot_head_now] : read_last;
    end
  end

  // B CHANNEL
  // axi_bvalid and axi_bresp are registered alone and qualified by the registered axi_bready.
  // axi_bready falls while the error queue could not take two more responses. An error on
  // offer to the completion output still counts as queued, so the queue has one entry more
  // than the two responses need.
  logic         bvalid_q;
  logic         bready_was;
  logic         bresp_error_q;
  logic [ERRQ_DEPTH-1:0] err_valid;
  logic [8:0]   err_task [ERRQ_DEPTH];
  logic [5:0]   err_conn [ERRQ_DEPTH];
  logic         err_push;
  logic         err_pop;                  // the head was loaded at the last edge
  logic [1:0]   err_used_now;
  logic [2:0]   err_used_next;
  logic         err_head_valid;
  logic [8:0]   err_head_task;
  logic [5:0]   err_head_conn;
  logic         cpl_offer;
  logic         cpl_offer_error;

  assign b_done = bvalid_q && bready_was;
  assign b_error = bresp_error_q;
  assign err_push = b_done && b_error;

  always_comb begin
    err_used_now = 2'd0;
    for (int i = 0; i < ERRQ_DEPTH; i++) begin
      err_used_now = err_used_now + {1'b0, err_valid[i]};
    end
    err_used_now = err_used_now - {1'b0, err_pop};
  end

  assign err_head_valid = err_pop ? err_valid[1] : err_valid[0];
  assign err_head_task = err_pop ? err_task[1] : err_task[0];
  assign err_head_conn = err_pop ? err_conn[1] : err_conn[0];
  assign err_used_next = {1'b0, err_used_now} + {2'd0, err_push} - {2'd0, cpl_offer_error && !cpl_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      bvalid_q <= 1'b0;
      bready_was <= 1'b0;
      bresp_error_q <= 1'b0;
      ev_write_error <= 1'b0;
      err_valid <= '0;
    end else begin
      axi_bready <= init_done_all && (err_used_next + {1'b0, axi_bready} + 3'd1 <= 3'(ERRQ_DEPTH));
      bvalid_q <= axi_bvalid;
      bready_was <= axi_bready;
      bresp_error_q <= axi_bresp[1];
      ev_write_error <= err_push;
      for (int i = 0; i < ERRQ_DEPTH; i++) begin
        if (err_push && (err_used_now == 2'(i))) begin
          err_valid[i] <= 1'b1;
        end else if (err_pop) begin
          err_valid[i] <= (i < ERRQ_DEPTH - 1) ? err_valid[(i + 1) % ERRQ_DEPTH] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ERRQ_DEPTH; i++) begin
      if (err_push && (err_used_now == 2'(i))) begin
        err_task[i] <= bursts[bl_b[BL_BITS-1:0]].task_index;
        err_conn[i] <= bursts[bl_b[BL_BITS-1:0]].conn;
      end else if (err_pop && (i < ERRQ_DEPTH - 1)) begin
        err_task[i] <= err_task[(i + 1) % ERRQ_DEPTH];
        err_conn[i] <= err_conn[(i + 1) % ERRQ_DEPTH];
      end
    end
  end

  // COMPLETION WAIT
  // A completion waits for the responses of every burst in the list when it was queued. A
  // burst of its own task can not close in that cycle, because the task has left the aligner.
  logic [2:0]   cq_used;                  // with a record loaded at the last edge
  logic [2:0]   cq_used_now;
  logic [8:0]   cq_task [CPLQ_DEPTH];
  logic [5:0]   cq_conn [CPLQ_DEPTH];
  logic [31:0]  cq_length [CPLQ_DEPTH];
  logic [BL_BITS:0] cq_wait [CPLQ_DEPTH];
  logic         cq_pop;                   // the head was loaded at the last edge
  logic [BL_BITS:0] bursts_before;
  logic         cq_head_ready;
  logic [8:0]   cq_head_task;
  logic [5:0]   cq_head_conn;
  logic [31:0]  cq_head_length;

  assign cq_used_now = cq_used - {2'd0, cq_pop};
  assign completion_room = (cq_used_now != 3'(CPLQ_DEPTH));
  assign bursts_before = bl_used - (BL_BITS + 1)'(b_done);
  assign cq_head_ready = (cq_used_now != 3'd0) && ((cq_pop ? cq_wait[1] : cq_wait[0]) == '0);
  assign cq_head_task = cq_pop ? cq_task[1] : cq_task[0];
  assign cq_head_conn = cq_pop ? cq_conn[1] : cq_conn[0];
  assign cq_head_length = cq_pop ? cq_length[1] : cq_length[0];

  // The drain test is registered. A new head of the end queue waits one cycle for its own test.
  logic         head_beats;
  logic         drained_q;
  logic         head_new;

  assign head_beats = (hb_valid && (stream_task == eq_task[0]))
    || (fl_end && (fl_task == eq_task[0]))
    || (wb_valid && (wb_task == eq_task[0]))
    || (ob_valid && (ob_task == eq_task[0]));
  assign end_drained = drained_q && !head_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained_q <= 1'b0;
      head_new <= 1'b0;
    end else begin
      drained_q <= !head_beats;
      head_new <= end_pop || (end_push && !eq_valid[0]);
    end
  end

  // The fill is also kept one-hot, so the write position needs no decoder.
  logic [2:0]   cq_used_next;
  logic [CPLQ_DEPTH:0] cq_at;

  assign cq_used_next = cq_used_now + {2'd0, completion_push};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq_used <= '0;
      cq_at <= (CPLQ_DEPTH + 1)'(1);
    end else begin
      cq_used <= cq_used_next;
      for (int i = 0; i <= CPLQ_DEPTH; i++) begin
        cq_at[i] <= (cq_used_next == 3'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [8:0]  task_n [CPLQ_DEPTH];
    logic [5:0]  conn_n [CPLQ_DEPTH];
    logic [31:0] length_n [CPLQ_DEPTH];
    logic [BL_BITS:0] wait_n [CPLQ_DEPTH];
    for (int i = 0; i < CPLQ_DEPTH; i++) begin
      task_n[i] = cq_task[i];
      conn_n[i] = cq_conn[i];
      length_n[i] = cq_length[i];
      wait_n[i] = cq_wait[i];
      if (b_done && (wait_n[i] != '0)) begin
        wait_n[i] = wait_n[i] - 1'b1;
      end
    end
    if (cq_pop) begin
      for (int i = 0; i < CPLQ_DEPTH - 1; i++) begin
        task_n[i] = task_n[i + 1];
        conn_n[i] = conn_n[i + 1];
        length_n[i] = length_n[i + 1];
        wait_n[i] = wait_n[i + 1];
      end
    end
    for (int i = 0; i < CPLQ_DEPTH; i++) begin
      if (completion_push && (cq_pop ? cq_at[i + 1] : cq_at[i])) begin
        task_n[i] = eq_task[0];
        conn_n[i] = eq_conn[0];
        length_n[i] = eq_value[0];
        wait_n[i] = bursts_before;
      end
    end
    cq_task <= task_n;
    cq_conn <= conn_n;
    cq_length <= length_n;
    cq_wait <= wait_n;
  end

  // COMPLETION OUTPUT
  // Write errors go first and never wait. The output register loads like the AW one, and
  // the queue that offered the record learns in the next cycle whether it was taken.
  logic         cpl_ready_q;
  logic         cpl_offer_empty;
  logic         cpl_offer_full;
  logic         cpl_offer_was_error;
  logic         cpl_loaded;
  logic [63:0]  cpl_offer_data;
  logic         cpl_clk;

  assign cpl_loaded = cpl_offer_empty || (cpl_offer_full && cpl_ready_q);
  assign err_pop = cpl_loaded && cpl_offer_was_error;
  assign cq_pop = cpl_loaded && !cpl_offer_was_error;
  assign cpl_offer_error = err_head_valid;
  assign cpl_offer = err_head_valid || cq_head_ready;

  always_comb begin
    if (err_head_valid) begin
      cpl_offer_data = {32'd0, 4'd0, 4'd1, 2'd0, err_head_conn, 7'd0, err_head_task};
    end else begin
      cpl_offer_data = {cq_head_length, 4'd0, 4'd0, 2'd0, cq_head_conn, 7'd0, cq_head_task};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_ready_q <= 1'b0;
      cpl_offer_empty <= 1'b0;
      cpl_offer_full <= 1'b0;
      cpl_offer_was_error <= 1'b0;
      ev_completion <= 1'b0;
    end else begin
      cpl_ready_q <= cpl_ready;
      cpl_offer_empty <= cpl_offer && !cpl_valid;
      cpl_offer_full <= cpl_offer && cpl_valid;
      cpl_offer_was_error <= cpl_offer_error;
      ev_completion <= cq_pop;
    end
  end

  ddp_clock_gate u_cpl_gate (
    .clk     (clk),
    .en      (cpl_ready),
    .test_en (test_mode || !cpl_valid),
    .gclk    (cpl_clk)
  );

  always_ff @(posedge cpl_clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl_data <= '0;
    end else begin
      cpl_valid <= cpl_offer;
      cpl_data <= cpl_offer_data;
    end
  end

  // FIRMWARE QUEUE FIFO, CYCLE 10
  // The output register loads like the AW one. Words wait in a shift register behind it,
  // which moves one cycle after its head was loaded, so the word behind the head is offered
  // meanwhile. A word that arrives is always written, and offered at once to an empty queue.
  localparam int FWQ_SLOTS = FWQ_DEPTH - 1;

  queue_word_t  fwq_entry [FWQ_SLOTS];
  queue_word_t  fwq_in;
  queue_word_t  fwq_offer_word;
  logic [3:0]   fwq_used;                 // words behind the output register, with one loaded at the last edge
  logic [3:0]   fwq_used_now;
  logic [3:0]   fwq_total;                // words held after this edge if none leaves
  logic         fwq_ready_q;
  logic         fwq_valid_was;
  logic         fwq_sent;                 // a word left at the last edge
  logic         fwq_offer;
  logic         fwq_offer_empty;
  logic         fwq_offer_full;
  logic         fwq_loaded;
  logic [FWQ_SLOTS-1:0] fwq_take_in;      // entry e loads the input word, else its neighbour
  logic         fwq_clk;

  assign fwq_in = {qw_data, qw_conn, qw_count, qw_start, qw_start_lane, qw_end, qw_status, qw_inner, qw_inner_lane, qw_inner_status};
  assign fwq_loaded = fwq_offer_empty || (fwq_offer_full && fwq_ready_q);
  assign fwq_sent = fwq_valid_was && fwq_ready_q;
  assign fwq_used_now = fwq_used - {3'd0, fwq_loaded};
  assign fwq_offer = (fwq_used_now != 4'd0) || qw_valid;
  assign fwq_total = {3'd0, fwq_valid} + fwq_used_now + {3'd0, qw_valid};

  always_comb begin
    if (fwq_used_now == 4'd0) begin
      fwq_offer_word = fwq_in;
    end else if (fwq_loaded) begin
      fwq_offer_word = fwq_entry[1];
    end else begin
      fwq_offer_word = fwq_entry[0];
    end
  end

  for (genvar e = 0; e < FWQ_SLOTS; e++) begin : g_fwq
    logic slot_clk;
    logic load_in;
    logic load_shift;
    queue_word_t entry_q;

    assign load_in = qw_valid && (fwq_used_now == 4'(e));
    if (e < FWQ_SLOTS - 1) begin : g_shift
      assign load_shift = fwq_loaded && (fwq_used > 4'(e + 1));
    end else begin : g_last
      assign load_shift = 1'b0;
    end

    ddp_clock_gate u_fwq_gate (
      .clk     (clk),
      .en      (load_in || load_shift),
      .test_en (test_mode),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (fwq_take_in[e]) begin
        entry_q <= fwq_in;
      end else begin
        entry_q <= fwq_entry[(e + 1) % FWQ_SLOTS];
      end
    end

    assign fwq_entry[e] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwq_used <= '0;
      fwq_take_in <= FWQ_SLOTS'(1);
      fwq_ready_q <= 1'b0;
      fwq_valid_was <= 1'b0;
      fwq_offer_empty <= 1'b0;
      fwq_offer_full <= 1'b0;
    end else begin
      fwq_used <= fwq_used_now + {3'd0, qw_valid};
      for (int e = 0; e < FWQ_SLOTS; e++) begin
        fwq_take_in[e] <= (fwq_used_now + {3'd0, qw_valid} == 4'(e)) || (fwq_used_now + {3'd0, qw_valid} == 4'(e + 1));
      end
      fwq_ready_q <= fwq_ready;
      fwq_valid_was <= fwq_valid;
      fwq_offer_empty <= fwq_offer && !fwq_valid;
      fwq_offer_full <= fwq_offer && fwq_valid;
    end
  end

  ddp_clock_gate u_fwq_out_gate (
    .clk     (clk),
    .en      (fwq_ready),
    .test_en (test_mode || !fwq_valid),
    .gclk    (fwq_clk)
  );

  always_ff @(posedge fwq_clk or negedge rst_n) begin
    if (!rst_n) begin
      fwq_valid <= 1'b0;
    end else begin
      fwq_valid <= fwq_offer;
    end
  end

  always_ff @(posedge fwq_clk) begin
    {fwq_data, fwq_conn, fwq_count, fwq_start, fwq_start_lane, fwq_end, fwq_status, fwq_inner, fwq_inner_lane, fwq_inner_status} <= fwq_offer_word;
  end

  // ADMISSION
  // Words that left the port register in the last cycles are counted exactly. Each brings at
  // most one queue word and two beats, and the word leaving now counts with c1_valid. Whether
  // a queue word leaves at this edge is known next cycle, so the queue test is registered
  // both ways and picked then. The end update queue fills from slot 0, so one empty slot
  // leaves room for the ends of the word now leaving and of the ten before it.
  logic [RB_WINDOW-1:0] left_history;
  logic [3:0]   left_fwq;
  logic [3:0]   left_rb;
  logic [4:0]   fwq_need;
  logic [5:0]   rb_need;
  logic         admit_rest;
  logic         admit_fwq_held;
  logic         admit_fwq_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_history <= '0;
      left_fwq <= '0;
      left_rb <= '0;
    end else begin
      left_history <= {left_history[RB_WINDOW-2:0], c1_valid};
      left_fwq <= left_fwq + {3'd0, c1_valid} - {3'd0, left_history[FWQ_WINDOW-1]};
      left_rb <= left_rb + {3'd0, c1_valid} - {3'd0, left_history[RB_WINDOW-1]};
    end
  end

  assign fwq_need = {1'b0, fwq_total} + {1'b0, left_fwq} + {4'd0, c1_valid} + 5'd1 + 5'(FWQ_CLOSERS);
  assign rb_need = {1'b0, left_rb, 1'b0} + {4'd0, c1_valid, 1'b0} + 6'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_rest <= 1'b0;
      admit_fwq_held <= 1'b0;
      admit_fwq_sent <= 1'b0;
    end else begin
      admit_rest <= init_done
        && (rb_free_count >= {4'd0, rb_need})
        && (bl_used <= (BL_BITS + 1)'(BURSTS - BURST_RESERVE))
        && (aw_pending <= (BL_BITS + 1)'(AW_LINES - BURST_RESERVE))
        && !eq_valid[ENDQ_DEPTH - ENDS_IN_FLIGHT];
      admit_fwq_held <= (fwq_need <= 5'(FWQ_DEPTH));
      admit_fwq_sent <= (fwq_need <= 5'(FWQ_DEPTH + 1));
    end
  end

  assign admit_ok = admit_rest && (fwq_sent ? admit_fwq_sent : admit_fwq_held);

  // RING MEMORY BUS
  // A read is answered in the cycle its entry is registered, straight from the entry registers.
  logic ring_busy;
  logic ring_read_wait;
  logic ring_select_hi;
  logic ring_write_ack;
  logic ring_read_ack;

  assign ring_request = mem_req && ((mem_sel == 3'd4) || (mem_sel == 3'd5)) && init_done && !ring_busy;
  assign ring_read_ack = ring_read_wait && entry_valid && entry_ring;
  assign mem_ack = ring_write_ack || ring_read_ack;
  assign mem_rdata = ring_read_ack ? (ring_select_hi ? entry_hi : entry_lo) : 64'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_busy <= 1'b0;
      ring_read_wait <= 1'b0;
      ring_select_hi <= 1'b0;
      ring_write_ack <= 1'b0;
    end else begin
      ring_write_ack <= ring_grant && mem_we;
      if (ring_grant) begin
        ring_busy <= 1'b1;
        ring_read_wait <= !mem_we;
        ring_select_hi <= (mem_sel == 3'd5);
      end else if (ring_write_ack || ring_read_ack) begin
        ring_busy <= 1'b0;
        ring_read_wait <= 1'b0;
      end
    end
  end

endmodule
