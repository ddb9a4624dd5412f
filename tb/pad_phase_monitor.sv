// =============================================================================
// pad_phase_monitor.sv
// Pad outputs change only on the pad phase edge
// =============================================================================

`timescale 1ns/1ps

// The ADC data, ADC control, gate and status pads are timed as four-cycle
// paths. This monitor is the bench assertion behind those multicycle paths.
// Every change of the pad outputs must fall on the same one of four clk edges,
// learnt from the first change after each reset.
module pad_phase_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        adc_convst,
  input logic [1:0]  adc_rd_n,
  input logic [11:0] gate_out,
  input logic        status_irq_n,
  input logic        status_run,
  input logic        status_trip,
  input logic        status_sync,
  input logic        status_capture
);

  logic [19:0] previous = 0;
  bit          learnt = 0;
  int          residue = 0;
  bit          in_reset = 1;
  int          changes = 0;

  wire [19:0] outputs = {status_irq_n, status_run, status_trip, status_sync, status_capture,
                         adc_convst, adc_rd_n, gate_out};

  always @(negedge clk) begin
    automatic longint cycle = bench_pkg::cycle;

    // rst_n switches the gates off asynchronously, and scan mode drives chain
    // outputs on them
    if (!rst_n || !bench_pkg::checks_armed()) begin
      in_reset = 1;
      learnt = 0;
    end
    else if (in_reset)
      in_reset = 0;
    else if (outputs !== previous) begin
      changes++;
      if (!learnt) begin
        learnt = 1;
        residue = int'(cycle % 4);
      end
      else if (int'(cycle % 4) != residue)
        bench_pkg::fail($sformatf("pad outputs changed off the pad phase (cycle %0d, phase %0d of 4, bits 0x%05h)",
                                  cycle, (cycle - residue) % 4, outputs ^ previous));
    end
    previous = outputs;
  end

endmodule
