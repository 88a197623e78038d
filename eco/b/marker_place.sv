// Place of a marker in its word for ECO b: after the header, and where the PDU ends in the word,
// at or before that end.
module eco_b_marker_place (
  input  logic [3:0]   marker_pos,
  input  logic         count_nonzero,        // dl_count != 0
  input  logic         lane_other,           // lane 0 of dl_section outside the data side
  input  logic         live_data,            // section in the data side
  input  logic         live_bhs_n,           // section is not the basic header
  input  logic         left_small,           // section_left below 64
  input  logic         low_bhs,              // section_left[5:0] is 48
  input  logic         dl_header_done,
  input  logic [3:0]   dl_header_lane,
  input  logic [4:0]   end_after,            // dl_end_lane + 1
  input  logic         start_zero,           // a PDU starts at lane 0 without resynchronization
  output logic         fresh,                // a PDU starts right after the marker
  output logic         data_ok,              // the marker stands after the header
  output logic         up_to_end             // the marker stands at or before the end lane
);

  logic         data_start;
  logic         header_before;            // the header ends before the marker
  logic         end_before;               // the PDU ends before the marker
  logic         first;                    // the marker stands at lane 0
  logic         empty_bhs;                // an empty word before a basic header of 48 bytes
  logic         start_first;              // a PDU starts at lane 0 after the marker

  // An empty word starts where the live state stands, any other where its lane 0 does.
  assign data_start = count_nonzero ? ~lane_other : live_data;

  eco_b_greater u_header_before (
    .a       (marker_pos),
    .b       (dl_header_lane),
    .greater (header_before)
  );

  assign data_ok = data_start | (dl_header_done & header_before);

  // A marker right before a PDU, which starts at lane 0 or is still to come in full. The decode
  // of the bytes left arrives late from the base, so it enters at the last gate.
  assign first = marker_pos == 4'd0;
  assign empty_bhs = first & ~count_nonzero & ~live_bhs_n & low_bhs;
  assign start_first = first & start_zero;

  sg13g2_a21o_1 u_fresh (.A1(empty_bhs), .A2(left_small), .B1(start_first), .X(fresh));

  eco_b_greater u_end_before (
    .a       (marker_pos),
    .b       (end_after[3:0]),
    .greater (end_before)
  );

  assign up_to_end = end_after[4] | ~end_before;

endmodule
