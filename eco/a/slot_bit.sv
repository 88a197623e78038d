// One bit of an end update queue slot: a push, a count push or the shift, as one mux4 cell.
module eco_a_slot_bit (
  input  logic         push,
  input  logic         count_push,
  input  logic         pushed,               // the end push value, or the bit itself to hold it
  input  logic         counted,
  input  logic         shifted,
  output logic         next
);

  // A2 and A3 both take the push, so the push wins over a count push in the same slot.
  sg13g2_mux4_1 u_mux (
    .A0 (shifted),
    .A1 (counted),
    .A2 (pushed),
    .A3 (pushed),
    .S0 (count_push),
    .S1 (push),
    .X  (next)
  );

endmodule
