// =============================================================================
// scan_out_buf.sv
// Kept buffer at the end of a scan chain
// =============================================================================

module scan_out_buf (
  input  logic chain_i,
  output logic chain_o
);

  sg13g2_buf_1 u_cell (
    .A (chain_i),
    .X (chain_o)
  );

endmodule
