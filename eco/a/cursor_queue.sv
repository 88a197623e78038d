// Completing-cursor bit of ECO a in the delineator's cursor write queue and header save memory.
module eco_a_cursor_queue #(
  parameter logic SELECT_FOUND = 1'b0,
  parameter logic SELECT_INVERTED = 1'b0
) (
  input  logic [1:0]   queue_clk,
  input  logic         cursor_wb_completes,
  input  logic         cursor_queue_head,
  input  logic         select_tap,           // the queue drives the write data
  input  logic         history_write_ready_tap,
  input  logic         cursor_write_ready_tap,
  input  logic         wdata_base,           // bit 49 of the base's write data, 0 where the queue drives it
  output logic         wdata
);

  logic [1:0]   completes;
  logic         select;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge queue_clk[e]) begin
      completes[e] <= cursor_wb_completes;
    end
  end

  assign select = SELECT_FOUND ? (select_tap ^ SELECT_INVERTED) : (~history_write_ready_tap & cursor_write_ready_tap);
  assign wdata = wdata_base | (select & completes[cursor_queue_head]);

endmodule
