// Rotation buffer, a 512-beat FIFO of host-aligned 16-byte beats.
module ddp_rotation_buffer
  import ddp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // WRITE SIDE
  input  logic         wr_en,             // register in the placer
  input  logic [127:0] wr_data,           // register in the placer

  // READ SIDE
  input  logic         rd_en,
  output logic         rd_valid,          // two cycles after rd_en
  output logic [127:0] rd_data,

  // FILL LEVEL
  output logic [9:0]   free_count
);

  // POINTERS
  logic [8:0]   wr_ptr;
  logic [8:0]   rd_ptr;
  logic [9:0]   used;
  logic [9:0]   used_next;
  logic         rd_issued;
  logic [127:0] macro_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] write_port_rdata;       // port A only writes
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
    end else if (wr_en) begin
      wr_ptr <= wr_ptr + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= '0;
    end else if (rd_en) begin
      rd_ptr <= rd_ptr + 9'd1;
    end
  end

  // FILL COUNT
  always_comb begin
    used_next = used;
    if (wr_en && !rd_en) begin
      used_next = used + 10'd1;
    end
    if (rd_en && !wr_en) begin
      used_next = used - 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      free_count <= 10'd512;
    end else begin
      used <= used_next;
      free_count <= 10'd512 - used_next;
    end
  end

  // MACROS
  ddp_sram_tp512x32 u_rot0 (
    .clk     (clk),
    .a_en    (wr_en),
    .a_we    (1'b1),
    .a_addr  (wr_ptr),
    .a_wdata (wr_data[31:0]),
    .a_wmask ({32{1'b1}}),
    .a_rdata (write_port_rdata[31:0]),
    .b_en    (rd_en),
    .b_we    (1'b0),
    .b_addr  (rd_ptr),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (macro_rdata[31:0])
  );

  ddp_sram_tp512x32 u_rot1 (
    .clk     (clk),
    .a_en    (wr_en),
    .a_we    (1'b1),
    .a_addr  (wr_ptr),
    .a_wdata (wr_data[63:32]),
    .a_wmask ({32{1'b1}}),
    .a_rdata (write_port_rdata[63:32]),
    .b_en    (rd_en),
    .b_we    (1'b0),
    .b_addr  (rd_ptr),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (macro_rdata[63:32])
  );

  ddp_sram_tp512x32 u_rot2 (
    .clk     (clk),
    .a_en    (wr_en),
    .a_we    (1'b1),
    .a_addr  (wr_ptr),
    .a_wdata (wr_data[95:64]),
    .a_wmask ({32{1'b1}}),
    .a_rdata (write_port_rdata[95:64]),
    .b_en    (rd_en),
    .b_we    (1'b0),
    .b_addr  (rd_ptr),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (macro_rdata[95:64])
  );

  ddp_sram_tp512x32 u_rot3 (
    .clk     (clk),
    .a_en    (wr_en),
    .a_we    (1'b1),
    .a_addr  (wr_ptr),
    .a_wdata (wr_data[127:96]),
    .a_wmask ({32{1'b1}}),
    .a_rdata (write_port_rdata[127:96]),
    .b_en    (rd_en),
    .b_we    (1'b0),
    .b_addr  (rd_ptr),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (macro_rdata[127:96])
  );

  // READ DATA AT THE MACROS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_issued <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      rd_issued <= rd_en;
      rd_valid <= rd_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issued) begin
      rd_data <= macro_rdata;
    end
  end

endmodule
