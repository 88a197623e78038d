// Decodes of the delineator's live section for ECO b, with few loads on each register bit.
module eco_b_section_decode (
  input  logic [2:0]   section_n,            // the base holds the section inverted
  output logic         live_data,            // data, padding or data digest
  output logic         live_bhs_n,           // not the basic header
  output logic         live_data_only,       // data
  output logic         live_ddigest_n        // not the data digest
);

  // Mapped by hand, since the base nets of bits 1 and 0 have room for one and two more loads.
  // Bits 2 and 1 differ in the codes 2 to 5, which bit 2 then splits into 4 and 5 (upper) and
  // bit 0 into 3 and 5 (odd).
  logic         split;
  logic         upper;
  logic         odd;

  sg13g2_xor2_1 u_split (.A(section_n[2]), .B(section_n[1]), .X(split));
  sg13g2_nor2b_1 u_upper (.A(section_n[2]), .B_N(split), .Y(upper));
  sg13g2_nor2b_1 u_odd (.A(section_n[0]), .B_N(split), .Y(odd));
  sg13g2_or2_1 u_data (.A(upper), .B(odd), .X(live_data));
  sg13g2_nor2b_1 u_data_only (.A(upper), .B_N(odd), .Y(live_data_only));
  sg13g2_nand2_1 u_ddigest (.A(upper), .B(odd), .Y(live_ddigest_n));
  sg13g2_nand3b_1 u_bhs (.A_N(split), .B(section_n[2]), .C(section_n[0]), .Y(live_bhs_n));

endmodule
