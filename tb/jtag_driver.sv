// =============================================================================
// jtag_driver.sv
// IEEE 1149.1 tester at 20 MHz
// =============================================================================

`timescale 1ns/1ps

// Requests posted in the host package are TMS and TDI sequences, served one
// at a time by the process at the end of this module.
module jtag_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  wire  tdo
);

  import bench_host_pkg::*;

  real half_period_ns = 25.0;

  realtime last_fall = 0.0;
  realtime last_reset_fall = -1.0;

  initial begin
    tck = 0;
    tms = 1;
    tdi = 0;
    trst_n = 0;
  end

  // ---------------------------------------------------------------------------
  // TDO timing
  // ---------------------------------------------------------------------------

  always @(negedge tck)
    last_fall = $realtime;

  always @(negedge trst_n)
    last_reset_fall = $realtime;

  // The pad changes only on a falling TCK edge, apart from its asynchronous
  // release by jtag_trst_n
  always @(tdo)
    if (bench_pkg::checks_armed() && trst_n && $realtime != last_fall && $realtime != last_reset_fall)
      bench_pkg::fail($sformatf("jtag_tdo changed to %b away from a falling jtag_tck edge", tdo));

  // ---------------------------------------------------------------------------
  // Request server
  // ---------------------------------------------------------------------------

  // Each TCK period sets TMS and TDI after the falling edge and strobes TDO
  // just before the next falling edge, one period after its launch.
  initial begin
    forever begin
      wait (jtag_requested > jtag_completed);
      if (jtag_operation == JTAG_RESET) begin
        trst_n = 0;
        #(jtag_low_ns);
        trst_n = 1;
      end
      else begin
        jtag_tdo_bits = 0;
        for (int position = 0; position < jtag_count; position++) begin
          tms = jtag_tms_bits[position];
          tdi = jtag_tdi_bits[position];
          #(half_period_ns);
          tck = 1;
          #(half_period_ns);
          jtag_tdo_bits[position] = tdo;
          tck = 0;
        end
      end
      jtag_completed++;
    end
  end

endmodule
