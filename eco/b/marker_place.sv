// Place of a marker in its word for ECO b: at or before the end of its PDU, or before a PDU
// that runs past the word, in both cases after the header.
module eco_b_marker_place (
  input  logic [3:0]   marker_pos,
  input  logic         count_nonzero,        // dl_count != 0
  input  logic         lane_other,           // lane 0 of dl_section outside the data side
  input  logic [2:0]   section_n,
  input  logic [5:0]   section_left_n,       // bits 5 to 0
  input  logic         left_small,           // section_left below 64
  input  logic         dl_header_done,
  input  logic [3:0]   dl_header_lane,
  input  logic         dl_end,
  input  logic [4:0]   end_after,            // dl_end_lane + 1
  input  logic         dl_start,
  input  logic [3:0]   dl_start_lane,
  input  logic         dl_resync_lane_valid,
  output logic         at_end,
  output logic         beyond
);

  localparam logic [2:0] SEC_BHS = 3'd0;
  localparam logic [2:0] SEC_DATA = 3'd3;
  localparam logic [2:0] SEC_DDIGEST = 3'd5;

  logic [2:0]   section;
  logic         data_start;
  logic         header_before;            // the header ends before the marker
  logic         end_before;               // the PDU ends before the marker
  logic         data_ok;
  logic         fresh;

  assign section = ~section_n;

  // An empty word starts where the live state stands, any other where its lane 0 does.
  assign data_start = count_nonzero ? ~lane_other : ((section >= SEC_DATA) & (section <= SEC_DDIGEST));

  eco_b_greater u_header_before (
    .a       (marker_pos),
    .b       (dl_header_lane),
    .greater (header_before)
  );

  assign data_ok = data_start | (dl_header_done & header_before);

  // A marker right before a PDU, which starts at lane 0 or is still to come in full.
  assign fresh = (marker_pos == 4'd0) &
                 ((dl_start & (dl_start_lane == 4'd0) & ~dl_resync_lane_valid) |
                  (~count_nonzero & (section == SEC_BHS) & left_small & (~section_left_n == 6'd48)));

  eco_b_greater u_end_before (
    .a       (marker_pos),
    .b       (end_after[3:0]),
    .greater (end_before)
  );

  assign at_end = fresh | (dl_end & data_ok & (end_after[4] | ~end_before));
  assign beyond = ~dl_end & ~fresh & data_ok;

endmodule
