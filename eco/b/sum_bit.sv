// One bit of a carry-free check that x equals y plus a term that ends below this bit.
module eco_b_sum_bit (
  input  logic x,                         // bit i of the expected sum
  input  logic y_n,                       // bit i of y, inverted
  input  logic x_below,                   // bit i - 1 of x
  input  logic differ_below,              // x ^ y at bit i - 1
  output logic differ,                    // x ^ y at bit i
  output logic error
);

  // Where the sum holds, the carry into bit i is y & ~x at bit i - 1, which is the difference
  // there without x. The difference is passed on, so each bit of y has one load only.
  assign differ = x ^ ~y_n;
  assign error = differ ^ (differ_below & ~x_below);

endmodule
