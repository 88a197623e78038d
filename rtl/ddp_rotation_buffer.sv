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
  input  logic         rd_load,           // axi_wready, only to the output register's gate and a flop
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
  // The read register takes the macro output in every cycle, with no gate or select in front,
  // so it can sit at the macros. A port B write leaves the macro output unchanged, so a beat
  // stays there until the next read, and it moves to one of two slots once one is free. The
  // placer keeps the same counts and issues a read only where the beat ahead will find a slot.
  logic [127:0] read_q;
  logic         ready_q;
  logic         read_new;               // a beat reaches the read register at the next edge
  logic         read_full;              // the read register holds a beat not yet in a slot
  logic         capture;
  logic [1:0]   slot_used;              // with one loaded at the last edge
  logic [1:0]   slot_used_now;
  logic         slot_fill;
  logic         slot_head;
  logic         slot_head_now;
  logic         offer;
  logic         offer_empty;
  logic         offer_full;
  logic         loaded;
  logic         out_valid;
  logic [127:0] slot_data [2];
  logic         out_clk;

  always_ff @(posedge clk) begin
    read_q <= macro_rdata;
  end

  assign loaded = offer_empty || (offer_full && ready_q);
  assign slot_used_now = slot_used - {1'b0, loaded};
  assign slot_head_now = slot_head ^ loaded;
  assign capture = read_full && (slot_used_now != 2'd2);
  assign offer = (slot_used_now != 2'd0) || read_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      read_new <= 1'b0;
      read_full <= 1'b0;
      slot_used <= '0;
      slot_fill <= 1'b0;
      slot_head <= 1'b0;
      offer_empty <= 1'b0;
      offer_full <= 1'b0;
    end else begin
      ready_q <= rd_load;
      read_new <= rd_en;
      read_full <= (read_full && !capture) || read_new;
      slot_used <= slot_used_now + {1'b0, capture};
      slot_fill <= slot_fill ^ capture;
      slot_head <= slot_head_now;
      offer_empty <= offer && !out_valid;
      offer_full <= offer && out_valid;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic slot_clk;
    logic [127:0] data_q;

    ddp_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (capture && (slot_fill == 1'(i))),
      .test_en (test_mode),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= read_q;
    end

    assign slot_data[i] = data_q;
  end

  // The output register is also the AXI W data register. The test enable opens its gate
  // while it is empty, so axi_wready alone drives the gate enable.
  ddp_clock_gate u_out_gate (
    .clk     (clk),
    .en      (rd_load),
    .test_en (test_mode || !out_valid),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= offer;
    end
  end

  always_ff @(posedge out_clk) begin
    rd_data <= (slot_used_now != 2'd0) ? slot_data[slot_head_now] : read_q;
  end

endmodule
