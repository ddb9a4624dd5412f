// =============================================================================
// xprop_tb.sv
// Unknown control outputs after reset, four-state
// =============================================================================

`timescale 1ns/10ps

module xprop_tb;

  localparam realtime RESET_LOW = 100.0;
  localparam realtime RUN_TIME  = 10000.0;
  localparam int      CONTROLS  = 22;

  logic        clk          = 1'b0;
  logic        rst_n        = 1'b0;
  logic        test_mode    = 1'b0;
  logic [15:0] adc_data     = 16'h0000;
  logic        spi_sck      = 1'b0;
  logic        spi_cs_n     = 1'b1;
  logic        spi_mosi     = 1'b0;
  logic        jtag_tck     = 1'b0;
  logic        jtag_tms     = 1'b1;
  logic        jtag_tdi     = 1'b0;
  logic        jtag_trst_n  = 1'b0;
  logic        gate_enable  = 1'b1;
  logic [1:0]  gate_fault_n = 2'b11;
  logic        enc_a        = 1'b0;
  logic        enc_b        = 1'b0;
  logic        enc_z        = 1'b0;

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

  always #3.75 clk = ~clk;
  always #20.0 spi_sck = ~spi_sck;
  always #25.0 jtag_tck = ~jtag_tck;

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  // Bits 21 and 20 are the tri-state pads, which may float but never be x
  wire [CONTROLS-1:0] controls = {jtag_tdo, spi_miso, gate_out, adc_convst, adc_rd_n,
                                  status_irq_n, status_run, status_trip, status_sync, status_capture};

  function automatic string control_name(input int index);
    if (index == 21) return "jtag_tdo";
    if (index == 20) return "spi_miso";
    if (index >= 8)  return $sformatf("gate_out[%0d]", index - 8);
    if (index == 7)  return "adc_convst";
    if (index >= 5)  return $sformatf("adc_rd_n[%0d]", index - 5);
    if (index == 4)  return "status_irq_n";
    if (index == 3)  return "status_run";
    if (index == 2)  return "status_trip";
    if (index == 1)  return "status_sync";
    return "status_capture";
  endfunction

  logic    checking = 1'b0;
  realtime first_unknown [CONTROLS];

  task automatic check_controls();
    for (int index = 0; index < CONTROLS; index++) begin
      if (controls[index] === 1'bx || (controls[index] === 1'bz && index < 20)) begin
        if (first_unknown[index] < 0) begin
          first_unknown[index] = $realtime;
        end
      end
    end
  endtask

  always @(controls) begin
    if (checking) begin
      check_controls();
    end
  end

  // ---------------------------------------------------------------------------
  // Reset and run
  // ---------------------------------------------------------------------------

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1.0;
    end

    #(RESET_LOW);
    rst_n       = 1'b1;
    jtag_trst_n = 1'b1;
    checking    = 1'b1;
    #0.1;
    check_controls();

    #(RUN_TIME);
    check_controls();

    for (int index = 0; index < CONTROLS; index++) begin
      if (first_unknown[index] >= 0) begin
        $display("xprop unknown %s %0.2f", control_name(index), first_unknown[index]);
      end
    end
    $display("xprop checked %0d outputs from %0.1f ns to %0.1f ns", CONTROLS, RESET_LOW, $realtime);
    $display("xprop values %b", controls);
    $finish;
  end

endmodule
