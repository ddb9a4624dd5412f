// =============================================================================
// clock_mux.sv
// Two-input clock multiplexer cell
// =============================================================================

module clock_mux (
  input  logic clk0_i,
  input  logic clk1_i,
  input  logic select_i,
  output logic clk_o
);

  sg13g2_mux2_1 u_cell (
    .X  (clk_o),
    .A0 (clk0_i),
    .A1 (clk1_i),
    .S  (select_i)
  );

endmodule
