// iSCSI receive data placement engine, one flat level.
module lemongrass_ddp
  import ddp_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // TCP RECEIVE STREAM
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [127:0] rx_data,
  input  logic [15:0]  rx_keep,
  input  logic [5:0]   rx_conn,
  input  logic [31:0]  rx_seq,
  input  logic         rx_sop,
  input  logic         rx_eop,

  // TASK INSTALL
  input  logic         ti_valid,
  output logic         ti_ready,
  input  logic [127:0] ti_data,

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
  input  logic [1:0]   axi_bresp,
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

  // REGISTER RING
  input  logic         ring_in,
  input  logic         ring_frame_in,
  output logic         ring_out,
  output logic         ring_frame_out,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  ddp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  ddp_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // INITIALIZATION
  logic init_done_intake;
  logic init_done_delineator;
  logic init_done_placer;
  logic init_done_all;

  assign init_done_all = init_done_intake & init_done_delineator & init_done_placer;

  // INTAKE TO MARKER COMPACTOR
  logic         c1_valid;
  logic [5:0]   c1_conn;
  logic         c1_change;
  logic         in_valid;
  logic [5:0]   in_conn;
  logic [127:0] in_data;
  logic [15:0]  in_keep;
  logic         in_sop;
  logic         in_eop;
  logic         in_change;
  logic [15:0]  in_mark;
  logic [2:0]   in_mark_index;
  logic         in_hdigest_en;
  logic         in_ddigest_en;
  logic         in_marker_en;
  logic         in_seq_gap;

  // MARKER COMPACTOR TO DELINEATOR
  logic         mc_valid;
  logic [5:0]   mc_conn;
  logic         mc_sop;
  logic         mc_eop;
  logic         mc_change;
  logic [127:0] mc_data;
  logic [4:0]   mc_count;
  logic         mc_ptr_valid;
  logic [31:0]  mc_ptr;
  logic [4:0]   mc_ptr_pos;
  logic         mc_hdigest_en;
  logic         mc_ddigest_en;
  logic         mc_marker_en;
  logic         mc_seq_gap;

  // DELINEATOR OUTPUTS
  logic         dl_valid;
  logic [5:0]   dl_conn;
  logic         dl_sop;
  logic         dl_eop;
  logic         dl_change;
  logic [127:0] dl_data;
  logic [4:0]   dl_count;
  logic [47:0]  dl_section;
  logic         dl_start;
  logic [3:0]   dl_start_lane;
  logic         dl_header_done;
  logic [3:0]   dl_header_lane;
  logic         dl_end;
  logic [3:0]   dl_end_lane;
  logic [5:0]   dl_opcode;
  logic [23:0]  dl_dsl;
  logic [31:0]  dl_ttt;
  logic [31:0]  dl_offset;
  logic [1:0]   dl_pad;
  logic         dl_seq_gap;
  logic         dl_hdigest_en;
  logic         dl_ddigest_en;
  logic         dl_marker_en;
  logic         dl_resync_lane_valid;
  logic [3:0]   dl_resync_lane;
  logic         dl_restore_valid;
  logic [31:0]  dl_restore_crc;
  logic         dl_restore_accepted;
  logic         dl_restore_open;
  logic         dl_restore_rejected;
  logic         dl_cursor_valid;
  logic [5:0]   dl_cursor_conn;
  logic [48:0]  dl_cursor;

  // DIGEST COMPACTOR OUTPUTS
  logic         hd_error_valid;
  logic [5:0]   hd_error_conn;
  logic         wb_valid;
  logic [5:0]   wb_conn;
  logic [31:0]  wb_crc;
  logic         wb_accepted;
  logic         wb_open;
  logic         wb_rejected;
  logic         hd_valid;
  logic         hd_ok;
  logic         pdu_end_valid;
  logic [5:0]   pdu_end_conn;
  logic         pdu_end_ddigest_ok;
  logic         pl_valid;
  logic [5:0]   pl_conn;
  logic [127:0] pl_data;
  logic [4:0]   pl_count;
  logic         pl_piece_start;
  logic         pl_run_end;
  logic         qw_valid;
  logic [5:0]   qw_conn;
  logic [127:0] qw_data;
  logic [4:0]   qw_count;
  logic         qw_start;
  logic [3:0]   qw_start_lane;
  logic         qw_end;
  logic [3:0]   qw_status;
  logic         qw_inner;
  logic [4:0]   qw_inner_lane;
  logic [3:0]   qw_inner_status;

  // PLACER OUTPUTS
  logic         accept_valid;
  logic [5:0]   accept_conn;
  logic [3:0]   accept_status;
  logic         cursor_wb_valid;
  logic [5:0]   cursor_wb_conn;
  logic [48:0]  cursor_wb;
  logic         admit_ok;

  // ROTATION BUFFER
  logic         rb_wr_en;
  logic [127:0] rb_wr_data;
  logic         rb_flush_en;
  logic [127:0] rb_flush_data;
  logic         rb_rd_en;
  logic         rb_rd_load;
  logic [9:0]   rb_free_count;

  // RING MEMORY BUS AND EVENTS
  logic         mem_req;
  logic [2:0]   mem_sel;
  logic [8:0]   mem_index;
  logic         mem_we;
  logic [63:0]  mem_wdata;
  logic         mem_ack_intake;
  logic         mem_ack_delineator;
  logic         mem_ack_placer;
  logic [63:0]  mem_rdata_intake;
  logic [63:0]  mem_rdata_delineator;
  logic [63:0]  mem_rdata_placer;
  logic         mem_ack;
  logic [63:0]  mem_rdata;

  logic         ev_pdu;
  logic         ev_resync;
  logic         ev_seq_gap;
  logic         ev_hdigest_error;
  logic         ev_ddigest_error;
  logic         ev_placed;
  logic         ev_completion;
  logic         ev_write_error;

  assign mem_ack = mem_ack_intake | mem_ack_delineator | mem_ack_placer;
  assign mem_rdata = mem_rdata_intake | mem_rdata_delineator | mem_rdata_placer;

  // UNITS
  ddp_intake u_intake (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .rx_keep       (rx_keep),
    .rx_conn       (rx_conn),
    .rx_seq        (rx_seq),
    .rx_sop        (rx_sop),
    .rx_eop        (rx_eop),
    .init_done_all (init_done_all),
    .admit_ok      (admit_ok),
    .init_done     (init_done_intake),
    .c1_valid      (c1_valid),
    .c1_conn       (c1_conn),
    .c1_change     (c1_change),
    .in_valid      (in_valid),
    .in_conn       (in_conn),
    .in_data       (in_data),
    .in_keep       (in_keep),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_change     (in_change),
    .in_mark       (in_mark),
    .in_mark_index (in_mark_index),
    .in_hdigest_en (in_hdigest_en),
    .in_ddigest_en (in_ddigest_en),
    .in_marker_en  (in_marker_en),
    .in_seq_gap    (in_seq_gap),
    .ev_seq_gap    (ev_seq_gap),
    .mem_req       (mem_req),
    .mem_sel       (mem_sel),
    .mem_index     (mem_index),
    .mem_we        (mem_we),
    .mem_wdata     (mem_wdata),
    .mem_ack       (mem_ack_intake),
    .mem_rdata     (mem_rdata_intake)
  );

  ddp_marker_compactor u_marker_compactor (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .in_valid      (in_valid),
    .in_conn       (in_conn),
    .in_data       (in_data),
    .in_keep       (in_keep),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_change     (in_change),
    .in_mark       (in_mark),
    .in_mark_index (in_mark_index),
    .in_hdigest_en (in_hdigest_en),
    .in_ddigest_en (in_ddigest_en),
    .in_marker_en  (in_marker_en),
    .in_seq_gap    (in_seq_gap),
    .mc_valid      (mc_valid),
    .mc_conn       (mc_conn),
    .mc_sop        (mc_sop),
    .mc_eop        (mc_eop),
    .mc_change     (mc_change),
    .mc_data       (mc_data),
    .mc_count      (mc_count),
    .mc_ptr_valid  (mc_ptr_valid),
    .mc_ptr        (mc_ptr),
    .mc_ptr_pos    (mc_ptr_pos),
    .mc_hdigest_en (mc_hdigest_en),
    .mc_ddigest_en (mc_ddigest_en),
    .mc_marker_en  (mc_marker_en),
    .mc_seq_gap    (mc_seq_gap)
  );

  ddp_delineator u_delineator (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .test_mode            (test_mode),
    .c1_valid             (c1_valid),
    .c1_conn              (c1_conn),
    .c1_change            (c1_change),
    .mc_valid             (mc_valid),
    .mc_conn              (mc_conn),
    .mc_sop               (mc_sop),
    .mc_eop               (mc_eop),
    .mc_change            (mc_change),
    .mc_data              (mc_data),
    .mc_count             (mc_count),
    .mc_ptr_valid         (mc_ptr_valid),
    .mc_ptr               (mc_ptr),
    .mc_ptr_pos           (mc_ptr_pos),
    .mc_hdigest_en        (mc_hdigest_en),
    .mc_ddigest_en        (mc_ddigest_en),
    .mc_marker_en         (mc_marker_en),
    .mc_seq_gap           (mc_seq_gap),
    .hd_error_valid       (hd_error_valid),
    .hd_error_conn        (hd_error_conn),
    .wb_valid             (wb_valid),
    .wb_conn              (wb_conn),
    .wb_crc               (wb_crc),
    .wb_accepted          (wb_accepted),
    .wb_open              (wb_open),
    .wb_rejected          (wb_rejected),
    .cursor_wb_valid      (cursor_wb_valid),
    .cursor_wb_conn       (cursor_wb_conn),
    .cursor_wb            (cursor_wb),
    .mem_req              (mem_req),
    .mem_sel              (mem_sel),
    .mem_index            (mem_index),
    .mem_we               (mem_we),
    .mem_wdata            (mem_wdata),
    .dl_valid             (dl_valid),
    .dl_conn              (dl_conn),
    .dl_sop               (dl_sop),
    .dl_eop               (dl_eop),
    .dl_change            (dl_change),
    .dl_data              (dl_data),
    .dl_count             (dl_count),
    .dl_section           (dl_section),
    .dl_start             (dl_start),
    .dl_start_lane        (dl_start_lane),
    .dl_header_done       (dl_header_done),
    .dl_header_lane       (dl_header_lane),
    .dl_end               (dl_end),
    .dl_end_lane          (dl_end_lane),
    .dl_opcode            (dl_opcode),
    .dl_dsl               (dl_dsl),
    .dl_ttt               (dl_ttt),
    .dl_offset            (dl_offset),
    .dl_pad               (dl_pad),
    .dl_seq_gap           (dl_seq_gap),
    .dl_hdigest_en        (dl_hdigest_en),
    .dl_ddigest_en        (dl_ddigest_en),
    .dl_marker_en         (dl_marker_en),
    .dl_resync_lane_valid (dl_resync_lane_valid),
    .dl_resync_lane       (dl_resync_lane),
    .dl_restore_valid     (dl_restore_valid),
    .dl_restore_crc       (dl_restore_crc),
    .dl_restore_accepted  (dl_restore_accepted),
    .dl_restore_open      (dl_restore_open),
    .dl_restore_rejected  (dl_restore_rejected),
    .dl_cursor_valid      (dl_cursor_valid),
    .dl_cursor_conn       (dl_cursor_conn),
    .dl_cursor            (dl_cursor),
    .init_done            (init_done_delineator),
    .mem_ack_delineator   (mem_ack_delineator),
    .mem_rdata_delineator (mem_rdata_delineator),
    .ev_resync            (ev_resync)
  );

  ddp_digest_compactor u_digest_compactor (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .dl_valid             (dl_valid),
    .dl_conn              (dl_conn),
    .dl_sop               (dl_sop),
    .dl_eop               (dl_eop),
    .dl_change            (dl_change),
    .dl_data              (dl_data),
    .dl_count             (dl_count),
    .dl_section           (dl_section),
    .dl_start             (dl_start),
    .dl_start_lane        (dl_start_lane),
    .dl_header_done       (dl_header_done),
    .dl_header_lane       (dl_header_lane),
    .dl_end               (dl_end),
    .dl_end_lane          (dl_end_lane),
    .dl_opcode            (dl_opcode),
    .dl_dsl               (dl_dsl),
    .dl_pad               (dl_pad),
    .dl_seq_gap           (dl_seq_gap),
    .dl_hdigest_en        (dl_hdigest_en),
    .dl_ddigest_en        (dl_ddigest_en),
    .dl_resync_lane_valid (dl_resync_lane_valid),
    .dl_resync_lane       (dl_resync_lane),
    .dl_restore_valid     (dl_restore_valid),
    .dl_restore_crc       (dl_restore_crc),
    .dl_restore_accepted  (dl_restore_accepted),
    .dl_restore_open      (dl_restore_open),
    .dl_restore_rejected  (dl_restore_rejected),
    .accept_valid         (accept_valid),
    .accept_conn          (accept_conn),
    .accept_status        (accept_status),
    .hd_error_valid       (hd_error_valid),
    .hd_error_conn        (hd_error_conn),
    .wb_valid             (wb_valid),
    .wb_conn              (wb_conn),
    .wb_crc               (wb_crc),
    .wb_accepted          (wb_accepted),
    .wb_open              (wb_open),
    .wb_rejected          (wb_rejected),
    .hd_valid             (hd_valid),
    .hd_ok                (hd_ok),
    .pdu_end_valid        (pdu_end_valid),
    .pdu_end_conn         (pdu_end_conn),
    .pdu_end_ddigest_ok   (pdu_end_ddigest_ok),
    .pl_valid             (pl_valid),
    .pl_conn              (pl_conn),
    .pl_data              (pl_data),
    .pl_count             (pl_count),
    .pl_piece_start       (pl_piece_start),
    .pl_run_end           (pl_run_end),
    .qw_valid             (qw_valid),
    .qw_conn              (qw_conn),
    .qw_data              (qw_data),
    .qw_count             (qw_count),
    .qw_start             (qw_start),
    .qw_start_lane        (qw_start_lane),
    .qw_end               (qw_end),
    .qw_status            (qw_status),
    .qw_inner             (qw_inner),
    .qw_inner_lane        (qw_inner_lane),
    .qw_inner_status      (qw_inner_status),
    .ev_pdu               (ev_pdu),
    .ev_hdigest_error     (ev_hdigest_error),
    .ev_ddigest_error     (ev_ddigest_error)
  );

  ddp_placer u_placer (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .test_mode          (test_mode),
    .init_done_all      (init_done_all),
    .init_done          (init_done_placer),
    .ti_valid           (ti_valid),
    .ti_ready           (ti_ready),
    .ti_data            (ti_data),
    .c1_valid           (c1_valid),
    .dl_valid           (dl_valid),
    .dl_conn            (dl_conn),
    .dl_change          (dl_change),
    .dl_header_done     (dl_header_done),
    .dl_opcode          (dl_opcode),
    .dl_dsl             (dl_dsl),
    .dl_ttt             (dl_ttt),
    .dl_offset          (dl_offset),
    .dl_seq_gap         (dl_seq_gap),
    .dl_cursor_valid    (dl_cursor_valid),
    .dl_cursor_conn     (dl_cursor_conn),
    .dl_cursor          (dl_cursor),
    .hd_valid           (hd_valid),
    .hd_ok              (hd_ok),
    .pdu_end_valid      (pdu_end_valid),
    .pdu_end_conn       (pdu_end_conn),
    .pdu_end_ddigest_ok (pdu_end_ddigest_ok),
    .pl_valid           (pl_valid),
    .pl_conn            (pl_conn),
    .pl_run_end         (pl_run_end),
    .pl_data            (pl_data),
    .pl_count           (pl_count),
    .pl_piece_start     (pl_piece_start),
    .qw_valid           (qw_valid),
    .qw_conn            (qw_conn),
    .qw_data            (qw_data),
    .qw_count           (qw_count),
    .qw_start           (qw_start),
    .qw_start_lane      (qw_start_lane),
    .qw_end             (qw_end),
    .qw_status          (qw_status),
    .qw_inner           (qw_inner),
    .qw_inner_lane      (qw_inner_lane),
    .qw_inner_status    (qw_inner_status),
    .accept_valid       (accept_valid),
    .accept_conn        (accept_conn),
    .accept_status      (accept_status),
    .cursor_wb_valid    (cursor_wb_valid),
    .cursor_wb_conn     (cursor_wb_conn),
    .cursor_wb          (cursor_wb),
    .admit_ok           (admit_ok),
    .rb_wr_en           (rb_wr_en),
    .rb_wr_data         (rb_wr_data),
    .rb_flush_en        (rb_flush_en),
    .rb_flush_data      (rb_flush_data),
    .rb_rd_en           (rb_rd_en),
    .rb_rd_load         (rb_rd_load),
    .rb_free_count      (rb_free_count),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .fwq_valid          (fwq_valid),
    .fwq_ready          (fwq_ready),
    .fwq_data           (fwq_data),
    .fwq_conn           (fwq_conn),
    .fwq_count          (fwq_count),
    .fwq_start          (fwq_start),
    .fwq_start_lane     (fwq_start_lane),
    .fwq_end            (fwq_end),
    .fwq_status         (fwq_status),
    .fwq_inner          (fwq_inner),
    .fwq_inner_lane     (fwq_inner_lane),
    .fwq_inner_status   (fwq_inner_status),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_data           (cpl_data),
    .ev_placed          (ev_placed),
    .ev_completion      (ev_completion),
    .ev_write_error     (ev_write_error),
    .mem_req            (mem_req),
    .mem_sel            (mem_sel),
    .mem_index          (mem_index),
    .mem_we             (mem_we),
    .mem_wdata          (mem_wdata),
    .mem_ack            (mem_ack_placer),
    .mem_rdata          (mem_rdata_placer)
  );

  ddp_rotation_buffer u_rotation_buffer (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (test_mode),
    .wr_en      (rb_wr_en),
    .wr_data    (rb_wr_data),
    .flush_en   (rb_flush_en),
    .flush_data (rb_flush_data),
    .rd_en      (rb_rd_en),
    .rd_load    (rb_rd_load),
    .rd_data    (axi_wdata),
    .free_count (rb_free_count)
  );

  ddp_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_mode        (test_mode),
    .ring_in          (ring_in),
    .ring_frame_in    (ring_frame_in),
    .ring_out         (ring_out),
    .ring_frame_out   (ring_frame_out),
    .init_done_all    (init_done_all),
    .ev_pdu           (ev_pdu),
    .ev_placed        (ev_placed),
    .ev_hdigest_error (ev_hdigest_error),
    .ev_ddigest_error (ev_ddigest_error),
    .ev_seq_gap       (ev_seq_gap),
    .ev_resync        (ev_resync),
    .ev_completion    (ev_completion),
    .ev_write_error   (ev_write_error),
    .mem_req          (mem_req),
    .mem_sel          (mem_sel),
    .mem_index        (mem_index),
    .mem_we           (mem_we),
    .mem_wdata        (mem_wdata),
    .mem_ack          (mem_ack),
    .mem_rdata        (mem_rdata)
  );

endmodule
