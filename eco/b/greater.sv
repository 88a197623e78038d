// Four-bit unsigned compare of ECO b, a > b, as a chain of multiplexers from bit 0 up.
module eco_b_greater (
  input  logic [3:0]   a,
  input  logic [3:0]   b,
  output logic         greater
);

  // Mapped by hand: the highest bit where a and b differ decides, so each bit passes on the
  // verdict from below unless it differs itself. Yosys and ABC used 11 gates here.
  logic [3:0]   verdict;
  logic [3:1]   differ;

  sg13g2_nor2b_1 u_bit0 (.A(b[0]), .B_N(a[0]), .Y(verdict[0]));

  for (genvar i = 1; i < 4; i++) begin : g_bit
    sg13g2_xor2_1 u_differ (.A(a[i]), .B(b[i]), .X(differ[i]));
    sg13g2_mux2_1 u_verdict (.A0(verdict[i - 1]), .A1(a[i]), .S(differ[i]), .X(verdict[i]));
  end

  assign greater = verdict[3];

endmodule
