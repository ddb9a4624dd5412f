// =============================================================================
// sram_macro_model.sv
// Single-port SRAM with BIST port and fault injection
// =============================================================================

`timescale 1ns/1ps

module sram_macro_model #(
  parameter int WIDTH = 64
) (
  input  logic             clock,
  input  logic             enable,
  input  logic             write_enable,
  input  logic             read_enable,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] bit_mask,
  input  logic             delay_setting,
  output logic [WIDTH-1:0] read_data,
  input  logic             bist_clock,
  input  logic             bist_select,
  input  logic             bist_enable,
  input  logic             bist_write_enable,
  input  logic             bist_read_enable,
  input  logic [7:0]       bist_address,
  input  logic [WIDTH-1:0] bist_write_data,
  input  logic [WIDTH-1:0] bist_bit_mask
);

  logic [WIDTH-1:0] memory [256];
  string            path;

  logic previous_select;
  logic previous_operation;
  bit   delay_reported;

  // power-up contents
  initial begin
    path = $sformatf("%m");
    bench_fault_pkg::register_macro(path);
    for (int word = 0; word < 256; word++)
      memory[word] = WIDTH'({$urandom, $urandom});
    read_data = WIDTH'({$urandom, $urandom});
    previous_select = 0;
    previous_operation = 0;
    delay_reported = 0;
  end

  function automatic logic [WIDTH-1:0] faulty(int word, logic [WIDTH-1:0] value);
    if (bench_fault_pkg::faults.size() == 0)
      return value;
    return WIDTH'(bench_fault_pkg::apply(path, word, 64'(value)));
  endfunction

  task automatic operate(logic men, logic wen, logic ren, logic [7:0] word,
                         logic [WIDTH-1:0] data, logic [WIDTH-1:0] mask);
    logic [WIDTH-1:0] stored;
    if (!men)
      return;
    stored = memory[word];
    if (wen) begin
      stored = faulty(word, (stored & ~mask) | (data & mask));
      memory[word] = stored;
    end
    if (ren)
      read_data <= faulty(word, stored);
  endtask

  // functional port
  always @(posedge clock)
    if (!bist_select) begin
      operate(enable, write_enable, read_enable, address, write_data, bit_mask);
      if (enable && (write_enable || read_enable))
        bench_fault_pkg::count_access(path, write_enable);
    end

  // BIST port
  always @(posedge bist_clock)
    if (bist_select) begin
      operate(bist_enable, bist_write_enable, bist_read_enable, bist_address, bist_write_data, bist_bit_mask);
      if (bist_enable && (bist_write_enable || bist_read_enable))
        bench_fault_pkg::bist_operations++;
    end

  // Usage rules of the macro. Both ports stay idle in the cycle before and the
  // cycle after a change of the BIST select, and the delay setting is tied high.
  // The asynchronous rst_n may cut an access short, so a change next to it is
  // left out, as is any change before the resets have acted.
  always @(posedge clock) begin
    automatic logic operation;
    automatic bit   near_reset = bench_pkg::cycle - bench_pkg::reset_cycle <= 2;
    automatic bit   armed = bench_pkg::checks_armed() && !near_reset;
    operation = (enable && (write_enable || read_enable))
             || (bist_enable && (bist_write_enable || bist_read_enable));
    if (bist_select !== previous_select && (operation || previous_operation) && armed)
      bench_pkg::fail($sformatf("%s: access next to a change of A_BIST_EN", path));
    if (delay_setting !== 1'b1 && !delay_reported) begin
      bench_pkg::fail($sformatf("%s: A_DLY is not tied high", path));
      delay_reported = 1;
    end
    previous_select <= bist_select;
    previous_operation <= operation;
  end

endmodule
