// Rotation buffer, a 512-beat FIFO of host-aligned 16-byte beats.
module ddp_rotation_buffer
  import ddp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // WRITE SIDE
  input  logic         wr_en,             // register in the placer
  input  logic [127:0] wr_data,           // register in the placer
  input  logic         flush_en,          // register in the placer, never with rd_en
  input  logic [127:0] flush_data,        // register in the placer

  // READ SIDE
  input  logic         rd_en,
  input  logic         rd_load,           // the macro output still holds the last read
  output logic [127:0] rd_data,           // axi_wdata

  // FILL LEVEL
  output logic [9:0]   free_count
);

  // POINTERS
  // A flushed beat closes the stream before the one that wrote the port A beat of the same
  // cycle, so it takes the lower address.
  logic [8:0]   wr_ptr;
  logic [8:0]   wr_ptr_plus;
  logic [8:0]   rd_ptr;
  logic [8:0]   a_addr;
  logic [8:0]   b_addr;
  logic [9:0]   used;
  logic [9:0]   used_next;
  logic [127:0] macro_rdata;
  logic         rd_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] write_port_rdata;       // port A only writes
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      wr_ptr_plus <= 9'd1;
    end else if (wr_en && flush_en) begin
      wr_ptr <= wr_ptr + 9'd2;
      wr_ptr_plus <= wr_ptr_plus + 9'd2;
    end else if (wr_en || flush_en) begin
      wr_ptr <= wr_ptr_plus;
      wr_ptr_plus <= wr_ptr_plus + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= '0;
    end else if (rd_en) begin
      rd_ptr <= rd_ptr + 9'd1;
    end
  end

  assign a_addr = flush_en ? wr_ptr_plus : wr_ptr;
  assign b_addr = flush_en ? wr_ptr : rd_ptr;

  // FILL COUNT
  assign used_next = used + {9'd0, wr_en} + {9'd0, flush_en} - {9'd0, rd_en};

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
    .a_addr  (a_addr),
    .a_wdata (wr_data[31:0]),
    .a_wmask ({32{1'b1}}),
    .a_rdata (write_port_rdata[31:0]),
    .b_en    (rd_en || flush_en),
    .b_we    (flush_en),
    .b_addr  (b_addr),
    .b_wdata (flush_data[31:0]),
    .b_wmask ({32{1'b1}}),
    .b_rdata (macro_rdata[31:0])
  );

  ddp_sram_tp512x32 u_rot1 (
    .clk     (clk),
    .a_en    (wr_en),
    .a_we    (1'b1),
    .a_addr  (a_addr),
    .a_wdata (wr_data[63:32]),
    .a_wmask ({32{1'b1}}),
    .a_rdata (write_port_rdata[63:32]),
    .b_en    (rd_en || flush_en),
    .b_we    (flush_en),
    .b_addr  (b_addr),
    .b_wdata (flush_data[63:32]),
    .b_wmask ({32{1'b1}}),
    .b_rdata (macro_rdata[63:32])
  );

  ddp_sram_tp512x32 u_rot2 (
    .clk     (clk),
    .a_en    (wr_en),
    .a_we    (1'b1),
    .a_addr  (a_addr),
    .a_wdata (wr_data[95:64]),
    .a_wmask ({32{1'b1}}),
    .a_rdata (write_port_rdata[95:64]),
    .b_en    (rd_en || flush_en),
    .b_we    (flush_en),
    .b_addr  (b_addr),
    .b_wdata (flush_data[95:64]),
    .b_wmask ({32{1'b1}}),
    .b_rdata (macro_rdata[95:64])
  );

  ddp_sram_tp512x32 u_rot3 (
    .clk     (clk),
    .a_en    (wr_en),
    .a_we    (1'b1),
    .a_addr  (a_addr),
    .a_wdata (wr_data[127:96]),
    .a_wmask ({32{1'b1}}),
    .a_rdata (write_port_rdata[127:96]),
    .b_en    (rd_en || flush_en),
    .b_we    (flush_en),
    .b_addr  (b_addr),
    .b_wdata (flush_data[127:96]),
    .b_wmask ({32{1'b1}}),
    .b_rdata (macro_rdata[127:96])
  );

  // READ DATA AT THE MACROS
  // This register is also the AXI W data register. A port B write leaves the macro output
  // unchanged, so a read waits there until the W side takes it.
  ddp_clock_gate u_read_gate (
    .clk     (clk),
    .en      (rd_load),
    .test_en (test_mode),
    .gclk    (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data <= macro_rdata;
  end

endmodule
