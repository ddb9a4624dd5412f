// =============================================================================
// mbist_netlist_tb.sv
// MBIST run through the TAP on the netlist
// =============================================================================

`timescale 1ns/10ps

module mbist_netlist_tb;

  localparam int         LANES      = 4;
  localparam int         MBIST_BITS = LANES + 13;
  localparam logic [3:0] MBIST      = 4'h3;
  localparam realtime    POLL       = 10000.0;
  localparam int         POLLS      = 40;

  logic        clk          = 1'b0;
  logic        rst_n        = 1'b0;
  logic        test_mode    = 1'b0;
  logic [15:0] adc_data     = 16'h0000;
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

  always #3.75 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  logic [63:0] result;

  task automatic report(input string label);
    $display("mbist %s done %b pass %b refused %b fail_mask %b first_fail %0d", label,
             result[1], result[2], result[3], result[LANES+8:4], result[LANES+12:LANES+9]);
  endtask

  initial begin
    fork
      begin
        #100;
        rst_n = 1'b1;
      end
      u_tap.reset_tap();
    join

    // The start level is seen low first, then raised
    u_tap.load_instruction(MBIST);
    u_tap.shift_data(MBIST_BITS, 64'd0, result);
    report("idle");
    u_tap.shift_data(MBIST_BITS, 64'd1, result);
    $display("mbist started_ns %0.1f", $realtime);

    for (int poll = 0; poll < POLLS; poll++) begin
      #(POLL);
      u_tap.shift_data(MBIST_BITS, 64'd1, result);
      if (result[1] === 1'b1) begin
        break;
      end
    end

    report("result");
    $display("mbist ended_ns %0.1f", $realtime);
    $finish;
  end

endmodule
