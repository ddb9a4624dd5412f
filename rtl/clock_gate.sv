// =============================================================================
// clock_gate.sv
// Latch-based clock gate with scan test enable
// =============================================================================

module clock_gate (
  input  logic clk_i,
  input  logic enable_i,
  input  logic test_enable_i,
  output logic clk_o
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (clk_o),
    .GATE (enable_i),
    .CLK  (clk_i),
    .SCE  (test_enable_i)
  );

endmodule
