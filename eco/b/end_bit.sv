// One bit of a carry-free check that x plus y equals z, for ECO b's end check.
module eco_b_end_bit #(
  parameter bit FIRST = 1'b0              // bit 0, which takes no carry
) (
  input  logic x,
  input  logic y,
  input  logic z_n,                       // bit of z, inverted
  input  logic carry_in,                  // carry into the bit if the sum holds
  output logic error,
  output logic carry_out
);

  // Mapped by hand, since ABC builds the carry from two gates. Where x and y differ the sum bit
  // is the carry in, so z must be its inverse for a carry out, and elsewhere the carry is x.
  logic differ;
  logic residue;

  sg13g2_xor2_1 u_differ (.A(x), .B(y), .X(differ));
  if (FIRST) begin : g_first
    assign residue = z_n;
  end else begin : g_next
    sg13g2_xor2_1 u_residue (.A(z_n), .B(carry_in), .X(residue));
  end
  sg13g2_xnor2_1 u_error (.A(differ), .B(residue), .Y(error));
  sg13g2_mux2_1 u_carry (.A0(x), .A1(z_n), .S(differ), .X(carry_out));

endmodule
