// End check of ECO b: whether a countdown plus the word's count differs from the PDU end.
module eco_b_end_check (
  input  logic [23:0]  marker_countdown,
  input  logic [4:0]   count,                // dl_count
  input  logic [4:0]   pdu_end_n,            // dl_end_lane + 1 where the PDU ends in the word, else 0, inverted
  output logic         end_differs
);

  logic [5:0]   carry;
  logic [4:0]   end_error;
  logic         upper_zero;
  logic         upper_ones;

  // The sum must equal the PDU end. Each of the low five bits is checked against the carry that
  // it would have if so, and above bit 4 the sum holds only where bits 23 to 5 all equal the
  // carry out of bit 4. Every input is a register or a decode of one, so the check does not
  // wait for the digest compactor's subtraction.
  assign carry[0] = 1'b0;

  for (genvar i = 0; i < 5; i++) begin : g_bit
    eco_b_end_bit #(.FIRST(i == 0)) u_bit (
      .x         (marker_countdown[i]),
      .y         (count[i]),
      .z_n       (pdu_end_n[i]),
      .carry_in  (carry[i]),
      .error     (end_error[i]),
      .carry_out (carry[i + 1])
    );
  end

  assign upper_zero = ~(|marker_countdown[23:5]);
  assign upper_ones = &marker_countdown[23:5];
  assign end_differs = (end_error != 5'd0) | ~(carry[5] ? upper_ones : upper_zero);

endmodule
