// =============================================================================
// crg.sv
// Clock muxes, resets, pad phase and scan control
// =============================================================================

module crg (
  input  logic clk,
  input  logic rst_n_i,
  input  logic test_mode_i,
  input  logic scan_mode_bit_i,
  input  logic scan_enable_i,
  input  logic spi_sck_i,
  input  logic spi_cs_n_i,
  input  logic jtag_tck_i,
  input  logic jtag_trst_n_i,

  output logic rst_n_o,
  output logic pad_en_o,
  output logic scan_mode_o,
  output logic scan_en_o,
  output logic sck_o,
  output logic sck_rst_n_o,
  output logic frame_rst_n_o,
  output logic tck_o,
  output logic tap_rst_n_o
);

  // ---------------------------------------------------------------------------
  // Scan control
  // ---------------------------------------------------------------------------

  logic scan_mode;

  assign scan_mode   = test_mode_i & scan_mode_bit_i;
  assign scan_mode_o = scan_mode;
  assign scan_en_o   = scan_enable_i & scan_mode;

  // ---------------------------------------------------------------------------
  // Test clock muxes
  // ---------------------------------------------------------------------------

  clock_mux u_sck_mux (
    .clk0_i   (spi_sck_i),
    .clk1_i   (clk),
    .select_i (scan_mode),
    .clk_o    (sck_o)
  );

  clock_mux u_tck_mux (
    .clk0_i   (jtag_tck_i),
    .clk1_i   (clk),
    .select_i (scan_mode),
    .clk_o    (tck_o)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_i  (rst_n_i),
    .bypass_i (scan_mode),
    .rst_n_o  (rst_n_o)
  );

  // SPI handshake and frame logic
  assign sck_rst_n_o   = rst_n_i;
  assign frame_rst_n_o = rst_n_i & (~spi_cs_n_i | scan_mode);

  // The TAP ignores rst_n outside scan mode, as IEEE 1149.1 requires. Its
  // release is not synchronized, so the TAP follows the first TCK edge after
  // jtag_trst_n rises. The JTAG protocol keeps TCK low around that release.
  assign tap_rst_n_o = jtag_trst_n_i & (rst_n_i | ~scan_mode);

  // ---------------------------------------------------------------------------
  // Pad phase
  // ---------------------------------------------------------------------------

  logic [1:0] phase_q;
  logic       pad_en_q;

  always_ff @(posedge clk or negedge rst_n_o) begin
    if (!rst_n_o) begin
      phase_q  <= 2'd0;
      pad_en_q <= 1'b0;
    end else begin
      phase_q  <= phase_q + 2'd1;
      pad_en_q <= (phase_q == 2'd2);
    end
  end

  assign pad_en_o = pad_en_q;

endmodule
