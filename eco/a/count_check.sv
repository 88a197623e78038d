// Received-byte count test of ECO a: fit, completion and the new count.
module eco_a_count_check (
  input  logic [31:0]  count_before,
  input  logic [23:0]  length,
  input  logic [31:0]  desired,
  output logic         count_ok,             // count plus length stays within the desired length
  output logic         completes,            // count plus length equals it, modulo 2^32
  output logic [31:0]  count_after
);

  logic [32:0]  fit_a;
  logic [32:0]  fit_b;
  logic [32:0]  fit_c;
  logic [32:0]  fit_sum;
  logic [32:0]  fit_carry;
  logic [34:0]  fit_total;
  logic [31:0]  carry;
  logic [24:0]  low_sum;

  // FIT
  // One carry-save level, then only the carry out of bit 32 is needed.
  assign fit_a = {1'b0, count_before};
  assign fit_b = {9'd0, length};
  assign fit_c = ~{1'b0, desired};
  assign fit_sum = fit_a ^ fit_b ^ fit_c;
  assign fit_carry = (fit_a & fit_b) | (fit_a & fit_c) | (fit_b & fit_c);
  assign fit_total = {2'b00, fit_sum} + {1'b0, fit_carry, 1'b0};
  assign count_ok = (fit_total[34:33] == 2'b00);

  // COMPLETION
  // Every carry of count plus length equal to the desired length is known from the bits below.
  assign carry = {(count_before[30:0] & {7'd0, length}) | ((count_before[30:0] ^ {7'd0, length}) & ~desired[30:0]), 1'b0};
  assign completes = ((count_before ^ {8'd0, length} ^ desired) == carry);

  // NEW COUNT
  // The length has 24 bits, so the upper byte only increments.
  assign low_sum = {1'b0, count_before[23:0]} + {1'b0, length};
  assign count_after = {count_before[31:24] + {7'd0, low_sum[24]}, low_sum[23:0]};

endmodule
