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
  input  logic         pl_piece_end,      // piece ends are found from the next word
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] pl_data,
  input  logic [4:0]   pl_count,
  input  logic         pl_piece_start,
  input  logic         qw_valid,
  input  logic [5:0]   qw_conn,
  input  logic [127:0] qw_data,
  input  logic [4:0]   qw_count,
  input  logic         qw_start,
  input  logic [3:0]   qw_start_lane,
  input  logic         qw_end,
  input  logic [3:0]   qw_status,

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
  output logic         rb_wr_en,
  output logic [127:0] rb_wr_data,
  output logic         rb_rd_en,
  input  logic         rb_rd_valid,
  input  logic [127:0] rb_rd_data,
  input  logic [9:0]   rb_free_count,

  // AXI4 WRITE MASTER
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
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
  localparam int IN_FLIGHT = 12;          // words admitted but not yet at the output buffers
  localparam int STAGE_DEPTH = 4;
  localparam int BURSTS = 16;
  localparam int WFIFO_DEPTH = 4;
  localparam int FWQ_DEPTH = 16;
  localparam int RB_RESERVE = 2 * IN_FLIGHT + STAGE_DEPTH + 4;
  localparam int BURST_RESERVE = 7;

  typedef struct packed {
    logic         beat;                   // 0 closes the open burst without data
    logic         close;
    logic [3:0]   lo;
    logic [3:0]   hi;
    logic [35:0]  line;
    logic [8:0]   task_index;
    logic [5:0]   conn;
    logic [127:0] data;
  } beat_t;

  typedef struct packed {
    logic [39:0]  addr;
    logic [3:0]   len;
    logic [3:0]   hi;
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
  } queue_word_t;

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
  logic         inst_pending;
  logic         inst_fresh;
  logic [1:0]   inst_hold;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] inst_data;              // reserved bits are not stored
  /* verilator lint_on UNUSEDSIGNAL */
  logic         inst_clk;
  logic         inst_write;
  logic         inst_pending_next;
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

  always_comb begin
    inst_pending_next = inst_pending;
    inst_hold_next = inst_hold;
    if (inst_hold != 2'd0) begin
      inst_hold_next = inst_hold - 2'd1;
    end
    if (inst_write) begin
      inst_pending_next = 1'b0;
      inst_hold_next = 2'd2;
    end
    if (ti_ready && ti_valid) begin
      inst_pending_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inst_pending <= 1'b0;
      inst_fresh <= 1'b0;
      inst_hold <= '0;
      ti_ready <= 1'b0;
    end else begin
      inst_pending <= inst_pending_next;
      inst_fresh <= ti_ready && ti_valid;
      inst_hold <= inst_hold_next;
      ti_ready <= init_done_all && !inst_pending_next && (inst_hold_next == 2'd0);
    end
  end

  // LOOKUP PIPELINE, CYCLES 7 TO 10
  logic [3:0]   accept_status_next;
  logic [39:0]  entry_buffer;
  logic         lookup;
  logic         lookup_inst_hit;

  logic         s7_valid;
  logic [5:0]   s7_conn;
  logic         s7_change;
  logic         s7_hdone;
  logic         s7_lookup;
  logic [31:0]  s7_ttt;
  logic [31:0]  s7_offset;
  logic [23:0]  s7_dsl;
  logic         s7_seq_gap;
  logic         s7_inst_hit;

  logic         s8_valid;
  logic [5:0]   s8_conn;
  logic         s8_change;
  logic         s8_hdone;
  logic         s8_lookup;
  logic [31:0]  s8_ttt;
  logic [31:0]  s8_offset;
  logic [32:0]  s8_end_offset;
  logic         s8_seq_gap;
  logic         s8_inst_hit;
  logic         s8_dropped;
  logic         s8_restore_valid;
  logic [48:0]  s8_restore;

  logic         s9_valid;
  logic [5:0]   s9_conn;
  logic         s9_change;
  logic         s9_hdone;
  logic         s9_accept;
  logic [39:0]  s9_host;
  logic [8:0]   s9_task;
  logic         s9_dropped;
  logic         s9_restore_valid;
  logic [48:0]  s9_restore;

  logic         s10_valid;
  logic [5:0]   s10_conn;
  logic         s10_change;
  logic         s10_hdone;
  logic         s10_accept;
  logic [39:0]  s10_host;
  logic [8:0]   s10_task;
  logic         s10_dropped;
  logic         s10_end;
  logic         s10_end_ok;
  cursor_t      s10_base;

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
      s10_end <= pdu_end_valid && s9_valid && (pdu_end_conn == s9_conn);
    end
  end

  // Fields of the pipeline are loaded every cycle, without reset.
  logic         s8_dropped_next;
  logic         s9_dropped_next;
  logic         s10_dropped_next;
  logic         install_hits_s7;
  logic         install_hits_s8;
  logic         install_hits_s9;
  logic         install_hits_s10;

  assign install_hits_s7 = inst_fresh && s7_lookup && (s7_ttt[8:0] == inst_index);
  assign install_hits_s8 = inst_fresh && s8_lookup && (s8_ttt[8:0] == inst_index);
  assign install_hits_s9 = inst_fresh && s9_accept && (s9_task == inst_index);
  assign install_hits_s10 = inst_fresh && s10_accept && (s10_task == inst_index);
  assign s8_dropped_next = install_hits_s7;
  assign s9_dropped_next = s8_dropped || install_hits_s8;
  assign s10_dropped_next = s9_dropped || install_hits_s9;

  always_ff @(posedge clk) begin
    s7_conn <= dl_conn;
    s7_change <= dl_change;
    s7_ttt <= dl_ttt;
    s7_offset <= dl_offset;
    s7_dsl <= dl_dsl;
    s7_seq_gap <= dl_seq_gap;
    s7_inst_hit <= lookup_inst_hit;

    s8_conn <= s7_conn;
    s8_change <= s7_change;
    s8_ttt <= s7_ttt;
    s8_offset <= s7_offset;
    s8_end_offset <= {1'b0, s7_offset} + {9'd0, s7_dsl};
    s8_seq_gap <= s7_seq_gap;
    s8_inst_hit <= s7_inst_hit;
    s8_dropped <= s8_dropped_next;
    s8_restore_valid <= dl_cursor_valid && (dl_cursor_conn == s7_conn);
    s8_restore <= dl_cursor;

    s9_conn <= s8_conn;
    s9_change <= s8_change;
    s9_host <= entry_buffer + {8'd0, s8_offset};
    s9_task <= s8_ttt[8:0];
    s9_dropped <= s9_dropped_next;
    s9_restore_valid <= s8_restore_valid;
    s9_restore <= s8_restore;

    s10_conn <= s9_conn;
    s10_change <= s9_change;
    s10_host <= s9_host;
    s10_task <= s9_task;
    s10_dropped <= s10_dropped_next;
    s10_end_ok <= pdu_end_ddigest_ok;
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
  logic         error_read_request;
  logic [8:0]   error_read_index;
  logic         ring_request;

  logic         end_read_grant;
  logic         end_write_grant;
  logic         error_read_grant;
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
    error_read_grant = 1'b0;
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
    end else if (error_read_request) begin
      lo_en = 1'b1;
      hi_en = 1'b1;
      table_addr = error_read_index;
      read_issue = 1'b1;
      error_read_grant = 1'b1;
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

  always_ff @(posedge clk) begin
    if (read_q) begin
      entry_lo <= lo_rdata;
      entry_hi <= hi_rdata;
    end
  end

  assign entry_buffer = s8_inst_hit ? inst_lo[39:0] : entry_lo[39:0];

  // END UPDATE QUEUE
  // A placed Data-Out that ended with a good data digest reads its task entry again, because
  // only the cursor survives a segment boundary. The new expected offset is the end address
  // less the buffer address. A lookup read of the same task serves as that read.
  logic [1:0]   eq_valid;
  logic [8:0]   eq_task [2];
  logic [5:0]   eq_conn [2];
  logic [39:0]  eq_addr [2];
  logic [1:0]   eq_have;
  logic [1:0]   eq_read_sent;
  logic [1:0]   eq_written;
  logic [1:0]   eq_no_write;
  logic [1:0]   eq_complete;
  logic [31:0]  eq_expected [2];

  logic         end_push;
  logic [8:0]   end_push_task;
  logic [39:0]  end_push_addr;
  logic         end_pop;
  logic [1:0]   snoop_match;
  logic         snoop_select;
  logic [31:0]  snoop_expected;
  logic         snoop_entry_ok;
  logic         snoop_complete;
  logic         completion_push;
  logic         completion_room;
  logic         end_drained;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      snoop_match[i] = eq_valid[i] && !eq_have[i] && entry_valid && (entry_index == eq_task[i]);
    end
  end

  assign snoop_select = !snoop_match[0];
  assign snoop_expected = eq_addr[snoop_select][31:0] - entry_lo[31:0];
  assign snoop_entry_ok = entry_lo[62] && (entry_lo[61:56] == eq_conn[snoop_select]);
  assign snoop_complete = snoop_entry_ok && (snoop_expected == entry_hi[31:0]);

  assign end_read_request = eq_valid[0] && !eq_have[0] && !eq_read_sent[0];
  assign end_read_index = eq_task[0];
  assign end_write_request = eq_valid[0] && eq_have[0] && !eq_no_write[0] && !eq_written[0];
  assign end_write_index = eq_task[0];
  assign end_write_expected = eq_expected[0];
  assign end_write_clear = eq_complete[0];

  assign completion_push = eq_valid[0] && eq_have[0] && eq_complete[0] && (eq_no_write[0] || eq_written[0] || end_write_grant) && completion_room && end_drained;
  assign end_pop = eq_valid[0] && eq_have[0] && (eq_no_write[0] || eq_written[0] || end_write_grant) && (!eq_complete[0] || completion_push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= '0;
      eq_have <= '0;
      eq_read_sent <= '0;
      eq_written <= '0;
      eq_no_write <= '0;
      eq_complete <= '0;
    end else begin
      logic [1:0] valid_n;
      logic [1:0] have_n;
      logic [1:0] sent_n;
      logic [1:0] written_n;
      logic [1:0] no_write_n;
      logic [1:0] complete_n;
      valid_n = eq_valid;
      have_n = eq_have;
      sent_n = eq_read_sent;
      written_n = eq_written;
      no_write_n = eq_no_write;
      complete_n = eq_complete;
      for (int i = 0; i < 2; i++) begin
        if (snoop_match[i] && (snoop_select == i[0])) begin
          have_n[i] = 1'b1;
          complete_n[i] = snoop_complete;
          no_write_n[i] = no_write_n[i] || !snoop_entry_ok;
        end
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
        valid_n = {1'b0, valid_n[1]};
        have_n = {1'b0, have_n[1]};
        sent_n = {1'b0, sent_n[1]};
        written_n = {1'b0, written_n[1]};
        no_write_n = {1'b0, no_write_n[1]};
        complete_n = {1'b0, complete_n[1]};
      end
      if (end_push) begin
        if (!valid_n[0]) begin
          valid_n[0] = 1'b1;
          have_n[0] = 1'b0;
          sent_n[0] = 1'b0;
          written_n[0] = 1'b0;
          no_write_n[0] = inst_fresh && (inst_index == end_push_task);
          complete_n[0] = 1'b0;
        end else begin
          valid_n[1] = 1'b1;
          have_n[1] = 1'b0;
          sent_n[1] = 1'b0;
          written_n[1] = 1'b0;
          no_write_n[1] = inst_fresh && (inst_index == end_push_task);
          complete_n[1] = 1'b0;
        end
      end
      eq_valid <= valid_n;
      eq_have <= have_n;
      eq_read_sent <= sent_n;
      eq_written <= written_n;
      eq_no_write <= no_write_n;
      eq_complete <= complete_n;
    end
  end

  always_ff @(posedge clk) begin
    logic [8:0]  task_n [2];
    logic [5:0]  conn_n [2];
    logic [39:0] addr_n [2];
    logic [31:0] expected_n [2];
    for (int i = 0; i < 2; i++) begin
      task_n[i] = eq_task[i];
      conn_n[i] = eq_conn[i];
      addr_n[i] = eq_addr[i];
      expected_n[i] = eq_expected[i];
      if (snoop_match[i] && (snoop_select == i[0])) begin
        expected_n[i] = snoop_expected;
      end
    end
    if (end_pop) begin
      task_n[0] = task_n[1];
      conn_n[0] = conn_n[1];
      addr_n[0] = addr_n[1];
      expected_n[0] = expected_n[1];
    end
    if (end_push) begin
      if (!(eq_valid[0] && !end_pop)) begin
        task_n[0] = end_push_task;
        conn_n[0] = s10_conn;
        addr_n[0] = end_push_addr;
      end else begin
        task_n[1] = end_push_task;
        conn_n[1] = s10_conn;
        addr_n[1] = end_push_addr;
      end
    end
    eq_task <= task_n;
    eq_conn <= conn_n;
    eq_addr <= addr_n;
    eq_expected <= expected_n;
  end

  // Written updates stay visible for two cycles to cover lookups that read just before the write.
  logic         recent_valid;
  logic [1:0]   recent_age;
  logic [8:0]   recent_task;
  logic [31:0]  recent_expected;
  logic         recent_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
      recent_age <= '0;
    end else if (end_write_grant) begin
      recent_valid <= 1'b1;
      recent_age <= 2'd2;
    end else if (recent_age != 2'd0) begin
      recent_age <= recent_age - 2'd1;
      recent_valid <= (recent_age != 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (end_write_grant) begin
      recent_task <= eq_task[0];
      recent_expected <= eq_expected[0];
      recent_complete <= eq_complete[0];
    end
  end

  // TASK CHECKS, CYCLE 8
  logic [8:0]   check_index;
  logic         entry_ok_valid;
  logic [15:0]  entry_tag;
  logic [5:0]   entry_conn;
  logic [31:0]  entry_desired;
  logic [31:0]  entry_expected;
  logic         update_hit;
  logic [31:0]  update_expected;
  logic         update_complete;
  logic [1:0]   error_conn_valid;
  logic [5:0]   error_conn [2];
  logic         undelineated;

  assign check_index = s8_ttt[8:0];

  always_comb begin
    update_hit = 1'b0;
    update_expected = '0;
    update_complete = 1'b0;
    if (recent_valid && (recent_task == check_index)) begin
      update_hit = 1'b1;
      update_expected = recent_expected;
      update_complete = recent_complete;
    end
    for (int i = 0; i < 2; i++) begin
      if (eq_valid[i] && (eq_task[i] == check_index) && !eq_no_write[i]) begin
        if (eq_have[i]) begin
          update_hit = 1'b1;
          update_expected = eq_expected[i];
          update_complete = eq_complete[i];
        end else if (snoop_match[i] && (snoop_select == i[0]) && snoop_entry_ok) begin
          update_hit = 1'b1;
          update_expected = snoop_expected;
          update_complete = snoop_complete;
        end
      end
    end
  end

  always_comb begin
    if (s8_inst_hit) begin
      entry_ok_valid = inst_lo[62];
      entry_tag = inst_lo[55:40];
      entry_conn = inst_lo[61:56];
      entry_desired = inst_hi[31:0];
      entry_expected = inst_hi[63:32];
    end else begin
      entry_ok_valid = entry_lo[62] && !(update_hit && update_complete);
      entry_tag = entry_lo[55:40];
      entry_conn = entry_lo[61:56];
      entry_desired = entry_hi[31:0];
      entry_expected = update_hit ? update_expected : entry_hi[63:32];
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
    end else if ((s8_ttt[31:25] != 7'd0) || !entry_ok_valid) begin
      accept_status_next = ST_TTT_MISS;
    end else if (entry_tag != s8_ttt[24:9]) begin
      accept_status_next = ST_STALE_TAG;
    end else if (entry_conn != s8_conn) begin
      accept_status_next = ST_WRONG_CONN;
    end else if (s8_offset != entry_expected) begin
      accept_status_next = ST_OFFSET;
    end else if (s8_end_offset > {1'b0, entry_desired}) begin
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
  logic         placing;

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
      restore_pick = {1'b1, 1'b0, s9_restore[48:40], s9_restore[39:0]};
    end else begin
      restore_pick = '0;
    end
    if (inst_fresh && (restore_pick.task_index == inst_index)) begin
      restore_pick.dropped = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    s10_base <= restore_pick;
  end

  always_comb begin
    base = (s10_change || !live_valid) ? s10_base : live;
    if (s10_hdone) begin
      base.open = 1'b0;
    end
    if (s10_accept) begin
      base.open = 1'b1;
      base.dropped = s10_dropped;
      base.task_index = s10_task;
      base.addr = s10_host;
    end
    placing = s10_valid && pl_valid && (pl_count != 5'd0) && base.open;
    next = base;
    if (inst_fresh && (base.task_index == inst_index)) begin
      next.dropped = 1'b1;
    end
    if (placing) begin
      next.addr = base.addr + {35'd0, pl_count};
    end
    if (s10_end) begin
      next.open = 1'b0;
    end
  end

  assign end_push = s10_valid && s10_end && s10_end_ok && base.open && !base.dropped && !(s10_accept && install_hits_s10);
  assign end_push_task = base.task_index;
  assign end_push_addr = next.addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid <= 1'b0;
      live_conn <= '0;
      live <= '0;
      hist_valid <= '0;
    end else begin
      if (s10_valid) begin
        live_valid <= 1'b1;
        live_conn <= s10_conn;
        live <= next;
      end else if (inst_fresh && (live.task_index == inst_index)) begin
        live.dropped <= 1'b1;
      end
      if (s10_valid && s10_change && live_valid) begin
        hist_valid <= {hist_valid[1:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (inst_fresh && (hist[i].task_index == inst_index)) begin
        hist[i].dropped <= 1'b1;
      end
    end
    if (s10_valid && s10_change && live_valid) begin
      hist[0] <= live;
      hist_conn[0] <= live_conn;
      hist[1] <= hist[0];
      hist_conn[1] <= hist_conn[0];
      hist[2] <= hist[1];
      hist_conn[2] <= hist_conn[1];
    end
  end

  // CURSOR WRITE-BACK, END OF CYCLE 9
  logic         leaving_open;
  logic [5:0]   leaving_conn;
  logic [48:0]  leaving_cursor;

  assign leaving_open = s10_valid ? next.open : (live_valid && live.open);
  assign leaving_conn = s10_valid ? s10_conn : live_conn;
  assign leaving_cursor = s10_valid ? {next.task_index, next.addr} : {live.task_index, live.addr};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cursor_wb_valid <= 1'b0;
      cursor_wb_conn <= '0;
      cursor_wb <= '0;
    end else begin
      cursor_wb_valid <= s9_valid && s9_change && leaving_open;
      cursor_wb_conn <= leaving_conn;
      cursor_wb <= leaving_cursor;
    end
  end

  // WRITE ALIGNER, CYCLE 10
  // A beat is held after its last byte until the next word shows whether the same stream
  // continues at the next address, so back-to-back segments of one Data-Out share beats.
  logic         st_valid;
  logic [5:0]   st_conn;
  logic [8:0]   st_task;
  logic [39:0]  st_next;
  logic         st_unclosed;
  logic         hb_valid;
  logic         hb_first;
  logic [127:0] hb_data;
  logic [3:0]   hb_lo;
  logic [3:0]   hb_hi;
  logic [4:0]   hb_count;
  logic [35:0]  hb_line;
  logic         align_clk;

  logic [3:0]   lane;
  logic [15:0]  count_mask;
  logic [127:0] data_masked;
  logic [255:0] rotated;
  logic [4:0]   end_lane;
  logic         continues;
  logic         overflow;
  logic         flush_old;
  logic         merge;
  logic [127:0] cur_data;
  logic [3:0]   cur_lo;
  logic         cur_first;
  logic         cur_complete;
  logic         has_upper;
  beat_t        emit [2];
  logic [1:0]   emit_valid;

  assign lane = base.addr[3:0];
  assign count_mask = 16'hFFFF >> (5'd16 - pl_count);
  assign end_lane = {1'b0, lane} + pl_count;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      data_masked[8*i +: 8] = count_mask[i] ? pl_data[8*i +: 8] : 8'd0;
    end
  end

  assign rotated = {128'd0, data_masked} << {lane, 3'b000};
  assign continues = placing && st_valid && (st_conn == s10_conn) && (st_task == base.task_index) && (st_next == base.addr);
  assign overflow = continues && hb_valid && ({1'b0, hb_count} + {1'b0, pl_count} > 6'(WINDOW_BYTES));
  assign flush_old = st_valid && !continues;
  assign merge = continues && hb_valid && !overflow;
  assign cur_data = (merge ? hb_data : 128'd0) | rotated[127:0];
  assign cur_lo = merge ? hb_lo : lane;
  assign cur_first = (merge && hb_first) || pl_piece_start;
  assign cur_complete = placing && (end_lane >= 5'd16);
  assign has_upper = placing && (end_lane > 5'd16);

  always_comb begin
    emit_valid = '0;
    emit[0] = '0;
    emit[1] = '0;
    if ((flush_old && (hb_valid || st_unclosed)) || overflow) begin
      emit_valid[0] = 1'b1;
      emit[0].beat = hb_valid;
      emit[0].close = 1'b1;
      emit[0].lo = hb_lo;
      emit[0].hi = hb_hi;
      emit[0].line = hb_line;
      emit[0].task_index = st_task;
      emit[0].conn = st_conn;
      emit[0].data = hb_data;
    end
    if (cur_complete) begin
      emit_valid[1] = 1'b1;
      emit[1].beat = 1'b1;
      emit[1].close = cur_first;
      emit[1].lo = cur_lo;
      emit[1].hi = 4'd15;
      emit[1].line = base.addr[39:4];
      emit[1].task_index = base.task_index;
      emit[1].conn = s10_conn;
      emit[1].data = cur_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
      st_unclosed <= 1'b0;
      hb_valid <= 1'b0;
    end else begin
      if (placing) begin
        st_valid <= 1'b1;
        hb_valid <= !cur_complete || has_upper;
      end else if (flush_old) begin
        st_valid <= 1'b0;
        hb_valid <= 1'b0;
      end
      if (emit_valid[1]) begin
        st_unclosed <= !emit[1].close;
      end else if (emit_valid[0]) begin
        st_unclosed <= 1'b0;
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
    st_conn <= s10_conn;
    st_task <= base.task_index;
    st_next <= next.addr;
    if (cur_complete) begin
      hb_data <= rotated[255:128];
      hb_first <= 1'b0;
      hb_lo <= 4'd0;
      hb_hi <= 4'(end_lane - 5'd17);
      hb_count <= end_lane - 5'd16;
      hb_line <= base.addr[39:4] + 36'd1;
    end else begin
      hb_data <= cur_data;
      hb_first <= cur_first;
      hb_lo <= cur_lo;
      hb_hi <= 4'(end_lane - 5'd1);
      hb_count <= (merge ? hb_count : 5'd0) + pl_count;
      hb_line <= base.addr[39:4];
    end
  end

  // BEAT STAGING
  beat_t        write_beat_next;
  beat_t        stage_in [2];
  logic [1:0]   stage_in_valid;
  beat_t        stage [STAGE_DEPTH];
  logic [1:0]   stage_rd;
  logic [1:0]   stage_wr;
  logic [2:0]   stage_count;
  beat_t        write_beat;
  logic         write_valid;
  logic         write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_rd <= '0;
      stage_wr <= '0;
      stage_count <= '0;
      write_valid <= 1'b0;
      rb_wr_en <= 1'b0;
    end else begin
      logic [1:0] wr_n;
      logic [2:0] count_n;
      logic       load;
      wr_n = stage_wr;
      count_n = stage_count;
      load = 1'b0;
      if (stage_count != 3'd0) begin
        load = 1'b1;
        stage_rd <= stage_rd + 2'd1;
        count_n = count_n - 3'd1;
        for (int i = 0; i < 2; i++) begin
          if (emit_valid[i]) begin
            wr_n = wr_n + 2'd1;
            count_n = count_n + 3'd1;
          end
        end
      end else begin
        load = emit_valid[0] || emit_valid[1];
        if (emit_valid[0] && emit_valid[1]) begin
          wr_n = wr_n + 2'd1;
          count_n = count_n + 3'd1;
        end
      end
      stage_wr <= wr_n;
      stage_count <= count_n;
      write_valid <= load;
      rb_wr_en <= load && write_beat_next.beat;
    end
  end

  always_comb begin
    stage_in_valid = '0;
    stage_in[0] = emit[0];
    stage_in[1] = emit[1];
    if (stage_count != 3'd0) begin
      write_beat_next = stage[stage_rd];
      stage_in_valid = emit_valid;
      if (!emit_valid[0]) begin
        stage_in[0] = emit[1];
        stage_in_valid = {1'b0, emit_valid[1]};
      end
    end else begin
      write_beat_next = emit_valid[0] ? emit[0] : emit[1];
      stage_in[0] = emit[1];
      stage_in_valid = {1'b0, emit_valid[0] && emit_valid[1]};
    end
  end

  for (genvar e = 0; e < STAGE_DEPTH; e++) begin : g_stage
    logic load_entry;
    logic entry_clk;
    beat_t entry_in;
    assign load_entry = (stage_in_valid[0] && (stage_wr == 2'(e))) || (stage_in_valid[1] && (stage_wr + 2'd1 == 2'(e)));
    assign entry_in = (stage_in_valid[0] && (stage_wr == 2'(e))) ? stage_in[0] : stage_in[1];

    ddp_clock_gate u_stage_gate (
      .clk     (clk),
      .en      (load_entry),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    beat_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_in;
    end

    assign stage[e] = entry_q;
  end

  ddp_clock_gate u_write_gate (
    .clk     (clk),
    .en      ((stage_count != 3'd0) || (emit_valid != 2'b00)),
    .test_en (test_mode),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_beat <= write_beat_next;
  end

  assign rb_wr_data = write_beat.data;

  // BURST BUILDER, CYCLE 11
  logic         ob_valid;
  logic [39:0]  ob_addr;
  logic [4:0]   ob_beats;
  logic [8:0]   ob_task;
  logic [5:0]   ob_conn;
  logic [4:0]   beats_after;
  logic [4:0]   beats_total;
  logic         burst_close;
  logic         burst_push;
  burst_t       burst_new;

  assign beats_after = ob_valid ? ob_beats + 5'd1 : 5'd1;
  assign beats_total = write_beat.beat ? beats_after : ob_beats;

  always_comb begin
    burst_close = 1'b0;
    if (write_valid && write_beat.beat) begin
      burst_close = write_beat.close || (beats_after == 5'd16) || (write_beat.line[7:0] == 8'hFF) || (write_beat.hi != 4'd15);
    end else if (write_valid) begin
      burst_close = ob_valid;
    end
    burst_push = burst_close;
    burst_new.addr = ob_valid ? ob_addr : {write_beat.line, write_beat.lo};
    burst_new.len = 4'(beats_total - 5'd1);
    burst_new.hi = write_beat.beat ? write_beat.hi : 4'd15;
    burst_new.task_index = ob_valid ? ob_task : write_beat.task_index;
    burst_new.conn = ob_valid ? ob_conn : write_beat.conn;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ob_valid <= 1'b0;
      ob_beats <= '0;
    end else if (write_valid) begin
      if (burst_close) begin
        ob_valid <= 1'b0;
      end else if (write_beat.beat) begin
        ob_valid <= 1'b1;
        ob_beats <= beats_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_beat.beat && !ob_valid) begin
      ob_addr <= {write_beat.line, write_beat.lo};
      ob_task <= write_beat.task_index;
      ob_conn <= write_beat.conn;
    end
  end

  // BURST LIST
  // One list serves AW, W and B with a pointer each, so an entry lives until its response.
  burst_t       bursts [BURSTS];
  logic [4:0]   bl_wr;
  logic [4:0]   bl_aw;
  logic [4:0]   bl_w;
  logic [4:0]   bl_b;
  logic [4:0]   bl_used;
  logic         aw_take;
  logic         aw_from_list;
  logic         aw_from_push;
  logic         b_done;
  logic         b_error;
  logic         b_q_valid;
  logic         b_q_error;

  assign bl_used = bl_wr - bl_b;
  assign aw_take = !axi_awvalid || axi_awready;
  assign aw_from_list = aw_take && (bl_aw != bl_wr);
  assign aw_from_push = aw_take && (bl_aw == bl_wr) && burst_push;

  for (genvar e = 0; e < BURSTS; e++) begin : g_burst
    logic burst_clk;

    ddp_clock_gate u_burst_gate (
      .clk     (clk),
      .en      (burst_push && (bl_wr[3:0] == 4'(e))),
      .test_en (test_mode),
      .gclk    (burst_clk)
    );

    burst_t entry_q;

    always_ff @(posedge burst_clk) begin
      entry_q <= burst_new;
    end

    assign bursts[e] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bl_wr <= '0;
      bl_aw <= '0;
      bl_b <= '0;
      axi_awvalid <= 1'b0;
      axi_awaddr <= '0;
      axi_awlen <= '0;
    end else begin
      if (burst_push) begin
        bl_wr <= bl_wr + 5'd1;
      end
      if (aw_from_list) begin
        bl_aw <= bl_aw + 5'd1;
        axi_awvalid <= 1'b1;
        axi_awaddr <= bursts[bl_aw[3:0]].addr;
        axi_awlen <= {4'd0, bursts[bl_aw[3:0]].len};
      end else if (aw_from_push) begin
        bl_aw <= bl_aw + 5'd1;
        axi_awvalid <= 1'b1;
        axi_awaddr <= burst_new.addr;
        axi_awlen <= {4'd0, burst_new.len};
      end else if (aw_take) begin
        axi_awvalid <= 1'b0;
      end
      if (b_done) begin
        bl_b <= bl_b + 5'd1;
      end
    end
  end

  // W SIDE
  logic [3:0]   w_beat;
  logic         w_issue;
  logic         meta1_valid;
  logic [15:0]  meta1_strb;
  logic         meta1_last;
  logic         meta2_valid;
  logic [15:0]  meta2_strb;
  logic         meta2_last;
  logic [15:0]  issue_strb;
  logic         issue_last;
  logic [3:0]   w_start;
  logic [3:0]   w_len;
  logic [3:0]   w_hi;
  logic [127:0] wfifo_data [WFIFO_DEPTH];
  logic [15:0]  wfifo_strb [WFIFO_DEPTH];
  logic [WFIFO_DEPTH-1:0] wfifo_last;
  logic [1:0]   wfifo_wr;
  logic [1:0]   wfifo_rd;
  logic [2:0]   wfifo_count;
  logic         w_take;
  logic         w_pop;

  assign w_start = bursts[bl_w[3:0]].addr[3:0];
  assign w_len = bursts[bl_w[3:0]].len;
  assign w_hi = bursts[bl_w[3:0]].hi;
  assign w_issue = (bl_w != bl_aw) && ({1'b0, wfifo_count} + {3'd0, meta1_valid} + {3'd0, meta2_valid} < 4'(WFIFO_DEPTH));
  assign issue_last = (w_beat == w_len);
  assign issue_strb = ((w_beat == 4'd0) ? (16'hFFFF << w_start) : 16'hFFFF) & (issue_last ? (16'hFFFF >> (4'd15 - w_hi)) : 16'hFFFF);
  assign rb_rd_en = w_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bl_w <= '0;
      w_beat <= '0;
      meta1_valid <= 1'b0;
      meta2_valid <= 1'b0;
    end else begin
      if (w_issue) begin
        if (issue_last) begin
          bl_w <= bl_w + 5'd1;
          w_beat <= '0;
        end else begin
          w_beat <= w_beat + 4'd1;
        end
      end
      meta1_valid <= w_issue;
      meta2_valid <= meta1_valid;
    end
  end

  always_ff @(posedge clk) begin
    meta1_strb <= issue_strb;
    meta1_last <= issue_last;
    meta2_strb <= meta1_strb;
    meta2_last <= meta1_last;
  end

  assign w_take = !axi_wvalid || axi_wready;
  assign w_pop = w_take && (wfifo_count != 3'd0);

  for (genvar e = 0; e < WFIFO_DEPTH; e++) begin : g_wfifo
    logic wfifo_clk;

    ddp_clock_gate u_wfifo_gate (
      .clk     (clk),
      .en      (rb_rd_valid && (wfifo_wr == 2'(e))),
      .test_en (test_mode),
      .gclk    (wfifo_clk)
    );

    logic [127:0] data_q;
    logic [15:0]  strb_q;
    logic         last_q;

    always_ff @(posedge wfifo_clk) begin
      data_q <= rb_rd_data;
      strb_q <= meta2_strb;
      last_q <= meta2_last;
    end

    assign wfifo_data[e] = data_q;
    assign wfifo_strb[e] = strb_q;
    assign wfifo_last[e] = last_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wfifo_wr <= '0;
      wfifo_rd <= '0;
      wfifo_count <= '0;
      axi_wvalid <= 1'b0;
      axi_wstrb <= '0;
      axi_wlast <= 1'b0;
    end else begin
      if (rb_rd_valid) begin
        wfifo_wr <= wfifo_wr + 2'd1;
      end
      if (w_pop) begin
        wfifo_rd <= wfifo_rd + 2'd1;
      end
      wfifo_count <= wfifo_count + {2'd0, rb_rd_valid} - {2'd0, w_pop};
      if (w_pop) begin
        axi_wvalid <= 1'b1;
        axi_wstrb <= wfifo_strb[wfifo_rd];
        axi_wlast <= wfifo_last[wfifo_rd];
      end else if (w_take) begin
        axi_wvalid <= 1'b0;
      end
    end
  end

  logic wdata_clk;

  ddp_clock_gate u_wdata_gate (
    .clk     (clk),
    .en      (w_pop),
    .test_en (test_mode),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    axi_wdata <= wfifo_data[wfifo_rd];
  end

  // B CHANNEL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      b_q_valid <= 1'b0;
      b_q_error <= 1'b0;
      ev_write_error <= 1'b0;
    end else begin
      axi_bready <= init_done_all;
      b_q_valid <= axi_bvalid && axi_bready;
      b_q_error <= axi_bresp[1];
      ev_write_error <= b_done && b_error;
    end
  end

  assign b_done = b_q_valid;
  assign b_error = b_q_error;

  // WRITE ERRORS
  logic [1:0]   err_valid;
  logic [8:0]   err_task [2];
  logic [5:0]   err_conn [2];
  logic [39:0]  err_addr [2];
  logic         err_sent;
  logic         err_have;
  logic [31:0]  err_offset;
  logic         err_snoop;
  logic         err_pop;
  logic [8:0]   b_task;
  logic [5:0]   b_conn;
  logic [39:0]  b_addr;

  assign b_task = bursts[bl_b[3:0]].task_index;
  assign b_conn = bursts[bl_b[3:0]].conn;
  assign b_addr = bursts[bl_b[3:0]].addr;
  assign error_read_request = err_valid[0] && !err_have && !err_sent;
  assign error_read_index = err_task[0];
  assign err_snoop = err_valid[0] && !err_have && entry_valid && (entry_index == err_task[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= '0;
      err_sent <= 1'b0;
      err_have <= 1'b0;
    end else begin
      logic [1:0] valid_n;
      valid_n = err_valid;
      if (error_read_grant) begin
        err_sent <= 1'b1;
      end
      if (err_snoop) begin
        err_have <= 1'b1;
      end
      if (err_pop) begin
        valid_n = {1'b0, valid_n[1]};
        err_sent <= 1'b0;
        err_have <= 1'b0;
      end
      if (b_done && b_error) begin
        if (!valid_n[0]) begin
          valid_n[0] = 1'b1;
        end else begin
          valid_n[1] = 1'b1;
        end
      end
      err_valid <= valid_n;
    end
  end

  always_ff @(posedge clk) begin
    if (err_snoop) begin
      err_offset <= err_addr[0][31:0] - entry_lo[31:0];
    end
    if (err_pop) begin
      err_task[0] <= err_task[1];
      err_conn[0] <= err_conn[1];
      err_addr[0] <= err_addr[1];
    end
    if (b_done && b_error) begin
      if (!err_valid[0] || (err_pop && !err_valid[1])) begin
        err_task[0] <= b_task;
        err_conn[0] <= b_conn;
        err_addr[0] <= b_addr;
      end else begin
        err_task[1] <= b_task;
        err_conn[1] <= b_conn;
        err_addr[1] <= b_addr;
      end
    end
  end

  // COMPLETION WAIT
  // A completion waits for the responses of every burst in the list when it was queued.
  logic [2:0]   cq_used;
  logic [8:0]   cq_task [4];
  logic [5:0]   cq_conn [4];
  logic [31:0]  cq_length [4];
  logic [4:0]   cq_wait [4];
  logic         cq_pop;
  logic [4:0]   bursts_before;

  assign completion_room = (cq_used != 3'd4);
  assign bursts_before = bl_used + {4'd0, burst_push} - {4'd0, b_done};

  always_comb begin
    end_drained = !(hb_valid && (st_task == eq_task[0]));
    end_drained = end_drained && !(st_unclosed && (st_task == eq_task[0]));
    end_drained = end_drained && !(write_valid && (write_beat.task_index == eq_task[0]));
    end_drained = end_drained && !(ob_valid && (ob_task == eq_task[0]));
    for (int i = 0; i < STAGE_DEPTH; i++) begin
      if ((3'(i) < stage_count) && (stage[2'(stage_rd + 2'(i))].task_index == eq_task[0])) begin
        end_drained = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq_used <= '0;
    end else begin
      cq_used <= cq_used + {2'd0, completion_push} - {2'd0, cq_pop};
    end
  end

  always_ff @(posedge clk) begin
    logic [8:0]  task_n [4];
    logic [5:0]  conn_n [4];
    logic [31:0] length_n [4];
    logic [4:0]  wait_n [4];
    logic [2:0]  slot;
    for (int i = 0; i < 4; i++) begin
      task_n[i] = cq_task[i];
      conn_n[i] = cq_conn[i];
      length_n[i] = cq_length[i];
      wait_n[i] = cq_wait[i];
      if (b_done && (wait_n[i] != 5'd0)) begin
        wait_n[i] = wait_n[i] - 5'd1;
      end
    end
    slot = cq_used;
    if (cq_pop) begin
      for (int i = 0; i < 3; i++) begin
        task_n[i] = task_n[i + 1];
        conn_n[i] = conn_n[i + 1];
        length_n[i] = length_n[i + 1];
        wait_n[i] = wait_n[i + 1];
      end
      slot = slot - 3'd1;
    end
    if (completion_push) begin
      task_n[slot[1:0]] = eq_task[0];
      conn_n[slot[1:0]] = eq_conn[0];
      length_n[slot[1:0]] = eq_expected[0];
      wait_n[slot[1:0]] = bursts_before;
    end
    cq_task <= task_n;
    cq_conn <= conn_n;
    cq_length <= length_n;
    cq_wait <= wait_n;
  end

  // COMPLETION OUTPUT
  logic cpl_take;
  logic cpl_error;
  logic cpl_done;

  assign cpl_take = !cpl_valid || cpl_ready;
  assign cpl_error = cpl_take && err_valid[0] && err_have;
  assign cpl_done = cpl_take && !cpl_error && (err_valid == 2'b00) && (cq_used != 3'd0) && (cq_wait[0] == 5'd0);
  assign err_pop = cpl_error;
  assign cq_pop = cpl_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl_data <= '0;
      ev_completion <= 1'b0;
    end else begin
      ev_completion <= cpl_done;
      if (cpl_error) begin
        cpl_valid <= 1'b1;
        cpl_data <= {err_offset, 4'd0, 4'd1, 2'd0, err_conn[0], 7'd0, err_task[0]};
      end else if (cpl_done) begin
        cpl_valid <= 1'b1;
        cpl_data <= {cq_length[0], 4'd0, 4'd0, 2'd0, cq_conn[0], 7'd0, cq_task[0]};
      end else if (cpl_take) begin
        cpl_valid <= 1'b0;
      end
    end
  end

  // FIRMWARE QUEUE FIFO, CYCLE 10
  queue_word_t  fwq_entry [FWQ_DEPTH];
  queue_word_t  fwq_in;
  queue_word_t  fwq_head;
  logic [3:0]   fwq_wr;
  logic [3:0]   fwq_rd;
  logic [4:0]   fwq_used;
  logic         fwq_take;
  logic         fwq_pop;
  logic         fwq_out_clk;

  assign fwq_in = {qw_data, qw_conn, qw_count, qw_start, qw_start_lane, qw_end, qw_status};
  assign fwq_take = !fwq_valid || fwq_ready;
  assign fwq_pop = fwq_take && (fwq_used != 5'd0);
  assign fwq_head = fwq_entry[fwq_rd];

  for (genvar e = 0; e < FWQ_DEPTH; e++) begin : g_fwq
    logic fwq_clk;

    ddp_clock_gate u_fwq_gate (
      .clk     (clk),
      .en      (qw_valid && (fwq_wr == 4'(e))),
      .test_en (test_mode),
      .gclk    (fwq_clk)
    );

    queue_word_t entry_q;

    always_ff @(posedge fwq_clk) begin
      entry_q <= fwq_in;
    end

    assign fwq_entry[e] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwq_wr <= '0;
      fwq_rd <= '0;
      fwq_used <= '0;
      fwq_valid <= 1'b0;
    end else begin
      if (qw_valid) begin
        fwq_wr <= fwq_wr + 4'd1;
      end
      if (fwq_pop) begin
        fwq_rd <= fwq_rd + 4'd1;
      end
      fwq_used <= fwq_used + {4'd0, qw_valid} - {4'd0, fwq_pop};
      if (fwq_pop) begin
        fwq_valid <= 1'b1;
      end else if (fwq_take) begin
        fwq_valid <= 1'b0;
      end
    end
  end

  ddp_clock_gate u_fwq_out_gate (
    .clk     (clk),
    .en      (fwq_pop),
    .test_en (test_mode),
    .gclk    (fwq_out_clk)
  );

  always_ff @(posedge fwq_out_clk) begin
    fwq_data <= fwq_head.data;
    fwq_conn <= fwq_head.conn;
    fwq_count <= fwq_head.count;
    fwq_start <= fwq_head.start;
    fwq_start_lane <= fwq_head.start_lane;
    fwq_end <= fwq_head.end_flag;
    fwq_status <= fwq_head.status;
  end

  // ADMISSION
  // Every admitted word can still bring two beats and two queue words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_ok <= 1'b0;
    end else begin
      admit_ok <= init_done && (rb_free_count >= 10'(RB_RESERVE)) && (fwq_used <= 5'(FWQ_DEPTH - IN_FLIGHT - 2)) && (stage_count == 3'd0) && (bl_used <= 5'(BURSTS - BURST_RESERVE));
    end
  end

  // RING MEMORY BUS
  logic ring_busy;
  logic ring_read_wait;
  logic ring_select_hi;

  assign ring_request = mem_req && ((mem_sel == 3'd4) || (mem_sel == 3'd5)) && init_done && !ring_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_busy <= 1'b0;
      ring_read_wait <= 1'b0;
      ring_select_hi <= 1'b0;
      mem_ack <= 1'b0;
      mem_rdata <= '0;
    end else begin
      mem_ack <= 1'b0;
      mem_rdata <= '0;
      if (ring_grant) begin
        ring_busy <= 1'b1;
        ring_read_wait <= !mem_we;
        ring_select_hi <= (mem_sel == 3'd5);
        if (mem_we) begin
          mem_ack <= 1'b1;
        end
      end else if (ring_busy && !ring_read_wait && mem_ack) begin
        ring_busy <= 1'b0;
      end
      if (ring_read_wait && entry_valid && entry_ring) begin
        mem_ack <= 1'b1;
        mem_rdata <= ring_select_hi ? entry_hi : entry_lo;
        ring_read_wait <= 1'b0;
        ring_busy <= 1'b0;
      end
    end
  end

endmodule
