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
  logic [6:0][32:0] generate_level;
  logic [6:0][32:0] propagate_level;
  logic [31:0]  carry;
  logic [4:0][23:0] low_generate;
  logic [4:0][23:0] low_propagate;
  logic [23:0]  low_carry;
  logic [7:0]   high_next;

  // FIT
  // One carry-save level, then only the carry out of the 33-bit sum is needed: the count fits
  // where there is none. The carry comes from a tree of generate and propagate pairs, six
  // levels deep, because the count arrives late from the task table.
  assign fit_a = {1'b0, count_before};
  assign fit_b = {9'd0, length};
  assign fit_c = ~{1'b0, desired};
  assign fit_sum = fit_a ^ fit_b ^ fit_c;
  assign fit_carry = (fit_a & fit_b) | (fit_a & fit_c) | (fit_b & fit_c);
  assign generate_level[0] = fit_sum & {fit_carry[31:0], 1'b0};
  assign propagate_level[0] = fit_sum | {fit_carry[31:0], 1'b0};

  always_comb begin
    int width;
    width = 33;
    for (int level = 1; level < 7; level++) begin
      generate_level[level] = '0;
      propagate_level[level] = '0;
      for (int i = 0; i < 33; i++) begin
        if (2 * i + 1 < width) begin
          generate_level[level][i] = generate_level[level - 1][2 * i + 1] |
                                     (propagate_level[level - 1][2 * i + 1] & generate_level[level - 1][2 * i]);
          propagate_level[level][i] = propagate_level[level - 1][2 * i + 1] & propagate_level[level - 1][2 * i];
        end else if (2 * i < width) begin
          generate_level[level][i] = generate_level[level - 1][2 * i];
          propagate_level[level][i] = propagate_level[level - 1][2 * i];
        end
      end
      width = (width + 1) / 2;
    end
  end

  assign count_ok = !generate_level[6][0];

  // COMPLETION
  // Every carry of count plus length equal to the desired length is known from the bits below.
  assign carry = {(count_before[30:0] & {7'd0, length}) | ((count_before[30:0] ^ {7'd0, length}) & ~desired[30:0]), 1'b0};
  assign completes = ((count_before ^ {8'd0, length} ^ desired) == carry);

  // NEW COUNT
  // The low 24 bits add in a prefix tree of five levels, since the count path starts late. The
  // length has 24 bits, so the upper byte only increments, selected by the carry out.
  assign low_generate[0] = count_before[23:0] & length;
  assign low_propagate[0] = count_before[23:0] ^ length;

  always_comb begin
    for (int level = 1; level < 5; level++) begin
      for (int i = 0; i < 24; i++) begin
        low_generate[level][i] = low_generate[level - 1][i];
        low_propagate[level][i] = low_propagate[level - 1][i];
        if ((i >> (level - 1)) % 2 == 1) begin
          low_generate[level][i] = low_generate[level - 1][i] |
                                   (low_propagate[level - 1][i] & low_generate[level - 1][((i >> (level - 1)) << (level - 1)) - 1]);
          low_propagate[level][i] = low_propagate[level - 1][i] & low_propagate[level - 1][((i >> (level - 1)) << (level - 1)) - 1];
        end
      end
    end
  end

  // Bit 16 and up still need the span of 16 from the fifth level.
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      low_carry[i] = (i >= 16) ? (low_generate[4][i] | (low_propagate[4][i] & low_generate[4][15])) : low_generate[4][i];
    end
  end

  assign high_next = count_before[31:24] + 8'd1;

  assign count_after[0] = low_propagate[0][0];
  assign count_after[23:1] = low_propagate[0][23:1] ^ low_carry[22:0];
  assign count_after[31:24] = low_carry[23] ? high_next : count_before[31:24];

endmodule
