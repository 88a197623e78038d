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

endmodule
