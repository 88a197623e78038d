// Marker byte removal and marker pointer extraction.
module ddp_marker_compactor
  import ddp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // FROM INTAKE
  input  logic         in_valid,
  input  logic [5:0]   in_conn,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic         in_change,
  input  logic [15:0]  in_mark,
  input  logic [2:0]   in_mark_index,
  input  logic         in_hdigest_en,
  input  logic         in_ddigest_en,
  input  logic         in_marker_en,
  input  logic         in_seq_gap,

  // TO DELINEATOR
  output logic         mc_valid,
  output logic [5:0]   mc_conn,
  output logic         mc_sop,
  output logic         mc_eop,
  output logic         mc_change,
  output logic [127:0] mc_data,
  output logic [4:0]   mc_count,
  output logic         mc_ptr_valid,
  output logic [31:0]  mc_ptr,
  output logic [4:0]   mc_ptr_pos,
  output logic         mc_hdigest_en,
  output logic         mc_ddigest_en,
  output logic         mc_marker_en,
  output logic         mc_seq_gap
);

  logic [4:0]   lane_count;
  logic [3:0]   mark_count;
  logic [3:0]   mark_first;
  logic         marked;
  logic [127:0] shifted;
  logic [127:0] packed_data;
  logic [4:0]   packed_count;

  logic         copy_first;
  logic         copy_second;
  logic [3:0]   copy_lane;
  logic [31:0]  pointer;
  logic         output_clk;

  // LANE COUNTS
  // Kept lanes are contiguous from lane 0 and the marker lanes form one run,
  // so the word keeps lanes below the run and the lanes above it.
  always_comb begin
    lane_count = 5'd0;
    mark_count = 4'd0;
    mark_first = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (in_mark[i]) begin
        mark_first = 4'(i);
      end
    end
    for (int i = 0; i < 16; i++) begin
      mark_count = mark_count + {3'd0, in_mark[i]};
      if (in_keep[i]) begin
        lane_count = 5'(i + 1);
      end
    end
  end

  assign marked = in_mark != 16'd0;

  // PACK
  assign shifted = in_data >> {mark_count, 3'b000};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (!marked || 4'(i) < mark_first) begin
        packed_data[8*i +: 8] = in_data[8*i +: 8];
      end else begin
        packed_data[8*i +: 8] = shifted[8*i +: 8];
      end
    end
  end

  assign packed_count = lane_count - {1'b0, mark_count};

  // POINTER EXTRACTION
  // The first copy is used where it lies whole in this word. The second copy
  // is used only where the first was cut by the word boundary before it, so
  // a marker yields one pointer. A first copy spread over three words (a
  // segment of under four bytes inside it) yields none.
  assign copy_first = marked & (in_mark_index == 3'd0) & (mark_count >= 4'd4);
  assign copy_second = marked & (in_mark_index != 3'd0) & (in_mark_index <= 3'd3) &
                       ({1'b0, in_mark_index} + mark_count >= 4'd8);
  assign copy_lane = copy_first ? mark_first : 4'(3'd4 - in_mark_index);

  always_comb begin
    pointer = 32'd0;
    for (int i = 0; i < 16; i++) begin
      if (copy_lane == 4'(i)) begin
        for (int k = 0; k < 4; k++) begin
          if (i + k < 16) begin
            pointer[31 - 8*k -: 8] = in_data[8*(i + k) +: 8];
          end
        end
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mc_valid <= 1'b0;
    end else begin
      mc_valid <= in_valid;
    end
  end

  ddp_clock_gate u_output_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (test_mode),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    mc_conn <= in_conn;
    mc_sop <= in_sop;
    mc_eop <= in_eop;
    mc_change <= in_change;
    mc_data <= packed_data;
    mc_count <= packed_count;
    mc_ptr_valid <= copy_first | copy_second;
    mc_ptr <= pointer;
    mc_ptr_pos <= {1'b0, mark_first};
    mc_hdigest_en <= in_hdigest_en;
    mc_ddigest_en <= in_ddigest_en;
    mc_marker_en <= in_marker_en;
    mc_seq_gap <= in_seq_gap;
  end

endmodule
