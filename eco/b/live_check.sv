// Live check of ECO b: whether a countdown differs from the bytes left plus a term tail.
module eco_b_live_check (
  input  logic [23:0]  marker_countdown,
  input  logic [23:0]  section_left_n,
  input  logic [2:0]   tail,                 // padding and data digest to come
  output logic         live_differs
);

  logic [3:0]   carry_n;
  logic [23:0]  live_error;
  logic [23:3]  differ;

  // Each bit is checked against the carry that it would have if the sum held, so no carry
  // chain is built. Above bit 3 the tail adds nothing and a slice of three gates does it.
  assign carry_n[0] = 1'b1;

  for (genvar i = 0; i < 3; i++) begin : g_low
    eco_b_live_bit #(.FIRST(i == 0)) u_bit (
      .x           (marker_countdown[i]),
      .y_n         (section_left_n[i]),
      .t           (tail[i]),
      .carry_n_in  (carry_n[i]),
      .error       (live_error[i]),
      .carry_n_out (carry_n[i + 1])
    );
  end

  assign differ[3] = ~(marker_countdown[3] ^ section_left_n[3]);
  assign live_error[3] = ~(differ[3] ^ carry_n[3]);

  for (genvar i = 4; i < 24; i++) begin : g_bit
    eco_b_sum_bit u_bit (
      .x            (marker_countdown[i]),
      .y_n          (section_left_n[i]),
      .x_below      (marker_countdown[i - 1]),
      .differ_below (differ[i - 1]),
      .differ       (differ[i]),
      .error        (live_error[i])
    );
  end

  assign live_differs = (live_error != 24'd0);

endmodule
