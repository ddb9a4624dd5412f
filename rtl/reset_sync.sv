// =============================================================================
// reset_sync.sv
// Reset synchronizer with scan-mode bypass
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_i,
  input  logic bypass_i,
  output logic rst_n_o
);

  logic release_sync;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n_i),
    .d_i   (1'b1),
    .q_o   (release_sync)
  );

  // Scan mode hands the reset pin straight through so the tester controls it
  assign rst_n_o = bypass_i ? rst_n_i : release_sync;

endmodule
