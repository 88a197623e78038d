// Marker mismatch counter and flag of ECO b, with their read-back into the ring's result.
module eco_b_mismatch_counter #(
  // The tap search gives the ring's own decodes of the pair (bit 1) and of bits 15 to 6 at zero
  // (bit 0), and which of them hold the inverted value.
  parameter logic [1:0]  RING_FOUND = '0,
  parameter logic [1:0]  RING_INVERTED = '0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ev_marker_mismatch,

  // RING NODE
  input  logic         command_valid,
  input  logic         command_write,
  input  logic [15:0]  command_address,
  input  logic         memory_wait,
  input  logic         pair_tap,
  input  logic         high_zero_tap,
  input  logic [7:0]   result_next_base,     // the base's next result, bits 7 to 0
  output logic [7:0]   result_next
);

  logic         address_pair;             // 0x0020 or 0x0021
  logic         write_valid;
  logic         mismatch_count_clear;
  logic         mismatch_flag_clear;
  logic [7:0]   mismatch_count;
  logic         mismatch_flag;
  logic [7:0]   carry;
  logic         count_read;
  logic         flag_read;

  // The decode is a module of its own, so that the mapping shares it between the four uses.
  if (RING_FOUND[1]) begin : g_pair_tap
    assign address_pair = pair_tap ^ RING_INVERTED[1];
  end else if (RING_FOUND[0]) begin : g_high_tap
    assign address_pair = (high_zero_tap ^ RING_INVERTED[0]) & command_address[5] & (command_address[4:1] == 4'd0);
  end else begin : g_own
    eco_b_address_pair u_address_pair (
      .command_address (command_address),
      .address_pair    (address_pair)
    );
  end
  assign write_valid = command_valid & command_write;

  // READ-BACK
  // The base reads 0 at both addresses outside a memory access, so each read only adds its bits.
  assign count_read = address_pair & ~command_address[0] & ~memory_wait;
  assign flag_read = address_pair & command_address[0] & ~memory_wait;
  assign result_next = result_next_base | ({8{count_read}} & mismatch_count) | {7'd0, flag_read & mismatch_flag};

  // COUNTER AND FLAG
  // The count stops at 255 and the flag stays set until written. A mismatch in the cycle of a
  // clear is kept.
  assign mismatch_count_clear = write_valid & address_pair & ~command_address[0];
  assign mismatch_flag_clear = write_valid & address_pair & command_address[0];

  always_comb begin
    carry[0] = ev_marker_mismatch & ~(&mismatch_count);
    for (int i = 1; i < 8; i++) begin
      carry[i] = carry[i - 1] & mismatch_count[i - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_count <= 8'd0;
      mismatch_flag <= 1'b0;
    end else begin
      if (mismatch_count_clear) begin
        mismatch_count <= {7'd0, ev_marker_mismatch};
      end else if (carry[0]) begin
        mismatch_count <= mismatch_count ^ carry;
      end
      if (mismatch_flag_clear) begin
        mismatch_flag <= ev_marker_mismatch;
      end else if (ev_marker_mismatch) begin
        mismatch_flag <= 1'b1;
      end
    end
  end

endmodule
