// Live check of ECO b: whether a countdown differs from the bytes left plus a term tail.
module eco_b_live_check (
  input  logic [23:0]  marker_countdown,
  input  logic [23:0]  section_left_n,
  input  logic [2:0]   tail,                 // padding and data digest to come
  output logic         live_differs
);

  logic [23:0]  section_left;
  logic [3:0]   term;
  logic [23:0]  live_error;
  logic [23:3]  differ;

  assign section_left = ~section_left_n;
  assign term = {1'b0, tail};

  // Each bit is checked against the carry that it would have if the sum held, so no carry
  // chain is built. Above bit 3 the tail adds nothing and a slice of three gates does it.
  always_comb begin
    live_error[0] = marker_countdown[0] ^ section_left[0] ^ term[0];
    for (int i = 1; i < 4; i++) begin
      live_error[i] = marker_countdown[i] ^ section_left[i] ^ term[i] ^
                      ((section_left[i - 1] & term[i - 1]) | ((section_left[i - 1] | term[i - 1]) & ~marker_countdown[i - 1]));
    end
  end

  assign differ[3] = marker_countdown[3] ^ section_left[3];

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
