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

  logic [15:0]  run_start;
  logic [15:0]  run_end;
  logic [15:0]  keep_end;
  logic [7:0]   run_length;             // one-hot, bit k-1 for a run of k lanes
  logic [15:0]  after_start;
  logic [3:0]   mark_first;
  logic [3:0]   mark_count;
  logic [4:0]   lane_count;
  logic         run_of_four;
  logic [127:0] packed_data;
  logic [4:0]   packed_count;

  logic         copy_first;
  logic         copy_second;
  logic [31:0]  pointer_first;
  logic [1:0]   second_lane;
  logic [31:0]  pointer_second;
  logic [31:0]  pointer;
  logic         output_clk;

  // RUN EDGES
  // Kept lanes are contiguous from lane 0 and the marker lanes form one run,
  // so the word keeps the lanes below the run and those above it. One-hot
  // edges of the run give its start and length in two gate levels.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      run_start[i] = in_mark[i] & ((i == 0) || !in_mark[i - 1]);
      run_end[i] = in_mark[i] & ((i == 15) || !in_mark[i + 1]);
      keep_end[i] = in_keep[i] & ((i == 15) || !in_keep[i + 1]);
    end
  end

  always_comb begin
    run_length = 8'd0;
    for (int k = 1; k <= 8; k++) begin
      for (int i = 0; i + k <= 16; i++) begin
        run_length[k - 1] = run_length[k - 1] | (run_start[i] & run_end[i + k - 1]);
      end
    end
  end

  always_comb begin
    mark_first = 4'd0;
    lane_count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (run_start[i]) begin
        mark_first = mark_first | 4'(i);
      end
      if (keep_end[i]) begin
        lane_count = lane_count | 5'(i + 1);
      end
      after_start[i] = (in_mark & 16'((32'd2 << i) - 32'd1)) != 16'd0;
    end
  end

  assign mark_count[0] = run_length[0] | run_length[2] | run_length[4] | run_length[6];
  assign mark_count[1] = run_length[1] | run_length[2] | run_length[5] | run_length[6];
  assign mark_count[2] = run_length[3] | run_length[4] | run_length[5] | run_length[6];
  assign mark_count[3] = run_length[7];

  // PACK
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      packed_data[8*j +: 8] = after_start[j] ? 8'd0 : in_data[8*j +: 8];
      for (int k = 1; k <= 8; k++) begin
        if (j + k < 16) begin
          if (after_start[j] && run_length[k - 1]) begin
            packed_data[8*j +: 8] = packed_data[8*j +: 8] | in_data[8*(j + k) +: 8];
          end
        end
      end
    end
  end

  assign packed_count = lane_count - {1'b0, mark_count};

  // POINTER EXTRACTION
  // The first copy is used where it lies whole in this word. The second copy
  // is used only where the first was cut by the word boundary before it, so
  // a marker yields one pointer. A first copy spread over three words (a
  // segment of under four bytes inside it) yields none.
  always_comb begin
    run_of_four = 1'b0;
    for (int i = 0; i < 13; i++) begin
      run_of_four = run_of_four | (in_mark[i] & in_mark[i + 3]);
    end
  end

  assign copy_first = (in_mark_index == 3'd0) & run_of_four;
  assign copy_second = ((in_mark_index == 3'd1) & in_mark[6]) |
                       ((in_mark_index == 3'd2) & in_mark[5]) |
                       ((in_mark_index == 3'd3) & in_mark[4]) |
                       ((in_mark_index == 3'd4) & in_mark[3]);
  // The first marker lane is one-hot on the edge of the run, which selects
  // the first copy without an encoder in the path.
  always_comb begin
    pointer_first = 32'd0;
    for (int i = 0; i < 13; i++) begin
      if (in_mark[i] && (i == 0 || !in_mark[i - 1])) begin
        pointer_first = pointer_first | {in_data[8*i +: 8], in_data[8*(i + 1) +: 8],
                                         in_data[8*(i + 2) +: 8], in_data[8*(i + 3) +: 8]};
      end
    end
  end

  always_comb begin
    case (in_mark_index)
      3'd1: second_lane = 2'd3;
      3'd2: second_lane = 2'd2;
      3'd4: second_lane = 2'd0;
      default: second_lane = 2'd1;
    endcase
    pointer_second = 32'd0;
    for (int i = 0; i < 4; i++) begin
      if (second_lane == 2'(i)) begin
        pointer_second = {in_data[8*i +: 8], in_data[8*(i + 1) +: 8],
                          in_data[8*(i + 2) +: 8], in_data[8*(i + 3) +: 8]};
      end
    end
  end

  assign pointer = (in_mark_index == 3'd0) ? pointer_first : pointer_second;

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
