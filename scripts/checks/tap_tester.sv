// =============================================================================
// tap_tester.sv
// JTAG tester tasks at 20 MHz for the checks
// =============================================================================

`timescale 1ns/10ps

module tap_tester (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  wire  tdo
);

  localparam realtime HALF_PERIOD = 25.0;
  localparam realtime RESET_LOW   = 100.0;

  initial begin
    tck    = 1'b0;
    tms    = 1'b1;
    tdi    = 1'b0;
    trst_n = 1'b0;
  end

  // TDO is strobed just before the rising edge, half a period after the TAP
  // launched it on the falling edge.
  task automatic clock_tap(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(HALF_PERIOD);
    tdo_value = tdo;
    tck = 1'b1;
    #(HALF_PERIOD);
    tck = 1'b0;
  endtask

  task automatic step(input logic tms_value);
    logic ignored;
    clock_tap(tms_value, 1'b0, ignored);
  endtask

  // Reset into Run-Test/Idle
  task automatic reset_tap();
    trst_n = 1'b0;
    #(RESET_LOW);
    trst_n = 1'b1;
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  // Instruction, LSB first
  task automatic load_instruction(input logic [3:0] instruction);
    logic ignored;
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int position = 0; position < 4; position++) begin
      clock_tap(position == 3, instruction[position], ignored);
    end
    step(1'b1);
    step(1'b0);
  endtask

  // Data register, bit 0 first
  task automatic shift_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int position = 0; position < length; position++) begin
      clock_tap(position == length - 1, data_in[position], bit_out);
      data_out[position] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

endmodule
