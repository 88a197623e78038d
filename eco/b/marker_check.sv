// Marker pointer check of ECO b, built on nets that the base delineator already has.
module eco_b_marker_check #(
  // The tap search gives the base nets found for the countdown and the decodes, and which of
  // them hold the inverted value. Where a net is missing, the logic here computes the value.
  parameter logic [23:0] COUNTDOWN_FOUND = '0,
  parameter logic [23:0] COUNTDOWN_INVERTED = '0,
  parameter logic [4:0]  LOW_SUM_FOUND = '0,
  parameter logic [23:0] SUM_INVERTED = '0,
  parameter logic [23:0] SATURATED_INVERTED = '0,
  parameter logic [9:0]  DECODE_FOUND = '0,
  parameter logic [9:0]  DECODE_INVERTED = '0,
  // Bit 23 of the sum is formed here where the base has no net of it, from the carry into it
  // (bit 1) and the sign of the shift (bit 0), each tapped where found.
  parameter logic        TOP_OWN = 1'b0,
  parameter logic [1:0]  TOP_FOUND = '0,
  parameter logic [1:0]  TOP_INVERTED = '0,
  // Bits 0 and 1 of the pointer's low bits plus the position, where the base has them.
  parameter logic [1:0]  LOW_FOUND = '0,
  parameter logic [1:0]  LOW_INVERTED = '0
) (
  input  logic         clk,
  input  logic         word_clk,
  input  logic         rst_n,

  // MARKER COMPACTOR OUTPUTS
  input  logic         mc_valid,
  input  logic         mc_ptr_valid,
  input  logic         mc_seq_gap,
  input  logic [4:0]   mc_ptr,               // low bits only
  input  logic [3:0]   mc_ptr_pos,           // bit 4 is always 0
  input  logic [4:0]   mc_count,
  input  logic [1:0]   mc_ptr_top,           // bits 23 and 22

  // POINTER COUNTDOWN TAPS
  input  logic [23:0]  countdown_tap,        // pointer_countdown
  input  logic [23:0]  sum_tap,              // mc_ptr + mc_ptr_pos - mc_count before saturation
  input  logic [23:0]  saturated_tap,        // pointer_saturated, a copy for each bit
  input  logic         top_carry_tap,        // carry into bit 23 of the sum
  input  logic         negative_tap,         // mc_count above mc_ptr_pos
  input  logic [1:0]   low_tap,              // mc_ptr[1:0] + mc_ptr_pos[1:0]

  // DELINEATOR OUTPUT REGISTERS
  input  logic [4:0]   dl_count,
  input  logic [2:0]   dl_section,           // lane 0
  input  logic         dl_header_done,
  input  logic [3:0]   dl_header_lane,
  input  logic         dl_end,
  input  logic [3:0]   dl_end_lane,
  input  logic         dl_start,
  input  logic [3:0]   dl_start_lane,
  input  logic         dl_resync_lane_valid,
  input  logic         dl_ddigest_en,

  // LIVE STATE
  // Both reset to all ones, so the base holds them inverted.
  input  logic [2:0]   section_n,
  input  logic [23:0]  section_left_n,
  input  logic [1:0]   pad_bytes,

  // DECODE TAPS
  input  logic [9:0]   decode_tap,

  output logic         ev_marker_mismatch
);

  // Decode taps
  localparam int COUNT_ZERO = 0;           // dl_count == 0
  localparam int LANE_DATA = 1;            // lane 0 in the data, padding or data digest
  localparam int END_AFTER = 2;            // dl_end_lane + 1, five bits
  localparam int LEFT_SMALL = 7;           // section_left below 64
  localparam int LOW_BHS = 8;              // section_left[5:0] at 48
  localparam int LEFT_BHS = 9;             // section_left at 48

  logic [23:0]  section_left;
  logic [23:0]  pointer_saturated;
  logic [4:0]   low_sum;
  logic [1:0]   low_short;
  logic         bhs_left;
  logic [4:0]   low_saturated;
  logic [23:0]  pointer_countdown;
  logic         negative;
  logic         top_carry;
  logic         top_sum;

  logic         marker_valid;
  logic [3:0]   marker_pos;
  logic [23:0]  marker_countdown;
  logic         count_zero;
  logic [4:0]   end_after_own;
  logic [4:0]   end_after;
  logic         lane_split;
  logic         lane_other;
  logic         fresh;
  logic         data_ok;
  logic         up_to_end;
  logic [4:0]   pdu_end_n;
  logic         end_differs;
  logic [2:0]   tail;
  logic         live_differs;
  logic         live_data;
  logic         live_bhs_n;
  logic         live_data_only;
  logic         live_ddigest_n;
  logic         mismatch;

  function automatic logic decoded(input int index, input logic own);
    return DECODE_FOUND[index] ? (decode_tap[index] ^ DECODE_INVERTED[index]) : own;
  endfunction

  assign section_left = ~section_left_n;

  eco_b_section_decode u_section (
    .section_n      (section_n),
    .live_data      (live_data),
    .live_bhs_n     (live_bhs_n),
    .live_data_only (live_data_only),
    .live_ddigest_n (live_ddigest_n)
  );

  // POINTER COUNTDOWN
  // A saturated countdown is 2^24 - 2 less the count, whose bits 23 to 6 are all ones. A bit
  // that the base holds as a net is tapped whole. Each other bit reads its own copy of the
  // saturation, so that no base net gets more loads than it has room.
  assign pointer_saturated = saturated_tap ^ SATURATED_INVERTED;
  assign low_sum = mc_ptr + 5'(mc_ptr_pos) - mc_count;
  assign low_short = (low_tap ^ LOW_INVERTED) - mc_count[1:0];
  assign low_saturated = 5'd30 - mc_count;

  for (genvar i = 0; i < 5; i++) begin : g_low
    if (COUNTDOWN_FOUND[i]) begin : g_tap
      assign pointer_countdown[i] = countdown_tap[i] ^ COUNTDOWN_INVERTED[i];
    end else if (LOW_SUM_FOUND[i]) begin : g_sum
      assign pointer_countdown[i] = pointer_saturated[i] ? low_saturated[i] : (sum_tap[i] ^ SUM_INVERTED[i]);
    end else if (i < 2 && LOW_FOUND == 2'b11) begin : g_short
      assign pointer_countdown[i] = pointer_saturated[i] ? low_saturated[i] : low_short[i];
    end else begin : g_own
      assign pointer_countdown[i] = pointer_saturated[i] ? low_saturated[i] : low_sum[i];
    end
  end

  // Bit 5 of the saturated value clears for a count of 31, which the marker compactor never
  // gives but the register allows.
  if (COUNTDOWN_FOUND[5]) begin : g_tap5
    assign pointer_countdown[5] = countdown_tap[5] ^ COUNTDOWN_INVERTED[5];
  end else begin : g_own5
    assign pointer_countdown[5] = pointer_saturated[5] ? (mc_count != 5'd31) : (sum_tap[5] ^ SUM_INVERTED[5]);
  end

  for (genvar i = 6; i < 23; i++) begin : g_high
    if (COUNTDOWN_FOUND[i]) begin : g_tap
      assign pointer_countdown[i] = countdown_tap[i] ^ COUNTDOWN_INVERTED[i];
    end else begin : g_sum
      assign pointer_countdown[i] = (sum_tap[i] ^ SUM_INVERTED[i]) | pointer_saturated[i];
    end
  end

  // The carry into bit 23 is bit 22's carry in where the pointer and the sign differ there, and
  // their common value where they agree. Bit 22 of the countdown stands for the sum, since the
  // saturation overrides bit 23 as well.
  assign negative = TOP_FOUND[0] ? (negative_tap ^ TOP_INVERTED[0]) : (mc_count > 5'(mc_ptr_pos));
  assign top_carry = TOP_FOUND[1] ? (top_carry_tap ^ TOP_INVERTED[1])
                   : ((mc_ptr_top[0] ^ negative) ? ~pointer_countdown[22] : mc_ptr_top[0]);
  assign top_sum = mc_ptr_top[1] ^ negative ^ top_carry;

  if (COUNTDOWN_FOUND[23]) begin : g_tap23
    assign pointer_countdown[23] = countdown_tap[23] ^ COUNTDOWN_INVERTED[23];
  end else if (TOP_OWN) begin : g_own23
    assign pointer_countdown[23] = top_sum | pointer_saturated[23];
  end else begin : g_sum23
    assign pointer_countdown[23] = (sum_tap[23] ^ SUM_INVERTED[23]) | pointer_saturated[23];
  end

  // MARKER PLACE IN THE WORD
  assign count_zero = decoded(COUNT_ZERO, dl_count == 5'd0);
  assign end_after_own = 5'(dl_end_lane) + 5'd1;

  for (genvar i = 0; i < 5; i++) begin : g_end
    assign end_after[i] = decoded(END_AFTER + i, end_after_own[i]);
  end

  // Where the base has no net for it, lane 0 outside the data side is mapped by hand, since
  // dl_section[1] and dl_section[2] had room for one more load each on r20. The decode needs
  // one of them twice.
  if (DECODE_FOUND[LANE_DATA]) begin : g_lane_tap
    assign lane_other = ~(decode_tap[LANE_DATA] ^ DECODE_INVERTED[LANE_DATA]);
  end else begin : g_lane_own
    sg13g2_xor2_1 u_split (.A(dl_section[2]), .B(dl_section[1]), .X(lane_split));
    sg13g2_o21ai_1 u_other (.A1(dl_section[2]), .A2(dl_section[0]), .B1(lane_split), .Y(lane_other));
  end

  // section_left at 48 implies it is below 64, so a decode of all of it serves for the low bits.
  assign bhs_left = DECODE_FOUND[LOW_BHS] ? decoded(LOW_BHS, 1'b0) : decoded(LEFT_BHS, section_left[5:0] == 6'd48);

  eco_b_marker_place u_place (
    .marker_pos           (marker_pos),
    .count_nonzero        (~count_zero),
    .lane_other           (lane_other),
    .live_data            (live_data),
    .live_bhs_n           (live_bhs_n),
    .left_small           (decoded(LEFT_SMALL, section_left[23:6] == 18'd0)),
    .low_bhs              (bhs_left),
    .dl_header_done       (dl_header_done),
    .dl_header_lane       (dl_header_lane),
    .end_after            (end_after),
    .start_zero           (dl_start & (dl_start_lane == 4'd0) & ~dl_resync_lane_valid),
    .fresh                (fresh),
    .data_ok              (data_ok),
    .up_to_end            (up_to_end)
  );

  // POINTER AT THE PDU END
  // The countdown must equal the PDU end less the count, so the countdown plus the count must
  // equal the PDU end, which is 0 where the PDU does not end in the word.
  assign pdu_end_n = ~({5{dl_end}} & end_after);

  eco_b_end_check u_end_check (
    .marker_countdown (marker_countdown),
    .count            (dl_count),
    .pdu_end_n        (pdu_end_n),
    .end_differs      (end_differs)
  );

  // POINTER PAST THE WORD
  // The countdown must equal the bytes left plus the padding and data digest to come.
  assign tail = {dl_ddigest_en & live_ddigest_n, live_data_only ? pad_bytes : 2'd0};

  eco_b_live_check u_live_check (
    .marker_countdown (marker_countdown),
    .section_left_n   (section_left_n),
    .tail             (tail),
    .live_differs     (live_differs)
  );

  // MISMATCH EVENT
  eco_b_event u_event (
    .marker_valid (marker_valid),
    .fresh        (fresh),
    .data_ok      (data_ok),
    .dl_end       (dl_end),
    .up_to_end    (up_to_end),
    .end_differs  (end_differs),
    .live_differs (live_differs),
    .mismatch     (mismatch)
  );

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_valid <= 1'b0;
      ev_marker_mismatch <= 1'b0;
    end else begin
      marker_valid <= mc_valid & mc_ptr_valid & ~mc_seq_gap;
      ev_marker_mismatch <= mismatch;
    end
  end

  always_ff @(posedge word_clk) begin
    marker_pos <= mc_ptr_pos;
    marker_countdown <= pointer_countdown;
  end

endmodule
