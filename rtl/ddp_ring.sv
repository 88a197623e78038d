// Register ring node with its core-side registers and memory window.
module ddp_ring
  import ddp_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // SERIAL RING
  input  logic         ring_in,
  input  logic         ring_frame_in,
  output logic         ring_out,
  output logic         ring_frame_out,

  // STATUS AND EVENTS
  input  logic         init_done_all,
  input  logic         ev_pdu,
  input  logic         ev_placed,
  input  logic         ev_hdigest_error,
  input  logic         ev_ddigest_error,
  input  logic         ev_seq_gap,
  input  logic         ev_resync,
  input  logic         ev_completion,
  input  logic         ev_write_error,

  // MEMORY BUS
  output logic         mem_req,
  output logic [2:0]   mem_sel,
  output logic [8:0]   mem_index,
  output logic         mem_we,
  output logic [63:0]  mem_wdata,
  input  logic         mem_ack,
  input  logic [63:0]  mem_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h1DD9_0001;

  // RING SIDE
  logic [55:0]  frame;                  // received frame, held while the core works on it
  logic [5:0]   bit_count;
  logic         receiving;
  logic         frame_last;
  logic [55:0]  frame_full;
  logic         frame_done;
  logic [5:0]   frame_hops;
  logic [55:0]  transmit;
  logic         pending;
  logic         request;
  logic         acknowledge_sync;
  logic         frame_clk;

  // CORE SIDE
  logic         request_sync;
  logic         acknowledge;
  logic         command_valid;
  logic         command_write;
  logic [15:0]  command_address;
  logic [31:0]  command_data;
  logic         command_clk;
  logic         memory_wait;
  logic         request_dropped;
  logic [31:0]  result;
  logic         result_load;
  logic [31:0]  result_next;
  logic         result_clk;
  logic [31:0]  scratch;
  logic         scratch_load;
  logic         scratch_clk;
  logic [31:0]  staging;
  logic         staging_load;
  logic         staging_clk;
  logic [31:0]  held_high;
  logic         held_load;
  logic         held_clk;

  logic         window;
  logic         window_memory;
  logic         counter_select;
  logic [7:0]   events;
  logic [7:0]   counter_clear;
  logic [31:0]  counter [8];

  // RECEIVE
  assign frame_last = receiving & (bit_count == 6'd55);
  assign frame_full = {frame[54:0], ring_in};
  assign frame_done = frame_full[54];
  assign frame_hops = frame_full[53:48];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      receiving <= 1'b0;
      bit_count <= 6'd0;
    end else if (ring_frame_in) begin
      receiving <= 1'b1;
      bit_count <= 6'd1;
    end else if (receiving) begin
      bit_count <= bit_count + 6'd1;
      if (frame_last) begin
        receiving <= 1'b0;
      end
    end
  end

  ddp_clock_gate u_frame_gate (
    .clk     (ring_clk),
    .en      (ring_frame_in | receiving),
    .test_en (test_mode),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame <= frame_full;
  end

  // FORWARD OR CARRY OUT
  // A new request waits for the acknowledge of the previous one to fall,
  // which may still be high after a reset of this side alone.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      transmit <= 56'd0;
      ring_frame_out <= 1'b0;
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      transmit <= {transmit[54:0], 1'b0};
      ring_frame_out <= 1'b0;
      if (frame_last) begin
        if (frame_done) begin
          transmit <= frame_full;
          ring_frame_out <= 1'b1;
        end else if (frame_hops != 6'd0) begin
          transmit <= {frame_full[55:54], frame_hops - 6'd1, frame_full[47:0]};
          ring_frame_out <= 1'b1;
        end else begin
          pending <= 1'b1;
        end
      end else if (request && acknowledge_sync) begin
        transmit <= {frame[55], 1'b1, frame[53:32], frame[55] ? frame[31:0] : result};
        ring_frame_out <= 1'b1;
        request <= 1'b0;
        pending <= 1'b0;
      end else if (pending && !acknowledge_sync) begin
        request <= 1'b1;
      end
    end
  end

  assign ring_out = transmit[55];

  ddp_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // CORE HANDSHAKE
  // The frame fields are stable while the request is high, so they are
  // captured once the synchronized request is seen.
  ddp_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  ddp_clock_gate u_command_gate (
    .clk     (clk),
    .en      (request_sync & ~acknowledge & ~command_valid & ~memory_wait & init_done_all),
    .test_en (test_mode),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= frame[55];
    command_address <= frame[47:32];
    command_data <= frame[31:0];
  end

  // DECODE
  assign window = (command_address[15:12] >= 4'd1) & (command_address[15:12] <= 4'd5);
  assign window_memory = window & (command_write == command_address[0]);
  assign counter_select = command_address[15:3] == 13'h0002;

  assign mem_sel = command_address[14:12];
  assign mem_index = command_address[9:1];
  assign mem_we = command_write;
  assign mem_wdata = {command_data, staging};

  // An access that finishes after its request has been withdrawn is not
  // acknowledged, because a ring reset may have started a new request meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      memory_wait <= 1'b0;
      mem_req <= 1'b0;
      request_dropped <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      command_valid <= request_sync & ~acknowledge & ~command_valid & ~memory_wait & init_done_all;
      if (command_valid && window_memory) begin
        memory_wait <= 1'b1;
        mem_req <= 1'b1;
        request_dropped <= 1'b0;
      end else if (memory_wait) begin
        if (!request_sync) begin
          request_dropped <= 1'b1;
        end
        if (mem_ack) begin
          memory_wait <= 1'b0;
          mem_req <= 1'b0;
        end
      end
      if (command_valid && !window_memory) begin
        acknowledge <= 1'b1;
      end else if (memory_wait && mem_ack) begin
        acknowledge <= request_sync & ~request_dropped;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // READ DATA
  always_comb begin
    result_next = 32'd0;
    if (command_address == 16'h0000) begin
      result_next = ID_VALUE;
    end
    if (command_address == 16'h0001) begin
      result_next = {31'd0, init_done_all};
    end
    if (command_address == 16'h0002) begin
      result_next = scratch;
    end
    if (counter_select) begin
      result_next = counter[command_address[2:0]];
    end
    if (window) begin
      result_next = held_high;
    end
    if (memory_wait) begin
      result_next = mem_rdata[31:0];
    end
  end

  assign result_load = (command_valid & ~command_write & ~window_memory) | (memory_wait & mem_ack & ~command_write);

  ddp_clock_gate u_result_gate (
    .clk     (clk),
    .en      (result_load),
    .test_en (test_mode),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= result_next;
  end

  // HELD HIGH HALF
  assign held_load = memory_wait & mem_ack & ~command_write;

  ddp_clock_gate u_held_gate (
    .clk     (clk),
    .en      (held_load),
    .test_en (test_mode),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_high <= 32'd0;
    end else begin
      held_high <= mem_rdata[63:32];
    end
  end

  // STAGING REGISTER
  assign staging_load = command_valid & command_write & window & ~command_address[0];

  ddp_clock_gate u_staging_gate (
    .clk     (clk),
    .en      (staging_load),
    .test_en (test_mode),
    .gclk    (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= 32'd0;
    end else begin
      staging <= command_data;
    end
  end

  // SCRATCH
  assign scratch_load = command_valid & command_write & (command_address == 16'h0002);

  ddp_clock_gate u_scratch_gate (
    .clk     (clk),
    .en      (scratch_load),
    .test_en (test_mode),
    .gclk    (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= command_data;
    end
  end

  // COUNTERS
  // The gate opens on an event or a clear, so the counter loads either its
  // increment or the cleared value. An event in the cycle of a clear leaves 1.
  assign events = {ev_write_error, ev_completion, ev_resync, ev_seq_gap,
                   ev_ddigest_error, ev_hdigest_error, ev_placed, ev_pdu};

  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    assign counter_clear[i] = command_valid & command_write & counter_select & (command_address[2:0] == 3'(i));

    ddp_clock_gate u_counter_gate (
      .clk     (clk),
      .en      (events[i] | counter_clear[i]),
      .test_en (test_mode),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 32'd0;
      end else begin
        count <= counter_clear[i] ? {31'd0, events[i]} : count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

endmodule
