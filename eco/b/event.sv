// Mismatch event of ECO b from the marker's place and the two checks.
module eco_b_event (
  input  logic         marker_valid,
  input  logic         fresh,
  input  logic         data_ok,
  input  logic         dl_end,
  input  logic         up_to_end,
  input  logic         end_differs,
  input  logic         live_differs,
  output logic         mismatch
);

  // Mapped by hand so that dl_end selects once: its net has room for six more loads, five of
  // which the PDU end takes. A fresh marker is checked at the end, any other after the header,
  // at the end where the PDU ends at or after it, and against the bytes left where it runs on.
  logic         at_end;
  logic         placed;
  logic         checked;
  logic         valid_check;

  sg13g2_and2_1 u_at_end (.A(up_to_end), .B(end_differs), .X(at_end));
  sg13g2_mux2_1 u_placed (.A0(live_differs), .A1(at_end), .S(dl_end), .X(placed));
  sg13g2_and2_1 u_checked (.A(data_ok), .B(placed), .X(checked));
  sg13g2_mux2_1 u_fresh (.A0(checked), .A1(end_differs), .S(fresh), .X(valid_check));
  sg13g2_and2_1 u_mismatch (.A(marker_valid), .B(valid_check), .X(mismatch));

endmodule
