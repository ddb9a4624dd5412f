// =============================================================================
// bench_pkg.sv
// Shared testbench state, error reporting and case files
// =============================================================================

`timescale 1ns/1ps

package bench_pkg;

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------

  localparam int ERROR_LIMIT = 20;

  int error_count = 0;
  int check_count = 0;

  // The checks are static class methods so that the simulator compiles them
  // once, not at every call
  class report;

    static function void fail(string message);
      error_count++;
      $display("ERROR %0.1f ns: %s", $realtime, message);
      if (error_count >= ERROR_LIMIT) begin
        $display("BENCH FAIL after %0d errors", error_count);
        $finish;
      end
    endfunction

    static function void check(bit condition, string message);
      check_count++;
      if (!condition)
        fail(message);
    endfunction

    static function void equal(longint unsigned seen, longint unsigned expected, string what);
      check_count++;
      if (seen != expected)
        fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
    endfunction

  endclass

  function automatic void fail(string message);
    report::fail(message);
  endfunction

  function automatic void check(bit condition, string message);
    report::check(condition, message);
  endfunction

  function automatic void check_equal(longint unsigned seen, longint unsigned expected, string what);
    report::equal(seen, expected, what);
  endfunction

  // ---------------------------------------------------------------------------
  // Clock cycle count and settings the monitors share
  // ---------------------------------------------------------------------------

  // cycle is the number of the latest rising clk edge
  longint cycle = 0;

  // cycle at which rst_n last went low, and its level
  longint reset_cycle = -10;
  bit     reset_low = 1;
  bit     powered = 0;
  bit     test_mode_on = 0;

  int conv = 34;
  int period = 316;
  int deadtime = 2;
  int minpulse = 2;

  // cycle of the edge that registers the last ADC word, per conversion
  localparam int MAX_SAMPLES = 200;
  longint last_word_cycle [MAX_SAMPLES];
  int conversion_count = 0;

  // The checks rest until rst_n and jtag_trst_n have both been applied and
  // released. Scan mode shifts the chains from clk and leaves every flop
  // undefined, so they rest again from its start until the resets after it.
  function automatic bit checks_armed();
    return powered && !test_mode_on;
  endfunction

  // The pin monitors also rest around each rst_n, which cuts strobes and
  // pulses short
  function automatic bit monitors_on();
    return checks_armed() && !reset_low && cycle - reset_cycle > 2;
  endfunction

  // ---------------------------------------------------------------------------
  // Case data from tests/cases/<case>
  // ---------------------------------------------------------------------------

  logic [63:0] candidate_words [256];
  logic [31:0] duty_words [256];
  logic [31:0] sincos_words [256];
  logic [31:0] coefficient_words [128];

  int          register_count = 0;
  logic [7:0]  register_index [32];
  logic [31:0] register_value [32];

  int          sample_total = 0;
  logic [15:0] adc_words [MAX_SAMPLES][7];
  int          transitions [MAX_SAMPLES];
  int          force_overrun [MAX_SAMPLES];

  logic [63:0] capture_state [MAX_SAMPLES];
  logic [63:0] capture_decision [MAX_SAMPLES];
  logic [63:0] applied_increment [MAX_SAMPLES];
  int          leg_start [MAX_SAMPLES][6];
  int          leg_end [MAX_SAMPLES][6];
  int          flags [MAX_SAMPLES];

  bit          case_loaded = 0;

  localparam int FLAG_DISCARDED = 1;
  localparam int FLAG_TRIP = 2;

  // ---------------------------------------------------------------------------
  // Hex line parsing
  // ---------------------------------------------------------------------------

  function automatic int hex_value(byte character);
    if (character >= "0" && character <= "9")
      return character - "0";
    if (character >= "a" && character <= "f")
      return character - "a" + 10;
    if (character >= "A" && character <= "F")
      return character - "A" + 10;
    return -1;
  endfunction

  // Digits of one data line, with spaces and separators left out. Comment and
  // empty lines give an empty string.
  function automatic string line_digits(string line);
    string digits = "";
    for (int position = 0; position < line.len(); position++) begin
      byte character = line.getc(position);
      if (character == "/" && position + 1 < line.len() && line.getc(position + 1) == "/")
        break;
      if (hex_value(character) >= 0)
        digits = {digits, string'(character)};
    end
    return digits;
  endfunction

  function automatic logic [63:0] field(string digits, int first, int count);
    logic [63:0] value = 0;
    for (int position = first; position < first + count; position++)
      value = (value << 4) | 64'(hex_value(digits.getc(position)));
    return value;
  endfunction

  // Reads the data lines of one file, each of exactly width digits
  task automatic read_lines(string path, int width, int maximum, output string lines [$]);
    int    handle;
    string line;
    string digits;

    lines = {};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0)
        break;
      digits = line_digits(line);
      if (digits.len() == 0)
        continue;
      if (digits.len() != width) begin
        fail($sformatf("%s: line of %0d digits, %0d expected: %s", path, digits.len(), width, line));
        continue;
      end
      if (lines.size() >= maximum) begin
        fail($sformatf("%s: more than %0d lines", path, maximum));
        break;
      end
      lines.push_back(digits);
    end
    $fclose(handle);
  endtask

  // ---------------------------------------------------------------------------
  // Case loading
  // ---------------------------------------------------------------------------

  task automatic load_case(string directory);
    string lines [$];

    read_lines({directory, "/cand.hex"}, 16, 256, lines);
    check(lines.size() == 256, "cand.hex has 256 lines");
    foreach (lines[index])
      candidate_words[index] = field(lines[index], 0, 16);

    read_lines({directory, "/duty.hex"}, 8, 256, lines);
    check(lines.size() == 256, "duty.hex has 256 lines");
    foreach (lines[index])
      duty_words[index] = 32'(field(lines[index], 0, 8));

    read_lines({directory, "/sincos.hex"}, 8, 256, lines);
    check(lines.size() == 256, "sincos.hex has 256 lines");
    foreach (lines[index])
      sincos_words[index] = 32'(field(lines[index], 0, 8));

    read_lines({directory, "/coef.hex"}, 8, 128, lines);
    check(lines.size() == 128, "coef.hex has 128 lines");
    foreach (lines[index])
      coefficient_words[index] = 32'(field(lines[index], 0, 8));

    read_lines({directory, "/regs.hex"}, 10, 32, lines);
    check(lines.size() > 0, "regs.hex has register lines");
    register_count = lines.size();
    foreach (lines[index]) begin
      register_index[index] = 8'(field(lines[index], 0, 2));
      register_value[index] = 32'(field(lines[index], 2, 8));
    end

    // ADC words, encoder transitions, FORCE_OVERRUN
    read_lines({directory, "/samples.hex"}, 33, MAX_SAMPLES, lines);
    sample_total = lines.size();
    check(sample_total > 0, "samples.hex has samples");
    foreach (lines[index]) begin
      for (int slot = 0; slot < 7; slot++)
        adc_words[index][slot] = 16'(field(lines[index], 4 * slot, 4));
      transitions[index] = int'($signed(16'(field(lines[index], 28, 4))));
      force_overrun[index] = int'(field(lines[index], 32, 1));
    end

    // capture words, applied increment, leg intervals, flags
    read_lines({directory, "/expect.hex"}, 97, MAX_SAMPLES, lines);
    check_equal(lines.size(), sample_total, "expect.hex lines against samples.hex lines");
    foreach (lines[index]) begin
      capture_state[index] = field(lines[index], 0, 16);
      capture_decision[index] = field(lines[index], 16, 16);
      applied_increment[index] = field(lines[index], 32, 16);
      for (int leg = 0; leg < 6; leg++) begin
        leg_start[index][leg] = int'(field(lines[index], 48 + 8 * leg, 4));
        leg_end[index][leg] = int'(field(lines[index], 52 + 8 * leg, 4));
      end
      flags[index] = int'(field(lines[index], 96, 1));
    end

    case_loaded = 1;
    $display("case %s: %0d samples, %0d register writes", directory, sample_total, register_count);
  endtask

  // ---------------------------------------------------------------------------
  // Figures of the specification
  // ---------------------------------------------------------------------------

  function automatic int evaluation_cycles(int lanes);
    return 64 * ((64 + lanes - 1) / lanes);
  endfunction

  function automatic int latency_bound(int lanes);
    return evaluation_cycles(lanes) + 76;
  endfunction

  function automatic int period_minimum(int conversion, int lanes);
    return conversion + 7 + latency_bound(lanes) / 4;
  endfunction

endpackage
