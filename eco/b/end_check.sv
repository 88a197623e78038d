// End check of ECO b: whether a countdown differs from the PDU end less the word's count.
module eco_b_end_check (
  input  logic [23:0]  marker_countdown,
  input  logic [5:0]   after_end,            // bytes of the word after the PDU end, signed
  output logic         end_differs
);

  logic [5:0]   end_error;
  logic         upper_zero;
  logic         upper_ones;

  // The countdown plus the bytes after the end must be zero. Each of the low six bits is
  // checked against the carry that it would have if so, and the carry out of bit 5 must clear
  // bits 23 to 6, or leave them all ones where the sum is negative.
  always_comb begin
    end_error[0] = marker_countdown[0] ^ after_end[0];
    for (int i = 1; i < 6; i++) begin
      end_error[i] = marker_countdown[i] ^ after_end[i] ^ (marker_countdown[i - 1] | after_end[i - 1]);
    end
  end

  assign upper_zero = ~(|marker_countdown[23:6]);
  assign upper_ones = &marker_countdown[23:6];
  assign end_differs = (end_error != 6'd0) | ~((marker_countdown[5] & ~after_end[5]) ? upper_ones : upper_zero);

endmodule
