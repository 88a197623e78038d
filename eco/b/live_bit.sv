// One bit of a carry-free check that x equals y plus t, for the low bits of ECO b's live check.
module eco_b_live_bit #(
  parameter bit FIRST = 1'b0              // bit 0, which takes no carry
) (
  input  logic x,
  input  logic y_n,                       // bit of y, inverted
  input  logic t,
  input  logic carry_n_in,                // carry into the bit if the sum holds, inverted
  output logic error,
  output logic carry_n_out
);

  // Mapped by hand like the end check's bits. Where y and t differ the carry out is the inverse
  // of x, and elsewhere it is y.
  logic differ;
  logic residue;

  sg13g2_xnor2_1 u_differ (.A(y_n), .B(t), .Y(differ));
  if (FIRST) begin : g_first
    sg13g2_xor2_1 u_error (.A(x), .B(differ), .X(error));
  end else begin : g_next
    sg13g2_xor2_1 u_residue (.A(x), .B(differ), .X(residue));
    sg13g2_xnor2_1 u_error (.A(residue), .B(carry_n_in), .Y(error));
  end
  sg13g2_mux2_1 u_carry (.A0(y_n), .A1(x), .S(differ), .X(carry_n_out));

endmodule
