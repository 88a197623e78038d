// Integrated clock gate with a test enable.
module ddp_clock_gate
  import ddp_pkg::*;
(
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_gate (
    .GCLK (gclk),
    .GATE (en),
    .SCE  (test_en),
    .CLK  (clk)
  );

endmodule
