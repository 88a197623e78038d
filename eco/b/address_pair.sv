// Ring address decode of ECO b for the mismatch registers at 0x0020 and 0x0021.
module eco_b_address_pair (
  input  logic [15:0]  command_address,
  output logic         address_pair
);

  assign address_pair = (command_address[15:1] == 15'h0010);

endmodule
