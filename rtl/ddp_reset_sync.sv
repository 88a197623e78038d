// Reset synchronizer, asserted asynchronously and released on the clock.
module ddp_reset_sync
  import ddp_pkg::*;
(
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // The tester drives reset straight from the pin during scan.
  assign rst_n_out = test_mode ? rst_n_in : second;

endmodule
