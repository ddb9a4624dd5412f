// =============================================================================
// bench_host_pkg.sv
// Host accesses over SPI and JTAG
// =============================================================================

`timescale 1ns/1ps

// The accesses are static class methods, which the simulator compiles once
// instead of expanding them at every call. The SPI master and the JTAG driver
// serve the requests posted here.
package bench_host_pkg;

  import bench_pkg::*;

  typedef logic [63:0] word_queue_t [$];

  // ===========================================================================
  // Address map
  // ===========================================================================

  localparam int TARGET_REGISTERS = 0;
  localparam int TARGET_CANDIDATES = 1;
  localparam int TARGET_COEFFICIENTS = 2;
  localparam int TARGET_SINCOS = 3;
  localparam int TARGET_DUTY = 4;
  localparam int TARGET_CAPTURE = 5;

  localparam int REG_ID = 'h00;
  localparam int REG_CTRL = 'h01;
  localparam int REG_STATUS = 'h02;
  localparam int REG_IRQ_ENABLE = 'h03;
  localparam int REG_PERIOD = 'h04;
  localparam int REG_CONV = 'h05;
  localparam int REG_DEADTIME = 'h06;
  localparam int REG_MINPULSE = 'h07;
  localparam int REG_ENC_CTRL = 'h08;
  localparam int REG_ANGLE_STEP = 'h09;
  localparam int REG_ANGLE_OFFSET = 'h0A;
  localparam int REG_POSITION = 'h0B;
  localparam int REG_ANGLE = 'h0C;
  localparam int REG_SPEED = 'h0D;
  localparam int REG_DECISION = 'h0E;
  localparam int REG_COST = 'h0F;
  localparam int REG_SAMPLE_COUNT = 'h10;
  localparam int REG_EVAL_CYCLES = 'h11;
  localparam int REGISTER_TOTAL = 'h12;

  localparam logic [31:0] CTRL_RUN = 32'h01;
  localparam logic [31:0] CTRL_CAPTURE_EN = 32'h02;
  localparam logic [31:0] CTRL_SWAP = 32'h04;
  localparam logic [31:0] CTRL_TABLES_LOADED = 32'h08;
  localparam logic [31:0] CTRL_CLEAR_TRIP = 32'h10;

  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_TABLES_INVALID = 1;
  localparam int STATUS_SWAP_PENDING = 2;
  localparam int STATUS_ACTIVE_BANK = 3;
  localparam int STATUS_TRIP = 4;
  localparam int STATUS_OVERRUN = 5;
  localparam int STATUS_ERROR = 6;
  localparam int STATUS_CAPTURE_FULL = 7;
  localparam int STATUS_CAPTURE_BUFFER = 8;
  localparam int STATUS_MBIST_ACTIVE = 9;
  localparam int STATUS_ENC_ERROR = 10;
  localparam int STATUS_FAULT = 11;
  localparam int STATUS_GATE_ENABLE = 12;

  localparam logic [31:0] IRQ_SOURCES = 32'h0000_04F0;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_SCAN_MODE = 4'h2;
  localparam logic [3:0] IR_MBIST = 4'h3;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE = 32'h1B3C_6001;

  // lanes as the ID register gives them
  int lanes = 4;

  // ===========================================================================
  // Requests to the SPI master
  // ===========================================================================

  localparam int SPI_WRITE = 0;
  localparam int SPI_READ = 1;
  localparam int SPI_OPEN = 2;
  localparam int SPI_SEND = 3;
  localparam int SPI_CLOSE = 4;

  int          spi_operation = 0;
  logic [15:0] spi_address = 0;
  int          spi_count = 0;
  real         spi_high_ns = 100.0;
  word_queue_t spi_words;
  int          spi_requested = 0;
  int          spi_completed = 0;

  // ===========================================================================
  // Requests to the JTAG driver
  // ===========================================================================

  localparam int JTAG_SEQUENCE = 0;
  localparam int JTAG_RESET = 1;

  int           jtag_operation = 0;
  logic [127:0] jtag_tms_bits = 0;
  logic [127:0] jtag_tdi_bits = 0;
  logic [127:0] jtag_tdo_bits = 0;
  int           jtag_count = 0;
  real          jtag_low_ns = 100.0;
  int           jtag_requested = 0;
  int           jtag_completed = 0;

  typedef struct {
    bit          start;
    bit          done;
    bit          pass;
    bit          refused;
    logic [15:0] fail_mask;
    int          first;
  } mbist_result_t;

  class host;

    static logic [3:0] instruction = IR_IDCODE;

    static task wait_cycles(input int count);
      longint target = bench_pkg::cycle + count;
      wait (bench_pkg::cycle >= target);
    endtask

    static function logic [15:0] address(input int target, input int index);
      return {4'(target), 12'(index)};
    endfunction

    // -------------------------------------------------------------------------
    // SPI
    // -------------------------------------------------------------------------

    static task spi_request(input int kind, input logic [15:0] target_address, input int size,
                            input real high_ns, input word_queue_t data, output word_queue_t answer);
      int ticket;
      wait (spi_requested == spi_completed);
      spi_operation = kind;
      spi_address = target_address;
      spi_count = size;
      spi_high_ns = high_ns;
      spi_words = data;
      spi_requested++;
      ticket = spi_requested;
      wait (spi_completed == ticket);
      answer = spi_words;
    endtask

    static task spi_write(input logic [15:0] target_address, input word_queue_t words);
      word_queue_t answer;
      spi_request(SPI_WRITE, target_address, 0, 100.0, words, answer);
    endtask

    static task spi_read(input logic [15:0] target_address, input int count, output word_queue_t words);
      word_queue_t none;
      spi_request(SPI_READ, target_address, count, 100.0, none, words);
    endtask

    static task spi_open();
      word_queue_t none;
      word_queue_t answer;
      spi_request(SPI_OPEN, 0, 0, 0.0, none, answer);
    endtask

    static task spi_send(input logic [63:0] value, input int count);
      word_queue_t data;
      word_queue_t answer;
      data.push_back(value);
      spi_request(SPI_SEND, 0, count, 0.0, data, answer);
    endtask

    static task spi_close(input real high_ns);
      word_queue_t none;
      word_queue_t answer;
      spi_request(SPI_CLOSE, 0, 0, high_ns, none, answer);
    endtask

    // -------------------------------------------------------------------------
    // Registers and memories
    // -------------------------------------------------------------------------

    static task write_memory(input int target, input int index, input logic [63:0] value);
      word_queue_t words;
      words.push_back(value);
      spi_write(address(target, index), words);
    endtask

    static task read_memory(input int target, input int index, output logic [63:0] value);
      word_queue_t words;
      spi_read(address(target, index), 1, words);
      value = words[0];
    endtask

    static task write_register(input int index, input logic [31:0] value);
      write_memory(TARGET_REGISTERS, index, 64'(value));
    endtask

    static task read_register(input int index, output logic [31:0] value);
      logic [63:0] word;
      read_memory(TARGET_REGISTERS, index, word);
      if (word[63:32] != 0)
        fail($sformatf("register 0x%02h: bits 63..32 read 0x%08h", index, word[63:32]));
      value = word[31:0];
    endtask

    static task expect_register(input int index, input logic [31:0] mask, input logic [31:0] expected,
                                input string what);
      logic [31:0] value;
      read_register(index, value);
      check_equal(value & mask, expected & mask, what);
    endtask

    static task read_status(output logic [31:0] status);
      read_register(REG_STATUS, status);
    endtask

    // error bit as expected, then cleared
    static task expect_error(input bit expected, input string what);
      logic [31:0] status;
      read_status(status);
      check_equal(status[STATUS_ERROR], expected, {what, ": STATUS.ERROR"});
      if (status[STATUS_ERROR])
        write_register(REG_STATUS, 32'(1) << STATUS_ERROR);
    endtask

    static task expect_memory(input int target, input int index, input logic [63:0] expected, input string what);
      logic [63:0] value;
      read_memory(target, index, value);
      check_equal(value, expected, what);
    endtask

    // An access that breaks a rule is dropped, sets the error bit and reads zero
    static task expect_dropped_read(input int target, input int index, input string what);
      logic [63:0] value;
      read_memory(target, index, value);
      check_equal(value, 0, {what, ": read returns zero"});
      expect_error(1, what);
    endtask

    static task expect_dropped_write(input int target, input int index, input logic [63:0] value,
                                     input string what);
      write_memory(target, index, value);
      expect_error(1, what);
    endtask

    // -------------------------------------------------------------------------
    // TAP sequences, least significant bit first
    // -------------------------------------------------------------------------

    static task jtag_sequence(input logic [127:0] tms_bits, input logic [127:0] tdi_bits, input int count,
                              output logic [127:0] tdo_bits);
      int ticket;
      wait (jtag_requested == jtag_completed);
      jtag_operation = JTAG_SEQUENCE;
      jtag_tms_bits = tms_bits;
      jtag_tdi_bits = tdi_bits;
      jtag_count = count;
      jtag_requested++;
      ticket = jtag_requested;
      wait (jtag_completed == ticket);
      tdo_bits = jtag_tdo_bits;
    endtask

    static task jtag_reset_by_pin(input real low_ns);
      int ticket;
      wait (jtag_requested == jtag_completed);
      jtag_operation = JTAG_RESET;
      jtag_low_ns = low_ns;
      jtag_requested++;
      ticket = jtag_requested;
      wait (jtag_completed == ticket);
      instruction = IR_IDCODE;
    endtask

    static task jtag_clock_tms(input bit tms_value);
      logic [127:0] tdo_bits;
      jtag_sequence(128'(tms_value), 0, 1, tdo_bits);
    endtask

    // five ones to Test-Logic-Reset, then Run-Test/Idle
    static task jtag_reset_by_tms();
      logic [127:0] tdo_bits;
      jtag_sequence(128'h1F, 0, 6, tdo_bits);
      instruction = IR_IDCODE;
    endtask

    // Run-Test/Idle to Shift-DR
    static task jtag_enter_shift_dr();
      logic [127:0] tdo_bits;
      jtag_sequence(128'b001, 0, 3, tdo_bits);
    endtask

    // count bits in a shift state, the last one leaving it when leave is set
    static task jtag_shift(input logic [63:0] data_in, input int count, input bit leave,
                           output logic [63:0] data_out);
      logic [127:0] tdo_bits;
      jtag_sequence(leave ? (128'(1) << (count - 1)) : 128'(0), 128'(data_in), count, tdo_bits);
      data_out = tdo_bits[63:0];
    endtask

    // Exit1 through Update to Run-Test/Idle
    static task jtag_update_to_idle();
      logic [127:0] tdo_bits;
      jtag_sequence(128'b01, 0, 2, tdo_bits);
    endtask

    static task jtag_scan_dr(input logic [63:0] data_in, input int count, output logic [63:0] data_out);
      logic [127:0] tdo_bits;
      logic [127:0] tms_bits;
      tms_bits = 128'b001 | (128'(1) << (count + 2)) | (128'(1) << (count + 3));
      jtag_sequence(tms_bits, 128'(data_in) << 3, count + 5, tdo_bits);
      data_out = 64'(tdo_bits >> 3);
      if (count < 64)
        data_out &= (64'(1) << count) - 1;
    endtask

    // Run-Test/Idle to Update-DR. The sequence ends after the falling edge in
    // Update-DR, and jtag_tck rests low there until the next request.
    static task jtag_scan_dr_to_update(input logic [63:0] data_in, input int count);
      logic [127:0] tdo_bits;
      logic [127:0] tms_bits;
      tms_bits = 128'b001 | (128'(1) << (count + 2)) | (128'(1) << (count + 3));
      jtag_sequence(tms_bits, 128'(data_in) << 3, count + 4, tdo_bits);
    endtask

    static task jtag_scan_ir(input logic [3:0] code, output logic [3:0] captured);
      logic [127:0] tdo_bits;
      jtag_sequence(128'b01_1000_0011, 128'(code) << 4, 10, tdo_bits);
      captured = tdo_bits[7:4];
    endtask

    static task select_instruction(input logic [3:0] code);
      logic [3:0] captured;
      jtag_scan_ir(code, captured);
      check_equal(captured, 4'b0001, "IR capture value");
      instruction = code;
    endtask

    // -------------------------------------------------------------------------
    // MBIST through the TAP
    // -------------------------------------------------------------------------

    static function mbist_result_t decode_mbist(logic [63:0] data);
      mbist_result_t result;
      result.start = data[0];
      result.done = data[1];
      result.pass = data[2];
      result.refused = data[3];
      result.fail_mask = 16'((data >> 4) & ((64'(1) << (lanes + 5)) - 1));
      result.first = int'((data >> (lanes + 9)) & 64'hF);
      return result;
    endfunction

    // Capture-DR gives the results, Update-DR takes the start level
    static task mbist_scan(input bit start_level, output mbist_result_t result);
      logic [63:0] data;
      if (instruction != IR_MBIST)
        select_instruction(IR_MBIST);
      jtag_scan_dr(64'(start_level), lanes + 13, data);
      result = decode_mbist(data);
    endtask

    // Back-to-back scans, each leaving Update-DR with TMS high straight into
    // Select-DR and the next Capture-DR, the last one to Run-Test/Idle
    static task mbist_scan_chain(input bit start_level, input int scans, output mbist_result_t results [$]);
      logic [127:0] tms_bits = 128'b1;
      logic [127:0] tdi_bits = 0;
      logic [127:0] tdo_bits;
      logic [63:0]  data;
      int           length = lanes + 13;
      int           first;

      if (1 + scans * (length + 4) > 128) begin
        fail($sformatf("%0d chained MBIST scans do not fit one TAP sequence", scans));
        scans = 127 / (length + 4);
      end
      if (instruction != IR_MBIST)
        select_instruction(IR_MBIST);

      // Select-DR, Capture-DR, the shift, Exit1-DR, Update-DR, then Select-DR or Run-Test/Idle
      for (int scan = 0; scan < scans; scan++) begin
        first = 1 + scan * (length + 4);
        tdi_bits[first + 2] = start_level;
        tms_bits[first + length + 1] = 1;
        tms_bits[first + length + 2] = 1;
        tms_bits[first + length + 3] = scan < scans - 1;
      end
      jtag_sequence(tms_bits, tdi_bits, 1 + scans * (length + 4), tdo_bits);

      results = {};
      for (int scan = 0; scan < scans; scan++) begin
        first = 1 + scan * (length + 4);
        data = 64'(tdo_bits >> (first + 2)) & ((64'(1) << length) - 1);
        results.push_back(decode_mbist(data));
      end
    endtask

    // Polls until done and gives the cycles from start_cycle
    static task mbist_wait(input longint start_cycle, output mbist_result_t result, output longint cycles);
      longint limit = longint'((lanes + 5) * (10 * 256 + 8)) + 2000;
      cycles = 0;
      do begin
        mbist_scan(1'b1, result);
        cycles = bench_pkg::cycle - start_cycle;
      end while (!result.done && cycles < limit);
      if (!result.done)
        fail($sformatf("MBIST not done after %0d cycles", cycles));
    endtask

    // One run from start to result, its length checked against March C-
    static task mbist_run(output mbist_result_t result);
      mbist_result_t first_look;
      longint        start_cycle;
      longint        cycles;
      int            bound = (lanes + 5) * (10 * 256 + 8);
      mbist_scan(1'b0, first_look);
      mbist_scan(1'b1, first_look);
      start_cycle = bench_pkg::cycle;
      mbist_scan(1'b1, first_look);
      check_equal(first_look.done, 0, "MBIST done cleared by the start");
      mbist_wait(start_cycle, result, cycles);
      // ten operations a word on every macro; the TAP polls every 150 cycles
      check(cycles >= (lanes + 5) * 10 * 256, $sformatf("MBIST done after only %0d cycles", cycles));
      check(cycles <= bound + 400, $sformatf("MBIST took %0d cycles, bound %0d", cycles, bound));
      $display("MBIST done after %0d cycles (bound %0d), pass %0d, fail mask 0x%0h, first %0d", cycles, bound,
               result.pass, result.fail_mask, result.first);
      mbist_scan(1'b0, first_look);
    endtask

  endclass

endpackage
