// =============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// =============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam logic [3:0] SCAN_MODE = 4'h2;

  logic        clk          = 1'b0;
  logic        rst_n        = 1'b1;
  logic        test_mode    = 1'b1;
  logic [15:0] adc_data     = 16'h0100;
  logic        spi_sck      = 1'b0;
  logic        spi_cs_n     = 1'b1;
  logic        spi_mosi     = 1'b0;
  logic        gate_enable  = 1'b0;
  logic [1:0]  gate_fault_n = 2'b11;
  logic        enc_a        = 1'b0;
  logic        enc_b        = 1'b0;
  logic        enc_z        = 1'b0;

  wire        jtag_tck;
  wire        jtag_tms;
  wire        jtag_tdi;
  wire        jtag_trst_n;
  wire        jtag_tdo;
  wire        adc_convst;
  wire [1:0]  adc_rd_n;
  wire        spi_miso;
  wire [11:0] gate_out;
  wire        status_irq_n;
  wire        status_run;
  wire        status_trip;
  wire        status_sync;
  wire        status_capture;

  blumenau_chip dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .adc_data       (adc_data),
    .adc_convst     (adc_convst),
    .adc_rd_n       (adc_rd_n),
    .spi_sck        (spi_sck),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .jtag_tck       (jtag_tck),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tdo       (jtag_tdo),
    .gate_out       (gate_out),
    .gate_enable    (gate_enable),
    .gate_fault_n   (gate_fault_n),
    .enc_a          (enc_a),
    .enc_b          (enc_b),
    .enc_z          (enc_z),
    .status_irq_n   (status_irq_n),
    .status_run     (status_run),
    .status_trip    (status_trip),
    .status_sync    (status_sync),
    .status_capture (status_capture)
  );

  tap_tester u_tap (
    .tck    (jtag_tck),
    .tms    (jtag_tms),
    .tdi    (jtag_tdi),
    .trst_n (jtag_trst_n),
    .tdo    (jtag_tdo)
  );

  // ---------------------------------------------------------------------------
  // Scan entry and shift
  // ---------------------------------------------------------------------------

  int          cycles;
  logic [31:0] stream = 32'h2545_f491;
  logic [63:0] ignored;

  // Each 40 ns tester cycle drives the chain inputs at its start, strobes
  // the chain outputs at 5 ns and pulses clk from 10 ns to 30 ns.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: no +cycles given");
      $finish;
    end

    u_tap.reset_tap();
    u_tap.load_instruction(SCAN_MODE);
    u_tap.shift_data(1, 64'd1, ignored);
    #100;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      stream = stream ^ (stream << 13);
      stream = stream ^ (stream >> 17);
      stream = stream ^ (stream << 5);
      adc_data[7:0] = stream[7:0];
      #5;
      $display("shift %0d %b %b", cycle, adc_data[7:0], gate_out);
      #5;
      clk = 1'b1;
      #20;
      clk = 1'b0;
      #10;
    end

    $display("shift done");
    $finish;
  end

endmodule
