// =============================================================================
// blumenau_tb.sv
// Self-checking top-level testbench of the chip
// =============================================================================

`timescale 1ns/1ps

module blumenau_tb;

  import bench_pkg::*;
  import bench_host_pkg::*;

  // ===========================================================================
  // Pins
  // ===========================================================================

  logic        clk = 0;
  logic        rst_n;
  logic        test_mode;
  wire  [15:0] adc_data;
  wire         adc_convst;
  wire  [1:0]  adc_rd_n;
  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         jtag_tck;
  wire         jtag_tms;
  wire         jtag_tdi;
  wire         jtag_trst_n;
  wire         jtag_tdo;
  wire  [11:0] gate_out;
  logic        gate_enable;
  logic [1:0]  gate_fault_n;
  wire         enc_a;
  wire         enc_b;
  wire         enc_z;
  wire         status_irq_n;
  wire         status_run;
  wire         status_trip;
  wire         status_sync;
  wire         status_capture;

  // released outputs read high
  pullup u_miso_pullup (spi_miso);
  pullup u_tdo_pullup (jtag_tdo);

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

  // ===========================================================================
  // Bench units
  // ===========================================================================

  spi_master u_spi (
    .sck  (spi_sck),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  jtag_driver u_jtag (
    .tck    (jtag_tck),
    .tms    (jtag_tms),
    .tdi    (jtag_tdi),
    .trst_n (jtag_trst_n),
    .tdo    (jtag_tdo)
  );

  logic [15:0] adc0_data;
  logic [15:0] adc1_data;
  logic        adc0_drive;
  logic        adc1_drive;
  logic [15:0] bus_noise = 0;

  adc_model #(
    .CONVERTER(0)
  ) u_adc0 (
    .clk    (clk),
    .convst (adc_convst),
    .rd_n   (adc_rd_n[0]),
    .data   (adc0_data),
    .drive  (adc0_drive)
  );

  adc_model #(
    .CONVERTER(1)
  ) u_adc1 (
    .clk    (clk),
    .convst (adc_convst),
    .rd_n   (adc_rd_n[1]),
    .data   (adc1_data),
    .drive  (adc1_drive)
  );

  // The bus holds no valid word outside a read window. Bit 8 is scan enable
  // in scan mode, so the bench holds the bus low wherever no chain may shift.
  bit bus_quiet = 0;

  assign adc_data = adc0_drive ? adc0_data : (adc1_drive ? adc1_data : (bus_quiet ? 16'h0 : bus_noise));

  encoder_driver u_encoder (
    .enc_a (enc_a),
    .enc_b (enc_b),
    .enc_z (enc_z)
  );

  pwm_checker u_pwm (
    .clk      (clk),
    .rst_n    (rst_n),
    .convst   (adc_convst),
    .gate_out (gate_out)
  );

  pad_phase_monitor u_pad_phase (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_convst     (adc_convst),
    .adc_rd_n       (adc_rd_n),
    .gate_out       (gate_out),
    .status_irq_n   (status_irq_n),
    .status_run     (status_run),
    .status_trip    (status_trip),
    .status_sync    (status_sync),
    .status_capture (status_capture)
  );

  // ===========================================================================
  // Clock, cycle count and pin monitors
  // ===========================================================================

  real clock_period_ns = 7.5;

  // A held clock stops low after its next falling edge
  bit clock_held = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clock_period_ns))
      clock_period_ns = 7.5;
    forever begin
      #(clock_period_ns / 2.0);
      if (!clock_held || clk)
        clk = ~clk;
    end
  end

  always @(posedge clk)
    bench_pkg::cycle++;

  always @(rst_n) begin
    bench_pkg::reset_low = !rst_n;
    if (!rst_n)
      bench_pkg::reset_cycle = bench_pkg::cycle;
  end

  always @(negedge clk)
    bus_noise <= 16'($urandom);

  // In scan mode the ADC selects carry scan data, so both models may answer
  always @(negedge clk)
    if (adc0_drive && adc1_drive && !bench_pkg::test_mode_on)
      fail("both ADCs drive adc_data");

  // cycles with status_capture high
  int capture_cycles = 0;

  always @(negedge clk)
    if (status_capture)
      capture_cycles++;

  // carrier starts and the conversion pulse
  int     carrier_count = 0;
  longint carrier_cycle = 0;
  logic   previous_convst = 0;
  int     convst_high = 0;
  int     idle_strobes = 0;

  always @(negedge clk) begin
    if (adc_convst && !previous_convst) begin
      carrier_count++;
      carrier_cycle = bench_pkg::cycle;
    end
    if (adc_convst)
      convst_high++;
    else begin
      if (previous_convst && convst_high != 4 && bench_pkg::monitors_on())
        fail($sformatf("adc_convst high for %0d cycles", convst_high));
      convst_high = 0;
    end

    if (bench_pkg::monitors_on()) begin
      if (adc_convst !== status_sync)
        fail("status_sync differs from the carrier start pulse");
      if (adc_rd_n === 2'b00)
        fail("both read strobes low");

      // strobes that outlast the pad phase in which RUN was seen clear
      if (!status_run && (adc_convst || adc_rd_n != 2'b11))
        idle_strobes++;
      else
        idle_strobes = 0;
      if (idle_strobes > 4)
        fail("ADC strobes active while status_run is low");
    end
    previous_convst = adc_convst;
  end

  // ===========================================================================
  // Leg levels at the gate pins
  // ===========================================================================

  // A leg's level changes where its conducting switch turns off. When the
  // same switch turns on again after the gap, the level changed twice, the
  // second time DEADTIME pad phases before the switch came back. Every level
  // between two changes must last MINPULSE pad phases. A change counts only
  // once a switch of the leg turns on after it while the gates are enabled,
  // so that RUN clear, the trip and gate_enable cut nothing short.
  int     leg_switch [6] = '{-1, -1, -1, -1, -1, -1};
  int     leg_released [6] = '{-1, -1, -1, -1, -1, -1};
  longint leg_release_cycle [6];
  longint leg_change_cycle [6] = '{-1, -1, -1, -1, -1, -1};
  int     levels_judged = 0;

  function automatic void judge_level(int leg, longint change_cycle);
    longint phases;
    if (leg_change_cycle[leg] >= 0) begin
      phases = (change_cycle - leg_change_cycle[leg]) / 4;
      levels_judged++;
      if (phases < bench_pkg::minpulse)
        fail($sformatf("leg %0d level of %0d pad phases at the gate pins, MINPULSE %0d", leg, phases,
                       bench_pkg::minpulse));
    end
    leg_change_cycle[leg] = change_cycle;
  endfunction

  always @(negedge clk) begin
    automatic longint cycle = bench_pkg::cycle;
    automatic bit     enabled = bench_pkg::monitors_on() && status_run && !status_trip && gate_enable;

    for (int leg = 0; leg < 6; leg++) begin
      automatic int conducting = gate_out[2 * leg] ? 1 : (gate_out[2 * leg + 1] ? 0 : -1);

      if (!enabled) begin
        leg_switch[leg] = -1;
        leg_released[leg] = -1;
        leg_change_cycle[leg] = -1;
        continue;
      end

      if (leg_switch[leg] >= 0 && conducting != leg_switch[leg]) begin
        leg_released[leg] = leg_switch[leg];
        leg_release_cycle[leg] = cycle;
        leg_switch[leg] = -1;
      end

      if (conducting >= 0 && leg_switch[leg] < 0) begin
        if (leg_released[leg] >= 0) begin
          judge_level(leg, leg_release_cycle[leg]);
          if (conducting == leg_released[leg])
            judge_level(leg, cycle - 4 * bench_pkg::deadtime);
        end
        leg_switch[leg] = conducting;
        leg_released[leg] = -1;
      end
    end
  end

  // ===========================================================================
  // Power window
  // ===========================================================================

  // The power check averages activity between these two figures of the
  // workload run: the rise of status_capture, which is RUN set with capture
  // enabled at the pins, and the fall of status_run.
  bit     window_report = 0;
  longint window_start_ns = -1;
  longint window_end_ns = -1;

  // A random start can raise status_capture before the first reset
  always @(posedge status_capture)
    if (window_report && bench_pkg::powered && window_start_ns < 0) begin
      window_start_ns = $time;
      $display("FIGURE sustained_start_ns %0d", window_start_ns);
    end

  always @(negedge status_run)
    if (window_report && bench_pkg::powered && window_start_ns >= 0 && window_end_ns < 0) begin
      window_end_ns = $time;
      $display("FIGURE sustained_end_ns %0d", window_end_ns);
    end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  real watchdog_ms = 40.0;

  initial begin
    #(watchdog_ms * 1.0e6);
    $display("ERROR %0.1f ns: watchdog expired", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // ===========================================================================
  // Common steps
  // ===========================================================================

  logic [31:0] ctrl_setting = 0;
  int          enc_direction = 1;
  int          angle_step = 64;

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  // a signed count as the 16-bit register field shows it
  function automatic logic [15:0] unsigned16(input int value);
    return value[15:0];
  endfunction

  // TDO is released outside the shift states, so the bench pull-up shows
  function automatic bit jtag_released();
    return jtag_tdo === 1'b1;
  endfunction

  task automatic power_up();
    logic [31:0] id;

    // Simulation applies an asynchronous reset on its edge only, so the
    // resets are high for a nanosecond before they fall at power-up
    if (!bench_pkg::powered) begin
      wait_ns(1.0);
      rst_n = 1;
      u_jtag.trst_n = 1;
      wait_ns(1.0);
    end

    rst_n = 0;
    test_mode = 0;
    gate_enable = 1;
    gate_fault_n = 2'b11;
    u_jtag.trst_n = 0;
    wait_ns(200.0);
    u_jtag.trst_n = 1;
    wait_ns(20.0);

    rst_n = 1;
    bench_pkg::powered = 1;
    wait_cycles(8);
    host::instruction = IR_IDCODE;
    host::jtag_clock_tms(1'b0);

    host::read_register(REG_ID, id);
    check_equal(id[31:8], 24'h4D5001, "ID bits 31..8");
    lanes = int'(id[7:0]);
    if (lanes < 3 || lanes > 6) begin
      fail($sformatf("ID gives %0d lanes", lanes));
      lanes = 4;
    end
    $display("chip reports %0d lanes", lanes);
  endtask

  // rst_n alone, at the given length
  task automatic pulse_reset(input real low_ns);
    rst_n = 0;
    #1;
    if (gate_out !== 12'h000)
      fail("gates not off at once with rst_n low");
    wait_ns(low_ns - 1.0);
    rst_n = 1;
  endtask

  task automatic wait_carrier(input int count, input int timeout_cycles);
    longint limit = bench_pkg::cycle + timeout_cycles;
    while (carrier_count < count && bench_pkg::cycle < limit)
      @(negedge clk);
    if (carrier_count < count)
      fail($sformatf("carrier start %0d did not come", count));
  endtask

  task automatic set_run(input logic [31:0] setting);
    host::write_register(REG_CTRL, setting | CTRL_RUN);
  endtask

  // The interrupt pin follows the enabled STATUS bits
  task automatic check_interrupt(input string what);
    logic [31:0] status;
    logic [31:0] enables;
    host::read_status(status);
    host::read_register(REG_IRQ_ENABLE, enables);
    wait_cycles(8);
    check_equal(status_irq_n, !(|(status & enables & IRQ_SOURCES)), {what, ": status_irq_n"});
  endtask

  // ===========================================================================
  // Tables and case registers
  // ===========================================================================

  // Tables written by an earlier case of the same run. The SRAM contents are
  // kept through rst_n, so a case rewrites only the tables that differ.
  bit          tables_written = 0;
  logic [63:0] written_candidates [256];
  logic [31:0] written_sincos [256];
  logic [31:0] written_duties [256];

  task automatic load_tables();
    word_queue_t words;
    word_queue_t back;
    logic [31:0] status;
    int          index;

    // one broadcast write serves every lane
    if (!tables_written || written_candidates != candidate_words) begin
      words = {};
      for (int word = 0; word < 256; word++)
        words.push_back(candidate_words[word]);
      host::spi_write(host::address(TARGET_CANDIDATES, 12'hF00), words);
    end

    if (!tables_written || written_sincos != sincos_words) begin
      words = {};
      for (int word = 0; word < 256; word++)
        words.push_back(64'(sincos_words[word]));
      host::spi_write(host::address(TARGET_SINCOS, 0), words);
    end

    if (!tables_written || written_duties != duty_words) begin
      words = {};
      for (int word = 0; word < 256; word++)
        words.push_back(64'(duty_words[word]));
      host::spi_write(host::address(TARGET_DUTY, 0), words);
    end

    tables_written = 1;
    written_candidates = candidate_words;
    written_sincos = sincos_words;
    written_duties = duty_words;

    // the inactive bank, then swapped in
    words = {};
    for (int word = 0; word < 128; word++)
      words.push_back(64'(coefficient_words[word]));
    host::spi_write(host::address(TARGET_COEFFICIENTS, 0), words);

    // spot checks
    index = int'($urandom_range(0, 254));
    for (int lane = 0; lane < lanes; lane++) begin
      host::spi_read(host::address(TARGET_CANDIDATES, (lane << 8) | index), 2, back);
      check_equal(back[0], candidate_words[index], $sformatf("lane %0d word %0d", lane, index));
      check_equal(back[1], candidate_words[index + 1], $sformatf("lane %0d word %0d", lane, index + 1));
    end
    host::spi_read(host::address(TARGET_SINCOS, index), 2, back);
    check_equal(back[1], 64'(sincos_words[index + 1]), "sine and cosine word");
    host::spi_read(host::address(TARGET_DUTY, index), 2, back);
    check_equal(back[1], 64'(duty_words[index + 1]), "duty word");
    host::spi_read(host::address(TARGET_COEFFICIENTS, 15), 6, back);
    foreach (back[word])
      check_equal(back[word], 64'(coefficient_words[15 + word]), $sformatf("coefficient word %0d", 15 + word));

    host::write_register(REG_CTRL, CTRL_SWAP);
    host::read_status(status);
    check_equal(status[STATUS_SWAP_PENDING], 0, "swap with RUN clear is at once");
    check_equal(status[STATUS_ACTIVE_BANK], 1, "bank 1 active after the swap");
  endtask

  task automatic write_case_registers();
    logic [31:0] value;
    for (int line = 0; line < register_count; line++) begin
      int          index = int'(register_index[line]);
      logic [31:0] setting = register_value[line];
      host::write_register(index, setting);
      case (index)
        REG_CTRL:       ctrl_setting = setting & (CTRL_RUN | CTRL_CAPTURE_EN);
        REG_PERIOD:     bench_pkg::period = int'(setting[15:0]);
        REG_CONV:       bench_pkg::conv = int'(setting[7:0]);
        REG_DEADTIME:   bench_pkg::deadtime = int'(setting[3:0]);
        REG_MINPULSE:   bench_pkg::minpulse = int'(setting[3:0]);
        REG_ENC_CTRL:   enc_direction = setting[1] ? -1 : 1;
        REG_ANGLE_STEP: angle_step = int'(setting[15:0]);
        default: ;
      endcase
      if (index != REG_CTRL) begin
        host::read_register(index, value);
        check_equal(value, setting, $sformatf("case register 0x%02h", index));
      end
    end
  endtask

  // ===========================================================================
  // Model cases
  // ===========================================================================

  bit encoder_busy = 0;

  // Encoder transitions of one period, after the read slots and clear of the
  // next carrier start
  task automatic period_transitions(input longint start_cycle, input int count);
    int  room = 4 * (bench_pkg::period - bench_pkg::conv - 8) - 16;
    real spacing = 4.0 * clock_period_ns;
    int  magnitude = (count < 0) ? -count : count;
    if (magnitude == 0)
      return;
    if (4 * magnitude > room)
      spacing = 3.0 * clock_period_ns;
    if (3 * magnitude > room) begin
      fail($sformatf("%0d encoder transitions do not fit in one period", count));
      return;
    end
    encoder_busy = 1;
    while (bench_pkg::cycle < start_cycle + 4 * (bench_pkg::conv + 8))
      @(negedge clk);
    #(clock_period_ns * 0.3);
    u_encoder.move(count, spacing);
    encoder_busy = 0;
  endtask

  task automatic check_decision(input int sample, input bit with_cost);
    word_queue_t words;
    host::spi_read(host::address(TARGET_REGISTERS, REG_DECISION), with_cost ? 2 : 1, words);
    check_equal(words[0], 64'(capture_decision[sample][23:0]), $sformatf("DECISION of sample %0d", sample));
    if (with_cost)
      check_equal(words[1], 64'(capture_decision[sample][47:24]), $sformatf("COST of sample %0d", sample));
  endtask

  function automatic bit capture_record_matches(int record, logic [63:0] state, logic [63:0] decision);
    return state == capture_state[record] && decision == capture_decision[record];
  endfunction

  function automatic string capture_macro(int buffer);
    return $sformatf("u_capture.g_buf[%0d]", buffer);
  endfunction

  // A capture burst, which only the macro of the buffer not being filled may
  // serve. The slave fetches ahead, so that macro may see more reads than words.
  task automatic read_capture(input int index, input int count, input int filling, output word_queue_t words);
    int reads [2];
    int served;
    int stolen;

    for (int buffer = 0; buffer < 2; buffer++)
      reads[buffer] = bench_fault_pkg::reads_of(capture_macro(buffer));
    host::spi_read(host::address(TARGET_CAPTURE, index), count, words);

    served = bench_fault_pkg::reads_of(capture_macro(1 - filling)) - reads[1 - filling];
    stolen = bench_fault_pkg::reads_of(capture_macro(filling)) - reads[filling];
    check(served >= count, $sformatf("capture buffer %0d read %0d times for %0d words", 1 - filling, served, count));
    check_equal(stolen, 0, $sformatf("reads of capture buffer %0d while it is the buffer being filled", filling));
  endtask

  // Loads the case, runs every sample and checks every decision and period
  task automatic run_case(input string name, output int tripped_at);
    string       cases_directory;
    int          samples;
    int          start_count;
    int          overruns = 0;
    int          moved_before;
    int          judged_before = levels_judged;
    logic [31:0] status;
    logic [31:0] value;

    tripped_at = -1;
    if (!$value$plusargs("cases=%s", cases_directory))
      cases_directory = "tests/cases";
    bench_pkg::load_case({cases_directory, "/", name});
    if (!case_loaded)
      return;
    power_up();
    if (lanes != 4)
      fail("the model cases assume four lanes");
    load_tables();
    write_case_registers();

    host::read_status(status);
    check_equal(status & 32'h0000_1FFF, 32'h0000_1008, "STATUS before RUN");

    samples = sample_total;
    for (int sample = 0; sample < samples; sample++)
      if (flags[sample] & FLAG_DISCARDED)
        overruns++;

    u_adc0.arm();
    u_adc1.arm();
    u_pwm.arm(samples + 1);
    moved_before = u_encoder.moved;
    start_count = carrier_count;
    capture_cycles = 0;
    set_run(ctrl_setting);

    for (int period_number = 0; period_number <= samples; period_number++) begin
      int  line = (period_number < samples) ? period_number : samples - 1;
      bit  wrote = 0;

      // the decision before sets the trip instead of starting this period
      if (period_number >= 1 && (flags[period_number - 1] & FLAG_TRIP)) begin
        tripped_at = period_number - 1;
        while (bench_pkg::cycle < carrier_cycle + 4 * bench_pkg::period + 64)
          @(negedge clk);
        wait (!encoder_busy);
        check_decision(period_number - 1, 1'b1);
        break;
      end

      wait_carrier(start_count + period_number + 1, 4 * bench_pkg::period + 400);
      fork
        period_transitions(carrier_cycle, transitions[line]);
      join_none
      if (period_number < samples && force_overrun[period_number] != 0) begin
        host::write_register(REG_CTRL, ctrl_setting | CTRL_RUN | 32'(force_overrun[period_number] << 5));
        wrote = 1;
      end
      if (period_number >= 1)
        check_decision(period_number - 1, !wrote);
    end

    if (tripped_at < 0) begin
      // period of the last line checked, RUN cleared in the next one
      wait_carrier(start_count + samples + 2, 4 * bench_pkg::period + 400);
      host::write_register(REG_CTRL, ctrl_setting & ~CTRL_RUN);
      wait_cycles(16);
      check_equal(gate_out, 0, "gates after RUN clear");
      check_equal(status_run, 0, "status_run after RUN clear");
    end
    else begin
      check_equal(status_trip, 1, "status_trip after the overrun trip");
      check_equal(status_run, 0, "status_run after the trip");
      check_equal(gate_out, 0, "gates after the trip");
      check(u_pwm.trip_seen, "gates checked through the trip");
    end
    wait (!encoder_busy);
    u_pwm.disarm();

    host::read_status(status);
    check_equal(status[STATUS_RUNNING], 0, "STATUS.RUNNING at the end");
    check_equal(status[STATUS_TRIP], tripped_at >= 0, "STATUS.TRIP at the end");
    check_equal(status[STATUS_OVERRUN], overruns > 0, "STATUS.OVERRUN at the end");
    check_equal(status[STATUS_ERROR], 0, "STATUS.ERROR at the end");
    check_equal(status[STATUS_TABLES_INVALID], 0, "STATUS.TABLES_INVALID at the end");
    check_equal(status[STATUS_ENC_ERROR], 0, "STATUS.ENC_ERROR at the end");
    check_equal(status[STATUS_CAPTURE_FULL], (ctrl_setting & CTRL_CAPTURE_EN) != 0 && samples >= 128,
                "STATUS.CAPTURE_FULL at the end");
    check_interrupt("end of the case");
    if (ctrl_setting & CTRL_CAPTURE_EN)
      check(capture_cycles > 0, "status_capture high while capturing");
    else
      check_equal(capture_cycles, 0, "status_capture cycles with capture off");

    host::read_register(REG_EVAL_CYCLES, value);
    check_equal(value, evaluation_cycles(lanes), "EVAL_CYCLES");
    if (tripped_at < 0) begin
      host::read_register(REG_SAMPLE_COUNT, value);
      check_equal(value, samples + 1, "SAMPLE_COUNT after the case");
    end
    host::read_register(REG_SPEED, value);
    check_equal(value, unsigned16(enc_direction * transitions[samples - 1] * angle_step), "SPEED");
    host::read_register(REG_POSITION, value);
    check_equal(value, unsigned16(enc_direction * (u_encoder.moved - moved_before)), "POSITION");
    host::read_register(REG_ANGLE, value);
    check_equal(value, unsigned16(enc_direction * (u_encoder.moved - moved_before) * angle_step), "ANGLE");

    check(u_pwm.periods_checked >= (tripped_at < 0 ? samples + 1 : tripped_at + 1), "every period checked");
    check(levels_judged > judged_before, "leg levels judged at the gate pins");
    $display("case %s: %0d samples, %0d periods of gates checked, %0d latencies of %0d to %0d cycles", name,
             samples, u_pwm.periods_checked, u_pwm.latency_count, u_pwm.latency_minimum, u_pwm.latency_maximum);
  endtask

  // ===========================================================================
  // workload
  // ===========================================================================

  task automatic test_workload();
    logic [31:0] status;
    logic [31:0] eval_cycles;
    word_queue_t words;
    int          latency;
    int          bad_records = 0;

    // figures
    host::read_register(REG_EVAL_CYCLES, eval_cycles);
    $display("FIGURE eval_cycles %0d", eval_cycles);
    check(u_pwm.latency_count > 0, "latency measured at the pins");
    check_equal(u_pwm.latency_maximum, u_pwm.latency_minimum, "latency the same in every sample");
    latency = int'(u_pwm.latency_maximum);
    $display("FIGURE latency_cycles %0d", latency);
    check_equal(bench_pkg::period, period_minimum(bench_pkg::conv, lanes), "workload at the shortest period");
    check_equal(latency, latency_bound(lanes), "latency at the shortest period");
    check(window_start_ns >= 0 && window_end_ns > window_start_ns,
          $sformatf("power window from %0d ns to %0d ns", window_start_ns, window_end_ns));

    // capture buffer 0 holds records 0 to 127
    host::read_status(status);
    check_equal(status[STATUS_CAPTURE_BUFFER], 1, "STATUS.CAPTURE_BUFFER after 128 records");
    read_capture(0, 256, 1, words);
    for (int record = 0; record < 128; record++)
      if (!capture_record_matches(record, words[2 * record], words[2 * record + 1])) begin
        bad_records++;
        if (bad_records <= 4)
          fail($sformatf("capture record %0d: %016h %016h, expected %016h %016h", record, words[2 * record],
                         words[2 * record + 1], capture_state[record], capture_decision[record]));
      end
    check_equal(bad_records, 0, "capture records that differ");
    host::expect_error(0, "capture buffer read");
  endtask

  // ===========================================================================
  // overrun: the case, then the trip paths and the gate enable
  // ===========================================================================

  task automatic test_overrun(input int tripped_at);
    logic [31:0] status;
    int          start_count;

    check(tripped_at >= 0, "the overrun case ends in the trip");

    // RUN refused while the trip is set
    set_run(ctrl_setting);
    wait_cycles(16);
    check_equal(status_run, 0, "status_run with RUN refused by the trip");
    host::expect_error(1, "RUN with the trip set");

    host::write_register(REG_CTRL, CTRL_CLEAR_TRIP);
    host::read_status(status);
    check_equal(status[STATUS_TRIP], 0, "TRIP after CLEAR_TRIP");
    check_equal(status[STATUS_OVERRUN], 1, "OVERRUN stays until cleared");
    wait_cycles(8);
    check_equal(status_trip, 0, "status_trip after CLEAR_TRIP");
    check_interrupt("OVERRUN enabled");
    host::write_register(REG_STATUS, 32'(1) << STATUS_OVERRUN);
    host::expect_register(REG_STATUS, 32'(1) << STATUS_OVERRUN, 0, "OVERRUN after write 1 to clear");
    check_interrupt("nothing pending");

    // gate_enable low switches the gates off with RUN kept
    u_adc0.arm();
    u_adc1.arm();
    start_count = carrier_count;
    set_run(0);
    wait_carrier(start_count + 3, 8 * bench_pkg::period);
    wait_cycles(40);
    check(gate_out != 0, "gates on while running");
    gate_enable = 0;
    wait_cycles(16);
    check_equal(gate_out, 0, "gates with gate_enable low");
    check_equal(status_run, 1, "status_run with gate_enable low");
    host::read_status(status);
    check_equal(status[STATUS_GATE_ENABLE], 0, "STATUS.GATE_ENABLE low");
    check_equal(status[STATUS_RUNNING], 1, "STATUS.RUNNING with gate_enable low");
    gate_enable = 1;
    wait_carrier(carrier_count + 1, 8 * bench_pkg::period);
    wait_cycles(40);
    check(gate_out != 0, "gates back with gate_enable high");

    // a driver fault trips
    gate_fault_n = 2'b10;
    wait_cycles(16);
    check_equal(gate_out, 0, "gates after the fault trip");
    check_equal(status_trip, 1, "status_trip after the fault");
    check_equal(status_run, 0, "status_run after the fault");
    host::read_status(status);
    check_equal(status[STATUS_FAULT], 1, "STATUS.FAULT with gate_fault_n low");
    check_equal(status[STATUS_TRIP], 1, "STATUS.TRIP after the fault");
    check_equal(status[STATUS_RUNNING], 0, "RUN cleared by the fault trip");
    host::write_register(REG_CTRL, CTRL_CLEAR_TRIP);
    host::expect_register(REG_STATUS, 32'(1) << STATUS_TRIP, 32'(1) << STATUS_TRIP, "CLEAR_TRIP with a fault low");
    gate_fault_n = 2'b11;
    wait_cycles(8);
    host::expect_register(REG_STATUS, 32'(1) << STATUS_FAULT, 0, "STATUS.FAULT released");
    host::write_register(REG_CTRL, CTRL_CLEAR_TRIP);
    host::expect_register(REG_STATUS, 32'(1) << STATUS_TRIP, 0, "CLEAR_TRIP with the faults high");

    // the other fault input, with RUN clear
    gate_fault_n = 2'b01;
    wait_cycles(8);
    gate_fault_n = 2'b11;
    wait_cycles(8);
    host::read_status(status);
    check_equal(status[STATUS_TRIP], 1, "gate_fault_n[1] trips with RUN clear");
    check_equal(status_trip, 1, "status_trip after gate_fault_n[1]");
    host::write_register(REG_CTRL, CTRL_CLEAR_TRIP);
    host::expect_register(REG_STATUS, 32'(1) << STATUS_TRIP, 0, "TRIP cleared again");

    set_run(0);
    wait_cycles(16);
    check_equal(status_run, 1, "RUN accepted after the trip is cleared");
    host::write_register(REG_CTRL, 0);
    wait_cycles(16);
    check_equal(gate_out, 0, "gates after RUN clear");
    host::expect_error(0, "trip paths");
  endtask

  // ===========================================================================
  // access: register and memory access rules
  // ===========================================================================

  function automatic logic [31:0] reset_value(int index);
    case (index)
      REG_ID:         return {16'h4D50, 8'h01, 8'(lanes)};
      REG_STATUS:     return (32'(1) << STATUS_TABLES_INVALID) | (32'(1) << STATUS_GATE_ENABLE);
      REG_PERIOD:     return 32'(period_minimum(34, lanes));
      REG_CONV:       return 34;
      REG_DEADTIME:   return 2;
      REG_MINPULSE:   return 2;
      REG_ANGLE_STEP: return 64;
      default:        return 0;
    endcase
  endfunction

  task automatic check_reset_values(input string what);
    word_queue_t words;
    host::spi_read(host::address(TARGET_REGISTERS, 0), REGISTER_TOTAL, words);
    for (int index = 0; index < REGISTER_TOTAL; index++)
      check_equal(words[index], 64'(reset_value(index)), $sformatf("%s: register 0x%02h", what, index));
  endtask

  task automatic test_access();
    logic [31:0] status;
    logic [31:0] value;
    logic [63:0] word;
    word_queue_t words;
    int          minimum;
    int          start_count;
    logic [63:0] lane_word [16];
    logic [63:0] sincos_word;
    logic [63:0] duty_word;
    int          bank;
    int          unlisted_targets [4] = '{6, 7, 10, 15};

    power_up();
    check_reset_values("after power-up");
    minimum = period_minimum(34, lanes);

    // RUN needs valid tables
    set_run(0);
    wait_cycles(16);
    check_equal(status_run, 0, "status_run with tables invalid");
    host::expect_register(REG_CTRL, CTRL_RUN, 0, "CTRL.RUN refused with tables invalid");
    host::expect_error(1, "RUN with tables invalid");

    // read-write fields and reserved bits
    host::write_register(REG_PERIOD, 32'hFFFF_FFFF);
    host::write_register(REG_CONV, 32'hFFFF_FFFF);
    host::write_register(REG_DEADTIME, 32'hFFFF_FFFF);
    host::write_register(REG_MINPULSE, 32'hFFFF_FFFF);
    host::write_register(REG_ENC_CTRL, 32'hFFFF_FFFF);
    host::write_register(REG_ANGLE_STEP, 32'hFFFF_FFFF);
    host::write_register(REG_ANGLE_OFFSET, 32'hFFFF_FFFF);
    host::write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    host::spi_read(host::address(TARGET_REGISTERS, REG_IRQ_ENABLE), 8, words);
    check_equal(words[0], 64'(IRQ_SOURCES), "IRQ_ENABLE fields");
    check_equal(words[1], 64'hFFFF, "PERIOD field");
    check_equal(words[2], 64'hFF, "CONV field");
    check_equal(words[3], 64'hF, "DEADTIME field");
    check_equal(words[4], 64'hF, "MINPULSE field");
    check_equal(words[5], 64'h3, "ENC_CTRL field");
    check_equal(words[6], 64'hFFFF, "ANGLE_STEP field");
    check_equal(words[7], 64'hFFFF, "ANGLE_OFFSET field");
    host::expect_error(0, "register writes with RUN clear");
    host::write_register(REG_CONV, 34);
    host::write_register(REG_PERIOD, 32'(minimum));
    host::write_register(REG_DEADTIME, 0);
    host::write_register(REG_MINPULSE, 0);
    host::write_register(REG_ENC_CTRL, 0);
    host::write_register(REG_ANGLE_STEP, 0);
    host::write_register(REG_ANGLE_OFFSET, 0);
    host::write_register(REG_IRQ_ENABLE, 0);
    host::spi_read(host::address(TARGET_REGISTERS, REG_IRQ_ENABLE), 8, words);
    check_equal(words[0], 0, "IRQ_ENABLE cleared");
    check_equal(words[1], minimum, "PERIOD at the minimum");
    check_equal(words[2], 34, "CONV restored");
    for (int index = 3; index < 8; index++)
      check_equal(words[index], 0, $sformatf("register 0x%02h written to zero", REG_IRQ_ENABLE + index));
    host::write_register(REG_DEADTIME, 2);
    host::write_register(REG_MINPULSE, 2);
    host::write_register(REG_ANGLE_STEP, 64);
    host::expect_error(0, "register writes to zero");

    // shortest period
    host::write_register(REG_PERIOD, 32'(minimum - 1));
    host::expect_error(1, "PERIOD below PERIOD_min");
    host::expect_register(REG_PERIOD, 32'hFFFF, minimum, "PERIOD kept after a short write");
    host::write_register(REG_CONV, 35);
    host::expect_error(1, "CONV that shortens PERIOD_min past PERIOD");
    host::expect_register(REG_CONV, 32'hFF, 34, "CONV kept");
    host::write_register(REG_PERIOD, 32'(minimum + 10));
    host::write_register(REG_CONV, 44);
    host::expect_error(0, "CONV that keeps PERIOD_min");
    host::write_register(REG_CONV, 45);
    host::expect_error(1, "CONV one above");
    host::expect_register(REG_CONV, 32'hFF, 44, "CONV kept at 44");
    host::write_register(REG_CONV, 7);
    host::expect_error(1, "CONV below 8");
    host::write_register(REG_CONV, 8);
    host::expect_error(0, "CONV of 8");
    host::write_register(REG_CONV, 34);
    host::write_register(REG_PERIOD, 32'(minimum));
    host::expect_register(REG_PERIOD, 32'hFFFF, minimum, "PERIOD back at the minimum");
    host::expect_error(0, "restoring PERIOD and CONV");

    // sticky error bit, write 1 to clear, interrupt
    host::write_register(REG_IRQ_ENABLE, 32'(1) << STATUS_ERROR);
    check_interrupt("error enabled, none pending");
    host::read_memory(7, 0, word);
    check_equal(word, 0, "read of target 7");
    check_interrupt("error pending");
    check_equal(status_irq_n, 0, "status_irq_n with the error bit");
    host::write_register(REG_STATUS, 0);
    host::write_register(REG_STATUS, ~(32'(1) << STATUS_ERROR));
    host::expect_register(REG_STATUS, 32'h0000_1FFF, 32'h0000_1042, "STATUS after writes of 0 and other bits");
    host::write_register(REG_STATUS, 32'(1) << STATUS_ERROR);
    host::expect_register(REG_STATUS, 32'(1) << STATUS_ERROR, 0, "ERROR after write 1 to clear");
    check_interrupt("error cleared");
    check_equal(status_irq_n, 1, "status_irq_n released");
    host::write_register(REG_IRQ_ENABLE, 0);

    // targets not listed
    foreach (unlisted_targets[position]) begin
      int target = unlisted_targets[position];
      host::expect_dropped_read(target, 3, $sformatf("read of target %0d", target));
      host::expect_dropped_write(target, 3, 64'h1234, $sformatf("write of target %0d", target));
    end

    // candidate tables with RUN clear
    for (int lane = 0; lane < lanes; lane++) begin
      lane_word[lane] = {$urandom, $urandom};
      host::write_memory(TARGET_CANDIDATES, (lane << 8) | 'h10, lane_word[lane]);
    end
    host::write_memory(TARGET_CANDIDATES, 'hF11, 64'hA5A5_0F0F_C3C3_7E7E);
    host::expect_error(0, "lane writes with RUN clear");
    for (int lane = 0; lane < lanes; lane++) begin
      host::spi_read(host::address(TARGET_CANDIDATES, (lane << 8) | 'h10), 2, words);
      check_equal(words[0], lane_word[lane], $sformatf("lane %0d word 0x10", lane));
      check_equal(words[1], 64'hA5A5_0F0F_C3C3_7E7E, $sformatf("lane %0d word 0x11 by broadcast", lane));
    end
    host::expect_error(0, "lane reads with RUN clear");
    host::expect_dropped_read(TARGET_CANDIDATES, 'hF10, "read of lane 0xF");
    host::expect_dropped_write(TARGET_CANDIDATES, (lanes << 8) | 'h10, 64'h1, "write of lane LANES");
    host::expect_dropped_read(TARGET_CANDIDATES, (lanes << 8) | 'h10, "read of lane LANES");
    host::expect_dropped_read(TARGET_CANDIDATES, 'hE10, "read of lane 14");
    host::expect_memory(TARGET_CANDIDATES, 'h010, lane_word[0], "lane 0 after the dropped lane write");

    // the index wraps in its low eight bits
    words = {64'h1111_2222_3333_4444, 64'h5555_6666_7777_8888};
    host::spi_write(host::address(TARGET_CANDIDATES, 'h1FF), words);
    host::expect_memory(TARGET_CANDIDATES, 'h1FF, 64'h1111_2222_3333_4444, "lane 1 word 0xFF");
    host::expect_memory(TARGET_CANDIDATES, 'h100, 64'h5555_6666_7777_8888, "lane 1 word 0x00 after the wrap");
    host::spi_read(host::address(TARGET_CANDIDATES, 'h1FF), 2, words);
    check_equal(words[1], 64'h5555_6666_7777_8888, "read burst wraps to word 0x00");
    host::expect_memory(TARGET_CANDIDATES, 'h210, lane_word[2], "lane 2 untouched by the wrap");

    // sine and cosine, duty and coefficient words
    sincos_word = 64'(32'h1357_9BDF);
    duty_word = 64'(32'h8ACE_0246);
    words = {64'hFFFF_FFFF_0000_0001, sincos_word};
    host::spi_write(host::address(TARGET_SINCOS, 'hFF), words);
    host::spi_read(host::address(TARGET_SINCOS, 'hFF), 2, words);
    check_equal(words[0], 1, "sine and cosine word 0xFF, bits 63..32 ignored");
    check_equal(words[1], sincos_word, "sine and cosine word 0x00");
    host::write_memory(TARGET_DUTY, 'h33, duty_word);
    host::expect_memory(TARGET_DUTY, 'h33, duty_word, "duty word 0x33");
    words = {64'(32'hC0EF_0001), 64'(32'hC0EF_0002), 64'(32'hC0EF_0003)};
    host::spi_write(host::address(TARGET_COEFFICIENTS, 'h70), words);
    host::spi_read(host::address(TARGET_COEFFICIENTS, 'h70), 3, words);
    for (int index = 0; index < 3; index++)
      check_equal(words[index], 64'(32'hC0EF_0001 + index), $sformatf("coefficient word 0x%02h", 'h70 + index));
    host::read_memory(TARGET_CAPTURE, 'h20, word);
    host::expect_error(0, "table accesses with RUN clear");
    host::expect_dropped_write(TARGET_CAPTURE, 'h20, 64'h1, "write of a capture buffer");

    // coefficient banks
    host::write_memory(TARGET_COEFFICIENTS, 'h40, 64'(32'hAAAA_0001));
    host::write_register(REG_CTRL, CTRL_SWAP);
    host::read_status(status);
    check_equal(status[STATUS_ACTIVE_BANK], 1, "bank 1 active");
    check_equal(status[STATUS_SWAP_PENDING], 0, "swap with RUN clear is at once");
    host::write_memory(TARGET_COEFFICIENTS, 'h40, 64'(32'hBBBB_0002));
    host::expect_memory(TARGET_COEFFICIENTS, 'h40, 64'(32'hBBBB_0002), "bank 0 word 0x40");
    host::write_register(REG_CTRL, CTRL_SWAP);
    host::expect_register(REG_STATUS, 32'(1) << STATUS_ACTIVE_BANK, 0, "bank 0 active");
    host::expect_memory(TARGET_COEFFICIENTS, 'h40, 64'(32'hAAAA_0001), "bank 1 holds its own words");
    host::write_register(REG_CTRL, CTRL_SWAP);
    host::expect_memory(TARGET_COEFFICIENTS, 'h40, 64'(32'hBBBB_0002), "bank 0 holds its own words");
    host::expect_error(0, "swaps with RUN clear");

    // CTRL fields
    host::write_register(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TABLES_LOADED | CTRL_CLEAR_TRIP);
    host::expect_register(REG_CTRL, 32'hFFFF_FFFF, CTRL_CAPTURE_EN, "CTRL reads");
    host::expect_register(REG_STATUS, 32'(1) << STATUS_TABLES_INVALID, 0, "tables valid after TABLES_LOADED");

    // with RUN set, on a long period
    host::write_register(REG_PERIOD, 2000);
    u_adc0.arm();
    u_adc1.arm();
    start_count = carrier_count;
    set_run(CTRL_CAPTURE_EN);
    wait_carrier(start_count + 3, 4 * 2000 * 3 + 400);
    host::expect_register(REG_SAMPLE_COUNT, 32'hFFFF_FFFF, 2, "SAMPLE_COUNT in the third period");
    check_equal(status_run, 1, "status_run");
    host::read_status(status);
    check_equal(status[STATUS_RUNNING], 1, "STATUS.RUNNING");
    check_equal(status[STATUS_CAPTURE_BUFFER], 0, "capture fills buffer 0");
    host::expect_register(REG_CTRL, 32'hFF, CTRL_RUN | CTRL_CAPTURE_EN, "CTRL while running");

    host::expect_dropped_write(TARGET_CANDIDATES, 'h010, 64'h0BAD, "lane write with RUN set");
    host::expect_dropped_read(TARGET_CANDIDATES, 'h010, "lane read with RUN set");
    host::expect_dropped_write(TARGET_CANDIDATES, 'hF10, 64'h0BAD, "broadcast write with RUN set");
    host::expect_dropped_write(TARGET_SINCOS, 'h00, 64'h0BAD, "sine and cosine write with RUN set");
    host::expect_dropped_read(TARGET_SINCOS, 'h00, "sine and cosine read with RUN set");
    host::expect_dropped_write(TARGET_DUTY, 'h33, 64'h0BAD, "duty write with RUN set");
    host::expect_dropped_read(TARGET_DUTY, 'h33, "duty read with RUN set");
    host::write_memory(TARGET_COEFFICIENTS, 'h41, 64'(32'hCCCC_0003));
    host::expect_memory(TARGET_COEFFICIENTS, 'h41, 64'(32'hCCCC_0003), "coefficient word with RUN set");
    read_capture('h00, 1, 0, words);
    host::expect_error(0, "coefficient and capture accesses with RUN set");

    for (int index = REG_PERIOD; index <= REG_ANGLE_OFFSET; index++) begin
      host::read_register(index, value);
      host::write_register(index, value ^ 32'h0000_0001);
      host::expect_error(1, $sformatf("write of register 0x%02h with RUN set", index));
      host::expect_register(index, 32'hFFFF_FFFF, value, $sformatf("register 0x%02h kept", index));
    end
    host::write_register(REG_IRQ_ENABLE, 32'h0000_0030);
    host::expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h30, "IRQ_ENABLE written with RUN set");
    host::expect_error(0, "IRQ_ENABLE with RUN set");

    // swap pending until the next carrier start
    wait_carrier(carrier_count + 1, 4 * 2000 + 400);
    bank = 0;
    host::write_register(REG_CTRL, CTRL_RUN | CTRL_CAPTURE_EN | CTRL_SWAP);
    host::read_status(status);
    check_equal(status[STATUS_SWAP_PENDING], 1, "SWAP_PENDING after the request");
    bank = status[STATUS_ACTIVE_BANK];
    host::expect_register(REG_CTRL, CTRL_SWAP, CTRL_SWAP, "CTRL.SWAP reads SWAP_PENDING");
    host::expect_dropped_write(TARGET_COEFFICIENTS, 'h41, 64'h0BAD, "coefficient write with a swap pending");
    host::expect_dropped_read(TARGET_COEFFICIENTS, 'h41, "coefficient read with a swap pending");
    wait_carrier(carrier_count + 1, 4 * 2000 + 400);
    wait_cycles(8);
    host::read_status(status);
    check_equal(status[STATUS_SWAP_PENDING], 0, "SWAP_PENDING after the carrier start");
    check_equal(status[STATUS_ACTIVE_BANK], !bank, "bank swapped at the carrier start");

    // forced overruns: the first holds, the second in a row trips
    wait_carrier(carrier_count + 1, 4 * 2000 + 400);
    host::write_register(REG_CTRL, CTRL_RUN | CTRL_CAPTURE_EN | (32'(3) << 5));
    host::expect_register(REG_CTRL, 32'h60, 32'h60, "FORCE_OVERRUN before the decision");
    wait_carrier(carrier_count + 1, 4 * 2000 + 400);
    wait_cycles(8);
    host::read_status(status);
    check_equal(status[STATUS_OVERRUN], 1, "OVERRUN after a discarded decision");
    check_equal(status[STATUS_TRIP], 0, "no trip after one overrun");
    host::expect_register(REG_CTRL, 32'h60, 32'h40, "FORCE_OVERRUN after one discard");
    check_interrupt("overrun enabled");
    check_equal(status_irq_n, 0, "status_irq_n after the overrun");
    while (status_run && bench_pkg::cycle < carrier_cycle + 4 * 2000 + 400)
      @(negedge clk);
    wait_cycles(8);
    check_equal(status_run, 0, "RUN cleared by the second overrun");
    check_equal(status_trip, 1, "status_trip after two overruns");
    check_equal(gate_out, 0, "gates after the overrun trip");
    host::read_status(status);
    check_equal(status[STATUS_TRIP], 1, "STATUS.TRIP after two overruns");
    set_run(CTRL_CAPTURE_EN);
    host::expect_error(1, "RUN with the trip set");
    host::write_register(REG_CTRL, CTRL_CLEAR_TRIP);
    host::write_register(REG_STATUS, 32'(1) << STATUS_OVERRUN);
    host::read_status(status);
    check_equal(status & 32'h0000_00F0, 0, "TRIP and OVERRUN cleared");
    check_interrupt("trip and overrun cleared");
    check_equal(status_irq_n, 1, "status_irq_n released");
    host::write_register(REG_IRQ_ENABLE, 0);

    // dropped writes left the tables alone
    host::expect_memory(TARGET_CANDIDATES, 'h010, lane_word[0], "lane 0 word after dropped writes");
    host::expect_memory(TARGET_CANDIDATES, (lanes - 1) << 8 | 'h10, lane_word[lanes - 1], "last lane word");
    host::expect_memory(TARGET_SINCOS, 'h00, sincos_word, "sine and cosine word after a dropped write");
    host::expect_memory(TARGET_DUTY, 'h33, duty_word, "duty word after a dropped write");
    host::write_register(REG_PERIOD, 32'(minimum));
    host::expect_error(0, "the end of the access run");
  endtask

  // ===========================================================================
  // Fault patterns
  // ===========================================================================

  task automatic check_macro_pattern(input string pattern);
    int count = bench_fault_pkg::matching_macros(pattern);
    if (count != 1) begin
      fail($sformatf("fault pattern %s matches %0d macros", pattern, count));
      foreach (bench_fault_pkg::macro_paths[index])
        $display("  macro %s", bench_fault_pkg::macro_paths[index]);
    end
  endtask

  // ===========================================================================
  // mbist
  // ===========================================================================

  // last rising edges at the SPI and JTAG clock pins
  realtime last_sck_rise = 0.0;
  realtime last_tck_rise = 0.0;

  always @(posedge spi_sck)
    last_sck_rise = $realtime;

  always @(posedge jtag_tck)
    last_tck_rise = $realtime;

  localparam int RUN_TOOK_EFFECT = 0;
  localparam int MBIST_TOOK_EFFECT = 1;
  localparam int BOTH_OR_NEITHER = 2;

  // A CTRL write of RUN against an MBIST start, spacing_ns from the last
  // spi_sck edge of the write to the jtag_tck edge that leaves Update-DR.
  // Either RUN is set and the start refused, or the run starts and RUN is
  // refused, and either sets the error bit.
  task automatic run_against_mbist_start(input real spacing_ns, output int outcome);
    real           write_edge_ns = 2.0 * u_spi.half_period_ns * (8 + 16 + 64);
    real           update_edge_ns = 2.0 * u_jtag.half_period_ns * (lanes + 13 + 4) + u_jtag.half_period_ns;
    real           seen_ns;
    int            operations;
    logic [31:0]   status;
    mbist_result_t result;
    word_queue_t   words;

    u_adc0.arm();
    u_adc1.arm();
    operations = bench_fault_pkg::bist_operations;
    @(posedge clk);
    fork
      host::write_register(REG_CTRL, CTRL_RUN);
      begin
        wait_ns(spacing_ns + write_edge_ns - update_edge_ns);
        host::mbist_scan(1'b1, result);
      end
    join
    seen_ns = last_tck_rise - last_sck_rise;
    wait_cycles(40);

    // the scan of 0 reads the result and stops a run
    host::read_status(status);
    host::mbist_scan(1'b0, result);
    if (status[STATUS_RUNNING] && status_run && !status[STATUS_MBIST_ACTIVE] && status[STATUS_ERROR]
        && result.done && result.refused && !result.pass && bench_fault_pkg::bist_operations == operations)
      outcome = RUN_TOOK_EFFECT;
    else if (!status[STATUS_RUNNING] && !status_run && status[STATUS_MBIST_ACTIVE] && status[STATUS_ERROR]
             && !result.done && bench_fault_pkg::bist_operations > operations)
      outcome = MBIST_TOOK_EFFECT;
    else begin
      outcome = BOTH_OR_NEITHER;
      fail({$sformatf("last spi_sck edge of the RUN write %0.2f clk cycles ", seen_ns / clock_period_ns),
            "before the jtag_tck edge leaving Update-DR: ",
            $sformatf("RUNNING %0d, MBIST_ACTIVE %0d, ERROR %0d, ", status[STATUS_RUNNING],
                      status[STATUS_MBIST_ACTIVE], status[STATUS_ERROR]),
            $sformatf("MBIST done %0d pass %0d refused %0d, %0d BIST operations", result.done, result.pass,
                      result.refused, bench_fault_pkg::bist_operations - operations)});
    end

    // RUN clear, tables valid, error bit clear
    words = {64'(CTRL_TABLES_LOADED), 64'(32'(1) << STATUS_ERROR)};
    host::spi_write(host::address(TARGET_REGISTERS, REG_CTRL), words);
    host::expect_register(REG_STATUS, 32'h0000_0243, 0, "STATUS restored after a RUN write against an MBIST start");
  endtask

  function automatic bit same_result(mbist_result_t seen, mbist_result_t expected);
    return seen.done == expected.done && seen.pass == expected.pass && seen.refused == expected.refused
        && seen.fail_mask == expected.fail_mask && seen.first == expected.first;
  endfunction

  // Done clear, and the result fields read zero until done is set
  function automatic bit not_done(mbist_result_t seen);
    return !seen.done && !seen.pass && !seen.refused && seen.fail_mask == 0 && seen.first == 0;
  endfunction

  function automatic string result_text(mbist_result_t seen);
    return $sformatf("done %0d pass %0d refused %0d fail mask 0x%0h first %0d", seen.done, seen.pass, seen.refused,
                     seen.fail_mask, seen.first);
  endfunction

  function automatic mbist_result_t refused_result();
    mbist_result_t result;
    result.start = 1;
    result.done = 1;
    result.pass = 0;
    result.refused = 1;
    result.fail_mask = 0;
    result.first = 0;
    return result;
  endfunction

  // A capture shows the run not done or one of the results given whole
  task automatic check_capture(input mbist_result_t seen, input mbist_result_t allowed [$], input string what);
    bit whole = not_done(seen);
    foreach (allowed[index])
      whole |= same_result(seen, allowed[index]);
    if (!whole)
      fail($sformatf("%s: MBIST register captured %s", what, result_text(seen)));
  endtask

  // A start scan chained straight into four polls; the first capture is
  // taken before the start
  task automatic polls_after_start(input mbist_result_t allowed [$], input string what,
                                   output mbist_result_t last);
    mbist_result_t results [$];
    host::mbist_scan_chain(1'b1, 5, results);
    foreach (results[scan]) begin
      check_equal(results[scan].start, scan > 0, $sformatf("%s: start level in capture %0d", what, scan));
      check_capture(results[scan], allowed, $sformatf("%s, capture %0d", what, scan));
    end
    last = results[results.size() - 1];
  endtask

  // A refused start with RUN set leaves done set and refused set
  task automatic leave_refused_result();
    mbist_result_t result;
    host::write_register(REG_CTRL, CTRL_TABLES_LOADED);
    u_adc0.arm();
    u_adc1.arm();
    set_run(0);
    host::mbist_scan(1'b1, result);
    wait_cycles(16);
    host::mbist_scan(1'b0, result);
    check(same_result(result, refused_result()), {"refused result before the polls: ", result_text(result)});
    host::write_register(REG_CTRL, 0);
    host::expect_error(1, "MBIST start refused with RUN set");
  endtask

  // Polls straight after starts at four clk phases at 20 MHz and at 2 MHz,
  // then rst_n asserted within the two jtag_tck edges before a Capture-DR,
  // each after a refused start
  task automatic polls_around_starts_and_resets();
    mbist_result_t allowed [$];
    mbist_result_t result;
    mbist_result_t last;
    real           half_period_ns = u_jtag.half_period_ns;
    real           capture_edge_ns = 5.0 * half_period_ns;

    allowed = {refused_result()};
    for (int trial = 0; trial < 5; trial++) begin
      leave_refused_result();
      @(posedge clk);
      wait_ns((trial % 4) * clock_period_ns / 4.0);
      if (trial == 4)
        u_jtag.half_period_ns = 250.0;
      polls_after_start(allowed, $sformatf("start %0d after a refused start, jtag_tck half period %0.0f ns", trial,
                                           u_jtag.half_period_ns), last);
      u_jtag.half_period_ns = half_period_ns;
      check(not_done(last), $sformatf("start %0d: run in progress at the last poll", trial));
      host::mbist_scan(1'b0, result);
    end

    for (real reset_ns = 30.0; reset_ns < capture_edge_ns; reset_ns += 20.0) begin
      leave_refused_result();
      fork
        host::mbist_scan(1'b0, result);
        begin
          wait_ns(reset_ns);
          pulse_reset(100.0);
        end
      join
      check_capture(result, allowed, $sformatf("rst_n %0.0f ns before Capture-DR", capture_edge_ns - reset_ns));
      wait_cycles(8);
      host::mbist_scan(1'b0, result);
      check(not_done(result), {"MBIST register after rst_n: ", result_text(result)});
    end
    host::expect_error(0, "polls after starts and resets");
  endtask

  // An MBIST run stopped by jtag_trst_n in the march of the given macro, with
  // a capture read whose frame opens stop_after_ns ahead of the stop
  task automatic capture_read_at_mbist_stop(input int macro, input real stop_after_ns, output bit accepted);
    mbist_result_t result;
    logic [63:0]   word;
    logic [31:0]   status;

    host::mbist_scan(1'b0, result);
    host::mbist_scan(1'b1, result);

    // halfway through the march of the macro
    wait_cycles(macro * (10 * 256 + 8) + 1280);
    @(negedge clk);
    fork
      host::read_memory(TARGET_CAPTURE, 'h20, word);
      begin
        wait_ns(stop_after_ns);
        host::jtag_reset_by_pin(100.0);
      end
    join
    host::instruction = IR_IDCODE;
    host::jtag_clock_tms(1'b0);

    host::read_status(status);
    check_equal(status[STATUS_MBIST_ACTIVE], 0, "MBIST stopped by jtag_trst_n");
    accepted = !status[STATUS_ERROR];
    if (!accepted) begin
      check_equal(word, 0, "capture read dropped at the MBIST stop");
      host::write_register(REG_STATUS, 32'(1) << STATUS_ERROR);
    end
  endtask

  task automatic test_mbist();
    mbist_result_t result;
    logic [31:0]   status;
    logic [63:0]   data;
    logic [63:0]   pattern;
    int            length;
    string         lane_pattern;
    string         buffer1_pattern;
    string         buffer0_pattern;
    longint        run_cycles;
    int            start_count;
    int            attempts;
    bit            accepted;
    real           stop_after_ns;
    word_queue_t   words;
    int            writes;
    int            outcome;
    int            outcomes [3];
    mbist_result_t allowed [$];

    power_up();
    check_equal(bench_fault_pkg::macro_paths.size(), lanes + 5, "SRAM macros in the design");

    // register length, with start level 0 left in bit 0
    host::select_instruction(IR_MBIST);
    length = lanes + 13;
    pattern = 64'hC3A5_96F0_5A3C_E1D2 & ~(64'(1) << 8);
    host::jtag_scan_dr(pattern, length + 8, data);
    for (int position = length; position < length + 8; position++)
      check_equal(data[position], pattern[position - length], $sformatf("MBIST register bit %0d out", position));
    result = host::decode_mbist(data);
    check_equal(result.done, 0, "MBIST done after power-up");
    check_equal(result.start, 0, "MBIST start level after power-up");

    // refused with RUN set
    host::write_register(REG_CTRL, CTRL_TABLES_LOADED);
    set_run(0);
    wait_cycles(16);
    check_equal(status_run, 1, "RUN set before the MBIST start");
    host::mbist_scan(1'b0, result);
    host::mbist_scan(1'b1, result);
    wait_cycles(200);
    host::mbist_scan(1'b1, result);
    check_equal(result.refused, 1, "MBIST refused with RUN set");
    check_equal(result.pass, 0, "MBIST pass when refused");
    host::read_status(status);
    check_equal(status[STATUS_MBIST_ACTIVE], 0, "MBIST_ACTIVE when refused");
    check_equal(status[STATUS_RUNNING], 1, "RUN kept when the MBIST is refused");
    check_equal(status[STATUS_ERROR], 1, "error bit when the MBIST is refused");
    host::write_register(REG_STATUS, 32'(1) << STATUS_ERROR);
    host::mbist_scan(1'b0, result);
    host::write_register(REG_CTRL, 0);
    wait_cycles(16);

    // RUN write and MBIST start swept across each other in half clk cycles
    $display("%0.1f ns: RUN write against an MBIST start", $realtime);
    host::write_register(REG_CTRL, CTRL_TABLES_LOADED);
    host::expect_error(0, "tables loaded before the sweep");
    outcomes = '{0, 0, 0};
    for (int step = -2 * 6; step <= 2 * 12; step++) begin
      run_against_mbist_start(step * clock_period_ns / 2.0, outcome);
      outcomes[outcome]++;
    end
    $display("RUN write against an MBIST start: RUN %0d times, MBIST %0d times, both or neither %0d times",
             outcomes[RUN_TOOK_EFFECT], outcomes[MBIST_TOOK_EFFECT], outcomes[BOTH_OR_NEITHER]);
    check(outcomes[RUN_TOOK_EFFECT] > 0 && outcomes[MBIST_TOOK_EFFECT] > 0,
          "the sweep reaches both orders of RUN write and MBIST start");

    // a passing run, with host accesses during it
    host::mbist_scan(1'b0, result);
    host::mbist_scan(1'b1, result);
    wait_cycles(50);
    host::read_status(status);
    check_equal(status[STATUS_MBIST_ACTIVE], 1, "MBIST_ACTIVE during the run");
    host::expect_dropped_read(TARGET_CANDIDATES, 'h005, "lane read during MBIST");
    host::expect_dropped_write(TARGET_CANDIDATES, 'hF05, 64'h1, "lane write during MBIST");
    host::expect_dropped_read(TARGET_COEFFICIENTS, 'h05, "coefficient read during MBIST");
    host::expect_dropped_write(TARGET_COEFFICIENTS, 'h05, 64'h1, "coefficient write during MBIST");
    host::expect_dropped_read(TARGET_SINCOS, 'h05, "sine and cosine read during MBIST");
    host::expect_dropped_read(TARGET_DUTY, 'h05, "duty read during MBIST");
    host::expect_dropped_write(TARGET_DUTY, 'h05, 64'h1, "duty write during MBIST");
    host::expect_dropped_read(TARGET_CAPTURE, 'h05, "capture read during MBIST");
    host::write_register(REG_CTRL, CTRL_TABLES_LOADED);
    host::expect_error(1, "TABLES_LOADED during MBIST");
    set_run(0);
    host::expect_error(1, "RUN during MBIST");
    check_equal(status_run, 0, "status_run during MBIST");
    check_equal(gate_out, 0, "gates during MBIST");
    host::expect_register(REG_ID, 32'hFFFF_FF00, 32'h4D50_0100, "register read during MBIST");
    host::mbist_wait(bench_pkg::cycle, result, run_cycles);
    check_equal(result.pass, 1, "MBIST pass");
    check_equal(result.refused, 0, "MBIST refused");
    check_equal(result.fail_mask, 0, "MBIST fail mask");
    host::mbist_scan(1'b0, result);

    // polls chained straight after a start, the passing result before it
    allowed = {result};
    polls_after_start(allowed, "start after a passing run", result);
    check(not_done(result), "run in progress at the last poll after a passing run");
    host::mbist_scan(1'b0, result);
    wait_cycles(16);

    // tables invalid until loaded again
    host::read_status(status);
    check_equal(status[STATUS_MBIST_ACTIVE], 0, "MBIST_ACTIVE after the run");
    check_equal(status[STATUS_TABLES_INVALID], 1, "tables invalid after MBIST");
    set_run(0);
    host::expect_error(1, "RUN after MBIST");
    check_equal(status_run, 0, "status_run after MBIST");
    host::write_register(REG_CTRL, CTRL_TABLES_LOADED);
    host::expect_register(REG_STATUS, 32'(1) << STATUS_TABLES_INVALID, 0, "tables valid after TABLES_LOADED");
    set_run(0);
    wait_cycles(16);
    check_equal(status_run, 1, "RUN after TABLES_LOADED");
    host::write_register(REG_CTRL, 0);
    host::expect_error(0, "RUN after TABLES_LOADED");

    // a full run with its length checked
    host::mbist_run(result);
    check_equal(result.pass, 1, "second MBIST pass");

    // a refused start polled straight after, the passing result before it
    allowed = {result, refused_result()};
    host::write_register(REG_CTRL, CTRL_TABLES_LOADED);
    u_adc0.arm();
    u_adc1.arm();
    set_run(0);
    polls_after_start(allowed, "start refused with RUN set", result);
    check(same_result(result, refused_result()), {"refused result at the last poll: ", result_text(result)});
    host::mbist_scan(1'b0, result);
    host::write_register(REG_CTRL, 0);
    host::expect_error(1, "MBIST start refused with RUN set");
    polls_around_starts_and_resets();

    // stuck cells in the last lane table and in capture buffer 1
    lane_pattern = $sformatf("g_lane[%0d].u_lane.u_cand", lanes - 1);
    buffer1_pattern = "u_capture.g_buf[1]";
    buffer0_pattern = "u_capture.g_buf[0]";
    check_macro_pattern(lane_pattern);
    check_macro_pattern(buffer1_pattern);
    check_macro_pattern(buffer0_pattern);
    bench_fault_pkg::add_fault(lane_pattern, 'h5A, 17, 1'b1);
    bench_fault_pkg::add_fault(buffer1_pattern, 'hC3, 40, 1'b0);
    host::mbist_run(result);
    check_equal(result.done, 1, "MBIST done with faults");
    check_equal(result.pass, 0, "MBIST pass with faults");
    check_equal(result.fail_mask, (16'(1) << (lanes - 1)) | (16'(1) << (lanes + 4)), "MBIST fail mask");
    check_equal(result.first, lanes - 1, "MBIST first failing macro");

    bench_fault_pkg::clear_faults();
    bench_fault_pkg::add_fault(buffer0_pattern, 'hFF, 63, 1'b0);
    host::mbist_run(result);
    check_equal(result.pass, 0, "MBIST pass with a capture buffer fault");
    check_equal(result.fail_mask, 16'(1) << (lanes + 3), "MBIST fail mask of capture buffer 0");
    check_equal(result.first, lanes + 3, "MBIST first failing macro, capture buffer 0");
    bench_fault_pkg::clear_faults();

    set_run(0);
    host::expect_error(1, "RUN after the failing MBIST");
    host::expect_register(REG_STATUS, 32'(1) << STATUS_TABLES_INVALID, 32'(1) << STATUS_TABLES_INVALID,
                    "tables invalid after the failing MBIST");

    // capture buffer 1 filling, so the host reads buffer 0
    $display("%0.1f ns: capture reads next to a stopped MBIST", $realtime);
    host::write_register(REG_CTRL, CTRL_TABLES_LOADED);
    u_adc0.arm();
    u_adc1.arm();
    start_count = carrier_count;
    set_run(CTRL_CAPTURE_EN);
    wait_carrier(start_count + 129, 130 * 4 * bench_pkg::period);

    // buffer 0 read while records go into buffer 1
    writes = bench_fault_pkg::writes_of(capture_macro(1));
    read_capture('h00, 4, 1, words);
    check(bench_fault_pkg::writes_of(capture_macro(1)) > writes, "records written into buffer 1 during the read");
    host::write_register(REG_CTRL, 0);
    host::expect_register(REG_STATUS, 32'(1) << STATUS_CAPTURE_BUFFER, 32'(1) << STATUS_CAPTURE_BUFFER,
                          "capture buffer 1 filling after 128 records");

    // The stop comes one cycle earlier against the read frame in each attempt,
    // starting two cycles after its last address edge. The first read that is
    // not dropped is the closest one to the stop, and the macro models check
    // the idle cycles around each BIST enable change.
    for (int buffer = 0; buffer < 2; buffer++) begin
      attempts = 0;
      accepted = 0;
      stop_after_ns = 24 * 2.0 * u_spi.half_period_ns + 2.0 * clock_period_ns;
      while (!accepted && attempts < 6) begin
        capture_read_at_mbist_stop(lanes + 3 + buffer, stop_after_ns, accepted);
        if (attempts == 0)
          check(!accepted, $sformatf("first capture read at the stop in buffer %0d's march dropped", buffer));
        attempts++;
        stop_after_ns -= clock_period_ns;
      end
      check(accepted, $sformatf("capture read accepted at the stop in buffer %0d's march", buffer));
      $display("capture read accepted in attempt %0d at the stop in buffer %0d's march", attempts, buffer);
    end
    host::expect_error(0, "capture reads next to a stopped MBIST");
  endtask

  // ===========================================================================
  // jtag
  // ===========================================================================

  // A shift from Run-Test/Idle split by pause_cycles in the pause state; TDO
  // must be released while paused
  task automatic jtag_paused_shift(input bit instruction_register, input int first, input int second,
                                   input int pause_cycles, output logic [63:0] data_out);
    logic [127:0] tms_bits = 0;
    logic [127:0] tdo_bits;
    int           position = 0;
    int           shifted = 0;
    int           shift_cycle [64];
    int           pause_start;

    // Select-DR (and Select-IR), Capture, Shift
    tms_bits[position++] = 1;
    if (instruction_register)
      tms_bits[position++] = 1;
    tms_bits[position++] = 0;
    tms_bits[position++] = 0;
    for (int index = 0; index < first; index++) begin
      shift_cycle[shifted++] = position;
      tms_bits[position++] = (index == first - 1);
    end

    // Pause, Exit2, Shift
    pause_start = position;
    repeat (pause_cycles)
      tms_bits[position++] = 0;
    tms_bits[position++] = 1;
    tms_bits[position++] = 0;
    for (int index = 0; index < second; index++) begin
      shift_cycle[shifted++] = position;
      tms_bits[position++] = (index == second - 1);
    end

    // Update, Run-Test/Idle
    tms_bits[position++] = 1;
    tms_bits[position++] = 0;
    host::jtag_sequence(tms_bits, 0, position, tdo_bits);

    data_out = 0;
    for (int index = 0; index < shifted; index++)
      data_out[index] = tdo_bits[shift_cycle[index]];
    for (int cycle = pause_start + 1; cycle < pause_start + pause_cycles; cycle++)
      check_equal(tdo_bits[cycle], 1, "jtag_tdo released in the pause state");
  endtask

  // TCK rests low after the falling edge in Update-DR, which IEEE 1149.1
  // allows and where the update takes effect
  real rest_ns = 1500.0;

  // clk cycles in which any gate of the mask is on
  task automatic count_gates_on(input logic [11:0] mask, input int cycles, output int count);
    count = 0;
    repeat (cycles) begin
      @(negedge clk);
      if ((gate_out & mask) != 0)
        count++;
    end
  endtask

  // A DR scan to Update-DR, a rest there, then Run-Test/Idle. STATUS is read
  // with its address edges timed so that the word is fetched 300 ns into
  // the rest.
  task automatic status_during_update_rest(input int length, input logic [63:0] data,
                                           output logic [31:0] status);
    real to_update_ns = 2.0 * u_jtag.half_period_ns * (length + 4);
    real address_ns = 2.0 * u_spi.half_period_ns * 24;
    fork
      begin
        host::jtag_scan_dr_to_update(data, length);
        wait_ns(rest_ns);
        host::jtag_clock_tms(1'b0);
      end
      begin
        wait_ns(to_update_ns + 300.0 - address_ns);
        host::read_status(status);
      end
    join
  endtask

  task automatic test_jtag();
    logic [31:0]  status;
    int           start_count;
    int           gates_on;
    logic [127:0] tdo_bits;
    logic [63:0] data;
    logic [63:0] pattern;
    logic [3:0]  captured;
    logic [3:0]  bypass_codes [5] = '{4'h0, 4'h4, 4'h7, 4'hA, 4'hE};
    mbist_result_t result;

    power_up();
    check(jtag_released(), "jtag_tdo released after the TAP reset");

    // IDCODE selected by the reset, 32 bits long
    pattern = 64'h0000_0000_0000_00A5;
    host::jtag_scan_dr(pattern, 40, data);
    check_equal(data[31:0], IDCODE, "IDCODE after jtag_trst_n");
    check_equal(data[39:32], 8'hA5, "IDCODE register length");
    check(jtag_released(), "jtag_tdo released in Run-Test/Idle");

    // instruction register capture and IDCODE by instruction
    host::select_instruction(IR_BYPASS);
    host::jtag_scan_ir(IR_IDCODE, captured);
    check_equal(captured, 4'b0001, "IR capture value");
    host::jtag_scan_dr(64'hFFFF_FFFF, 32, data);
    check_equal(data[31:0], IDCODE, "IDCODE by instruction");

    // BYPASS: one bit capturing 0
    host::select_instruction(IR_BYPASS);
    pattern = 64'h0000_0000_0000_B2C5;
    host::jtag_scan_dr(pattern, 17, data);
    check_equal(data[0], 0, "BYPASS captures 0");
    check_equal(data[16:1], pattern[15:0], "BYPASS delay of one bit");
    foreach (bypass_codes[index]) begin
      host::select_instruction(bypass_codes[index]);
      host::jtag_scan_dr(pattern, 17, data);
      check_equal(data[16:0], {pattern[15:0], 1'b0}, $sformatf("code 0x%0h selects BYPASS", bypass_codes[index]));
    end

    // SCAN_MODE has one bit and stays clear with test_mode low
    host::select_instruction(IR_SCAN_MODE);
    host::jtag_scan_dr(64'h3, 2, data);
    check_equal(data[1], 1, "SCAN_MODE register length");
    host::jtag_scan_dr(64'h0, 2, data);
    check_equal(data[0], 0, "scan-mode bit with test_mode low");
    host::expect_register(REG_ID, 32'hFFFF_FF00, 32'h4D50_0100, "SPI with SCAN_MODE and test_mode low");

    // MBIST register capture
    host::select_instruction(IR_MBIST);
    host::mbist_scan(1'b0, result);
    check_equal(result.done, 0, "MBIST done before any run");

    // MBIST start taken in Update-DR with jtag_tck resting low
    wait_cycles(8);
    host::expect_register(REG_STATUS, 32'(1) << STATUS_MBIST_ACTIVE, 0, "MBIST_ACTIVE before the start");
    status_during_update_rest(lanes + 13, 64'h1, status);
    check_equal(status[STATUS_MBIST_ACTIVE], 1, "STATUS.MBIST_ACTIVE with jtag_tck resting low in Update-DR");
    host::mbist_scan(1'b0, result);
    wait_cycles(16);
    host::expect_register(REG_STATUS, 32'(1) << STATUS_MBIST_ACTIVE, 0, "MBIST stopped after the rest");

    // Pause-DR and Pause-IR in the middle of a shift
    host::select_instruction(IR_IDCODE);
    jtag_paused_shift(1'b0, 10, 22, 4, data);
    check_equal(data[31:0], IDCODE, "IDCODE shifted around Pause-DR");
    jtag_paused_shift(1'b1, 2, 2, 3, data);
    check_equal(data[3:0], 4'b0001, "IR capture shifted around Pause-IR");
    host::instruction = 4'h0;
    host::jtag_scan_dr(pattern, 9, data);
    check_equal(data[8:0], {pattern[7:0], 1'b0}, "BYPASS after the paused IR scan");

    // Capture-DR straight to Exit1-DR
    host::jtag_sequence(128'b01101, 0, 5, tdo_bits);
    check(jtag_released(), "jtag_tdo released after an empty scan");

    // Capture-IR straight to Exit1-IR updates the captured 0b0001, which is IDCODE
    host::select_instruction(IR_BYPASS);
    host::jtag_sequence(128'b011011, 0, 6, tdo_bits);
    check(jtag_released(), "jtag_tdo released after an empty IR scan");
    host::instruction = IR_IDCODE;
    host::jtag_scan_dr(64'h0, 32, data);
    check_equal(data[31:0], IDCODE, "IDCODE after an empty IR scan");

    // the scan-mode bit with test_mode high, cleared by test_mode low
    test_mode = 1;
    host::select_instruction(IR_SCAN_MODE);
    bench_pkg::test_mode_on = 1;
    host::jtag_scan_dr(64'h1, 1, data);
    wait_cycles(64);
    check_equal(gate_out[11:8], 0, "gate_out[11:8] in scan mode");
    test_mode = 0;
    wait_cycles(8);
    power_up();
    bench_pkg::test_mode_on = 0;
    host::select_instruction(IR_SCAN_MODE);
    host::jtag_scan_dr(64'h0, 1, data);
    check_equal(data[0], 0, "scan-mode bit after test_mode low");
    host::expect_register(REG_ID, 32'hFFFF_FF00, 32'h4D50_0100, "SPI after scan mode");

    // Scan mode taken in Update-DR with jtag_tck resting low and the gates
    // switching. gate_out[7:0] carry the chain ends in scan mode, so only
    // gate_out[11:8] must go low.
    host::write_register(REG_CTRL, CTRL_TABLES_LOADED);
    u_adc0.arm();
    u_adc1.arm();
    start_count = carrier_count;
    set_run(0);
    wait_carrier(start_count + 1, 8 * bench_pkg::period);
    test_mode = 1;
    host::select_instruction(IR_SCAN_MODE);
    count_gates_on(12'hF00, 40, gates_on);
    check(gates_on > 0, "gate_out[11:8] switching with test_mode high before SCAN_MODE");
    bench_pkg::test_mode_on = 1;
    host::jtag_scan_dr_to_update(64'h1, 1);
    wait_ns(rest_ns - 1000.0);
    count_gates_on(12'hF00, int'(1000.0 / clock_period_ns), gates_on);
    check_equal(gates_on, 0,
                "cycles of gate_out[11:8] on in the last microsecond of a jtag_tck rest in Update-DR of SCAN_MODE");
    host::jtag_clock_tms(1'b0);
    test_mode = 0;
    wait_cycles(8);
    power_up();
    bench_pkg::test_mode_on = 0;
    host::expect_register(REG_STATUS, 32'(1) << STATUS_RUNNING, 0, "RUN clear after the scan-mode rest");

    // the TAP reset by TMS selects IDCODE again
    host::jtag_reset_by_tms();
    host::instruction = IR_IDCODE;
    host::jtag_scan_dr(64'h0, 32, data);
    check_equal(data[31:0], IDCODE, "IDCODE after five TMS ones");
    check(jtag_released(), "jtag_tdo released after the scans");
  endtask

  // ===========================================================================
  // encoder
  // ===========================================================================

  task automatic expect_encoder(input int position, input int angle, input string what);
    word_queue_t words;
    host::spi_read(host::address(TARGET_REGISTERS, REG_POSITION), 2, words);
    check_equal(words[0], unsigned16(position), {what, ": POSITION"});
    check_equal(words[1], unsigned16(angle), {what, ": ANGLE"});
  endtask

  task automatic test_encoder();
    real         spacing = 4.0 * clock_period_ns + 0.7;
    int          position = 0;
    int          angle = 0;
    int          step = 'h123;
    logic [31:0] status;
    logic [31:0] value;
    int          start_count;

    power_up();
    expect_encoder(0, 0, "after reset");

    // up and down with A leading B counting up
    host::write_register(REG_ANGLE_STEP, step);
    u_encoder.move(10, spacing);
    position += 10;
    angle += 10 * step;
    expect_encoder(position, angle, "ten up");
    u_encoder.move(-25, spacing);
    position -= 25;
    angle -= 25 * step;
    expect_encoder(position, angle, "25 down");
    u_encoder.move(3, 3.0 * clock_period_ns + 0.3);
    position += 3;
    angle += 3 * step;
    expect_encoder(position, angle, "three up at three cycles each");

    // DIR reverses both counts
    host::write_register(REG_ENC_CTRL, 32'h2);
    u_encoder.move(5, spacing);
    position -= 5;
    angle -= 5 * step;
    expect_encoder(position, angle, "five up with DIR set");
    host::write_register(REG_ENC_CTRL, 32'h0);

    // both inputs at once
    host::write_register(REG_IRQ_ENABLE, 32'(1) << STATUS_ENC_ERROR);
    check_interrupt("encoder error enabled, none pending");
    u_encoder.jump(spacing);
    expect_encoder(position, angle, "after an invalid transition");
    host::read_status(status);
    check_equal(status[STATUS_ENC_ERROR], 1, "ENC_ERROR after an invalid transition");
    check_interrupt("encoder error pending");
    check_equal(status_irq_n, 0, "status_irq_n with ENC_ERROR");
    u_encoder.move(2, spacing);
    position += 2;
    angle += 2 * step;
    expect_encoder(position, angle, "counting after an invalid transition");
    host::write_register(REG_STATUS, 32'(1) << STATUS_ENC_ERROR);
    host::expect_register(REG_STATUS, 32'(1) << STATUS_ENC_ERROR, 0, "ENC_ERROR after write 1 to clear");
    check_interrupt("encoder error cleared");
    host::write_register(REG_IRQ_ENABLE, 0);

    // index pulse
    host::write_register(REG_ANGLE_OFFSET, 32'h4321);
    u_encoder.index_pulse(5.0 * clock_period_ns);
    expect_encoder(position, angle, "index pulse with Z_EN clear");
    host::write_register(REG_ENC_CTRL, 32'h1);
    u_encoder.index_pulse(5.0 * clock_period_ns);
    angle = 'h4321;
    expect_encoder(position, angle, "index pulse with Z_EN set");
    u_encoder.move(-4, spacing);
    position -= 4;
    angle -= 4 * step;
    expect_encoder(position, angle, "after the index");
    host::write_register(REG_ENC_CTRL, 32'h0);
    host::expect_error(0, "encoder register accesses");

    // speed per sample, on a long period
    host::write_register(REG_PERIOD, 1500);
    host::write_register(REG_CTRL, CTRL_TABLES_LOADED);
    u_adc0.arm();
    u_adc1.arm();
    start_count = carrier_count;
    set_run(0);
    wait_carrier(start_count + 1, 4 * 1500 + 400);
    host::expect_register(REG_SPEED, 32'hFFFF_FFFF, 0, "SPEED of the first sample");
    u_encoder.move(7, spacing);
    wait_carrier(start_count + 2, 4 * 1500 + 400);
    wait_cycles(4 * (bench_pkg::conv + 12));
    host::expect_register(REG_SPEED, 32'hFFFF_FFFF, unsigned16(7 * step), "SPEED after seven transitions");
    u_encoder.move(-2, spacing);
    wait_carrier(start_count + 3, 4 * 1500 + 400);
    wait_cycles(4 * (bench_pkg::conv + 12));
    host::expect_register(REG_SPEED, 32'hFFFF_FFFF, unsigned16(-2 * step), "SPEED after two transitions down");
    host::write_register(REG_CTRL, 0);
    position += 5;
    angle += 5 * step;
    expect_encoder(position, angle, "after the samples");
    host::expect_error(0, "the end of the encoder run");
  endtask

  // ===========================================================================
  // resets
  // ===========================================================================

  task automatic check_idle_outputs(input string what);
    check_equal(gate_out, 0, {what, ": gate_out"});
    check_equal(adc_convst, 0, {what, ": adc_convst"});
    check_equal(adc_rd_n, 2'b11, {what, ": adc_rd_n"});
    check_equal(status_run, 0, {what, ": status_run"});
    check_equal(status_trip, 0, {what, ": status_trip"});
    check_equal(status_sync, 0, {what, ": status_sync"});
    check_equal(status_capture, 0, {what, ": status_capture"});
    check_equal(status_irq_n, 1, {what, ": status_irq_n"});
  endtask

  // Scan mode hands rst_n straight to the clk registers, and a tester applies
  // it with clk stopped. clk is held after the given cycle of the first period
  // with RUN set.
  task automatic scan_reset_with_clock_held(input int hold_cycle);
    logic [63:0] data;
    word_queue_t words;
    int          start_count;

    host::write_register(REG_CTRL, CTRL_TABLES_LOADED);
    u_adc0.arm();
    u_adc1.arm();
    start_count = carrier_count;
    set_run(0);
    wait_carrier(start_count + 1, 8 * bench_pkg::period);
    while (bench_pkg::cycle < carrier_cycle + hold_cycle)
      @(negedge clk);
    clock_held = 1;

    // scan mode, rst_n
    bus_quiet = 1;
    bench_pkg::test_mode_on = 1;
    test_mode = 1;
    host::select_instruction(IR_SCAN_MODE);
    host::jtag_scan_dr(64'h1, 1, data);
    rst_n = 0;
    wait_ns(100.0);
    rst_n = 1;
    wait_ns(20.0);
    clock_held = 0;

    // Scan mode is left with clk low, so that the clock muxes make no edge,
    // and after the reset synchronizer has released, so that the core is not
    // reset again.
    wait_cycles(4);
    @(negedge clk);
    test_mode = 0;
    bus_quiet = 0;
    host::jtag_reset_by_pin(100.0);
    host::instruction = IR_IDCODE;
    host::jtag_clock_tms(1'b0);
    bench_pkg::test_mode_on = 0;

    host::spi_read(host::address(TARGET_REGISTERS, REG_DECISION), 4, words);
    foreach (words[position])
      check_equal(words[position], 64'(reset_value(REG_DECISION + position)),
                  $sformatf("register 0x%02h after rst_n in scan mode, clk held at cycle %0d of the period",
                            REG_DECISION + position, hold_cycle));
  endtask

  // Five TMS ones reach Test-Logic-Reset, which disables the test logic like
  // jtag_trst_n: the run stops and reports not done, the start level is low
  task automatic mbist_stopped_by_tms(input int delay_cycles);
    logic [31:0]   status;
    mbist_result_t result;

    host::write_register(REG_CTRL, CTRL_TABLES_LOADED);
    host::mbist_scan(1'b0, result);
    wait_cycles(8);
    host::mbist_scan(1'b1, result);
    wait_cycles(delay_cycles);
    host::jtag_reset_by_tms();
    wait_cycles(100);

    host::read_status(status);
    check_equal(status[STATUS_MBIST_ACTIVE], 0,
                $sformatf("STATUS.MBIST_ACTIVE after Test-Logic-Reset %0d cycles into the run", delay_cycles));
    check_equal(status[STATUS_TABLES_INVALID], 1,
                $sformatf("tables invalid after the run stopped %0d cycles in", delay_cycles));

    // the capture shows the TAP's state, and the update of 0 stops a run left going
    host::mbist_scan(1'b0, result);
    check_equal(result.done, 0, $sformatf("MBIST done after Test-Logic-Reset %0d cycles into the run", delay_cycles));
    check_equal(result.start, 0,
                $sformatf("MBIST start level after Test-Logic-Reset %0d cycles into the run", delay_cycles));
    wait_cycles(16);
    host::expect_error(0, $sformatf("Test-Logic-Reset %0d cycles into the run", delay_cycles));
  endtask

  task automatic test_resets();
    int            reset_delays [3] = '{100, 900, 3000};
    logic [63:0]   data;
    logic [63:0]   high_bits;
    logic [63:0]   word;
    word_queue_t   words;
    logic [31:0]   status;
    mbist_result_t result;
    logic [63:0]   original [4];
    logic [63:0]   written [3];
    int            start_count;
    int            bits;

    power_up();

    // spi_cs_n high for 50 ns in the middle of a word
    $display("%0.1f ns: spi_cs_n high mid word", $realtime);
    for (int index = 0; index < 3; index++)
      original[index] = 64'($urandom);
    words = {original[0], original[1], original[2]};
    host::spi_write(host::address(TARGET_DUTY, 'h20), words);
    written[0] = 64'(32'h600D_0001);
    written[1] = 64'(32'h0BAD_0002);
    host::spi_open();
    host::spi_send(64'h02, 8);
    host::spi_send(64'(host::address(TARGET_DUTY, 'h20)), 16);
    host::spi_send(written[0], 64);
    host::spi_send(written[1] >> 34, 30);
    host::spi_close(50.0);
    host::spi_read(host::address(TARGET_DUTY, 'h20), 3, words);
    check_equal(words[0], written[0], "word completed before spi_cs_n high");
    check_equal(words[1], original[1], "word cut by spi_cs_n high dropped");
    check_equal(words[2], original[2], "word after the cut untouched");
    host::expect_error(0, "frame cut by spi_cs_n");

    // rst_n in the middle of a table write; the rest of the frame is a
    // well-formed write of IRQ_ENABLE that must be ignored
    $display("%0.1f ns: rst_n during a table write", $realtime);
    for (int index = 0; index < 4; index++)
      original[index] = 64'($urandom);
    words = {original[0], original[1], original[2], original[3]};
    host::spi_write(host::address(TARGET_DUTY, 'h30), words);
    written[0] = 64'(32'h1234_5678);
    written[1] = 64'(32'h9ABC_DEF0);
    written[2] = 64'(32'h0F1E_2D3C);
    host::spi_open();
    host::spi_send(64'h02, 8);
    host::spi_send(64'(host::address(TARGET_DUTY, 'h30)), 16);
    host::spi_send(written[0], 64);
    host::spi_send(written[1] >> 44, 20);
    pulse_reset(100.0);
    host::spi_send({40'h0, 8'h02, host::address(TARGET_REGISTERS, REG_IRQ_ENABLE)}, 24);
    host::spi_send(64'hFFFF_FFFF, 64);
    host::spi_send(written[2], 64);
    host::spi_close(100.0);
    host::spi_read(host::address(TARGET_DUTY, 'h30), 4, words);
    check_equal(words[0], written[0], "word written before rst_n kept");
    check_equal(words[1], original[1], "word cut by rst_n dropped");
    check_equal(words[2], original[2], "rest of the frame after rst_n ignored");
    check_equal(words[3], original[3], "rest of the frame after rst_n ignored, last word");
    check_reset_values("after rst_n in a frame");

    // A frame opened 1.5 cycles before the rst_n release is open across it
    // and must be ignored. One opened with the release must be accepted.
    $display("%0.1f ns: frames at the rst_n release", $realtime);
    rst_n = 0;
    wait_ns(100.0);
    @(posedge clk);
    wait_ns(0.2 * clock_period_ns);
    fork
      host::spi_open();
      begin
        wait_ns(1.5 * clock_period_ns);
        rst_n = 1;
      end
    join
    host::spi_send({40'h0, 8'h02, host::address(TARGET_REGISTERS, REG_IRQ_ENABLE)}, 24);
    host::spi_send(64'(32'(1) << STATUS_ENC_ERROR), 64);
    host::spi_close(100.0);
    host::expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 0, "frame opened before the rst_n release");

    rst_n = 0;
    wait_ns(100.0);
    @(posedge clk);
    wait_ns(0.2 * clock_period_ns);
    rst_n = 1;
    host::spi_open();
    host::spi_send({40'h0, 8'h02, host::address(TARGET_REGISTERS, REG_IRQ_ENABLE)}, 24);
    host::spi_send(64'(32'(1) << STATUS_ENC_ERROR), 64);
    host::spi_close(100.0);
    host::expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'(1) << STATUS_ENC_ERROR,
                          "frame opened with the rst_n release");
    host::write_register(REG_IRQ_ENABLE, 0);
    host::expect_error(0, "frames at the rst_n release");

    // rst_n during evaluation, with bank 1 active and sticky bits set
    $display("%0.1f ns: rst_n during evaluation", $realtime);
    u_encoder.jump(30.0);
    u_encoder.home(30.0);
    host::read_memory(9, 0, word);
    host::write_register(REG_IRQ_ENABLE, (32'(1) << STATUS_ERROR) | (32'(1) << STATUS_ENC_ERROR));
    host::write_register(REG_CTRL, CTRL_SWAP | CTRL_TABLES_LOADED);
    host::read_status(status);
    check_equal(status & 32'h0000_044A, 32'h0000_0448, "STATUS before rst_n");
    u_adc0.arm();
    u_adc1.arm();
    start_count = carrier_count;
    set_run(CTRL_CAPTURE_EN);
    wait_carrier(start_count + 2, 8 * bench_pkg::period);
    wait_cycles(4 * (bench_pkg::conv + 7) + 300);
    check_equal(status_irq_n, 0, "status_irq_n before rst_n");
    pulse_reset(100.0);
    check_reset_values("after rst_n during evaluation");
    check_idle_outputs("after rst_n during evaluation");
    host::expect_memory(TARGET_DUTY, 'h30, written[0], "SRAM contents kept through rst_n");
    host::write_register(REG_CTRL, CTRL_TABLES_LOADED);
    u_adc0.arm();
    u_adc1.arm();
    start_count = carrier_count;
    set_run(0);
    wait_carrier(start_count + 1, 8 * bench_pkg::period);
    host::write_register(REG_CTRL, 0);
    host::expect_error(0, "RUN after rst_n");

    // the TAP keeps Shift-DR through rst_n
    $display("%0.1f ns: rst_n in Shift-DR", $realtime);
    host::select_instruction(IR_IDCODE);
    host::jtag_enter_shift_dr();
    host::jtag_shift(64'h0, 10, 1'b0, data);
    pulse_reset(100.0);
    host::jtag_shift(64'h0, 22, 1'b1, high_bits);
    host::jtag_update_to_idle();
    check_equal({high_bits[21:0], data[9:0]}, IDCODE, "IDCODE shifted across rst_n");

    // jtag_trst_n in the middle of Shift-DR
    $display("%0.1f ns: jtag_trst_n in Shift-DR", $realtime);
    host::select_instruction(IR_BYPASS);
    host::jtag_enter_shift_dr();
    host::jtag_shift(64'h15, 5, 1'b0, data);
    host::jtag_reset_by_pin(100.0);
    host::instruction = IR_IDCODE;
    host::jtag_clock_tms(1'b0);
    check(jtag_released(), "jtag_tdo released after jtag_trst_n");
    host::jtag_scan_dr(64'h0, 32, data);
    check_equal(data[31:0], IDCODE, "IDCODE after jtag_trst_n in Shift-DR");

    // jtag_trst_n during an MBIST run
    $display("%0.1f ns: jtag_trst_n during MBIST", $realtime);
    host::mbist_scan(1'b0, result);
    host::mbist_scan(1'b1, result);
    wait_cycles(3000);
    host::expect_register(REG_STATUS, 32'(1) << STATUS_MBIST_ACTIVE, 32'(1) << STATUS_MBIST_ACTIVE, "MBIST running");
    host::jtag_reset_by_pin(100.0);
    host::instruction = IR_IDCODE;
    host::jtag_clock_tms(1'b0);
    host::jtag_scan_dr(64'h0, 32, data);
    check_equal(data[31:0], IDCODE, "IDCODE after jtag_trst_n during MBIST");
    host::read_status(status);
    check_equal(status[STATUS_MBIST_ACTIVE], 0, "MBIST stopped by jtag_trst_n");
    check_equal(status[STATUS_TABLES_INVALID], 1, "tables invalid after the stopped MBIST");
    host::write_memory(TARGET_DUTY, 'h34, 64'(32'h5EED_0034));
    host::expect_memory(TARGET_DUTY, 'h34, 64'(32'h5EED_0034), "host access after the stopped MBIST");
    host::expect_error(0, "host access after the stopped MBIST");
    host::mbist_scan(1'b0, result);
    check_equal(result.done, 0, "MBIST reports not done after jtag_trst_n");
    check_equal(result.start, 0, "MBIST start level after jtag_trst_n");
    host::mbist_run(result);
    check_equal(result.pass, 1, "MBIST pass after the stopped run");

    // Test-Logic-Reset reached through jtag_tms during an MBIST run
    $display("%0.1f ns: Test-Logic-Reset through jtag_tms during MBIST", $realtime);
    foreach (reset_delays[index])
      mbist_stopped_by_tms(reset_delays[index]);
    host::write_register(REG_CTRL, CTRL_TABLES_LOADED);
    u_adc0.arm();
    u_adc1.arm();
    start_count = carrier_count;
    set_run(0);
    wait_carrier(start_count + 1, 8 * bench_pkg::period);
    wait_cycles(16);
    check_equal(status_run, 1, "RUN after the runs stopped by Test-Logic-Reset");
    check(gate_out != 0, "gates follow the decisions after the runs stopped by Test-Logic-Reset");
    host::write_register(REG_CTRL, 0);
    host::expect_error(0, "RUN after the runs stopped by Test-Logic-Reset");

    // an MBIST start level held through rst_n starts nothing
    $display("%0.1f ns: MBIST start level through rst_n", $realtime);
    host::mbist_scan(1'b0, result);
    host::mbist_scan(1'b1, result);
    wait_cycles(2000);
    pulse_reset(100.0);
    host::expect_register(REG_STATUS, 32'(1) << STATUS_MBIST_ACTIVE, 0, "MBIST after rst_n");
    wait_cycles(1000);
    host::expect_register(REG_STATUS, 32'(1) << STATUS_MBIST_ACTIVE, 0, "no MBIST from the held start level");
    host::mbist_scan(1'b1, result);
    check_equal(result.start, 1, "TAP keeps the start level through rst_n");
    wait_cycles(200);
    host::expect_register(REG_STATUS, 32'(1) << STATUS_MBIST_ACTIVE, 0, "no MBIST after another update");
    host::mbist_scan(1'b0, result);
    host::mbist_scan(1'b1, result);
    wait_cycles(50);
    host::expect_register(REG_STATUS, 32'(1) << STATUS_MBIST_ACTIVE, 32'(1) << STATUS_MBIST_ACTIVE,
                    "MBIST after the level was seen low");
    host::jtag_reset_by_pin(100.0);
    host::instruction = IR_IDCODE;
    host::jtag_clock_tms(1'b0);
    wait_cycles(50);
    host::expect_register(REG_STATUS, 32'(1) << STATUS_MBIST_ACTIVE, 0, "MBIST stopped again");

    // rst_n in scan mode with clk held around the winner strobe. PERIOD is at
    // its reset value, the shortest period, where the decision waits 13 cycles
    // in the shadow register and takes 8 more to the gate pins, and the winner
    // strobe comes about 10 cycles ahead of the decision.
    $display("%0.1f ns: rst_n in scan mode with clk held", $realtime);
    for (int hold_cycle = 4 * bench_pkg::period - 36; hold_cycle <= 4 * bench_pkg::period - 28; hold_cycle++)
      scan_reset_with_clock_held(hold_cycle);
    check_reset_values("after rst_n in scan mode");
    check_idle_outputs("after rst_n in scan mode");
    host::expect_error(0, "rst_n in scan mode");

    // every reset at once from a random state
    $display("%0.1f ns: every reset at once", $realtime);
    host::write_register(REG_CTRL, CTRL_TABLES_LOADED);
    host::write_register(REG_IRQ_ENABLE, 32'($urandom) & IRQ_SOURCES);
    host::write_register(REG_ANGLE_STEP, 32'($urandom_range(1, 65535)));
    u_encoder.move(int'($urandom_range(1, 40)), 31.0);
    u_encoder.home(31.0);
    u_adc0.arm();
    u_adc1.arm();
    start_count = carrier_count;
    set_run(CTRL_CAPTURE_EN);
    wait_carrier(start_count + int'($urandom_range(1, 3)), 16 * bench_pkg::period);
    wait_cycles(int'($urandom_range(0, 4 * bench_pkg::period - 1)));
    host::select_instruction(IR_BYPASS);
    host::jtag_enter_shift_dr();
    host::jtag_shift(64'($urandom), int'($urandom_range(1, 20)), 1'b0, data);
    bits = int'($urandom_range(1, 63));
    host::spi_open();
    host::spi_send(64'h02, 8);
    host::spi_send(64'(host::address(TARGET_REGISTERS, REG_IRQ_ENABLE)), 16);
    host::spi_send(64'($urandom), bits);
    $display("all resets after %0d carrier starts, %0d bits into an SPI word", carrier_count - start_count, bits);
    rst_n = 0;
    u_jtag.trst_n = 0;
    u_spi.cs_n = 1;
    #1;
    check_equal(gate_out, 0, "gates at once with every reset");
    wait_ns(99.0);
    rst_n = 1;
    u_jtag.trst_n = 1;
    check_reset_values("after every reset at once");
    check_idle_outputs("after every reset at once");
    host::instruction = IR_IDCODE;
    host::jtag_clock_tms(1'b0);
    host::jtag_scan_dr(64'h0, 32, data);
    check_equal(data[31:0], IDCODE, "IDCODE after every reset at once");
    host::select_instruction(IR_BYPASS);
    host::expect_error(0, "the end of the resets run");
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================

  initial begin
    string test;
    int    tripped_at;

    rst_n = 0;
    test_mode = 0;
    gate_enable = 1;
    gate_fault_n = 2'b11;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("test %s, clk period %0.3f ns", test, clock_period_ns);

    case (test)
      "workload", "step", "revolution", "virtual", "ties", "overrun", "bands": begin
        window_report = test == "workload";
        run_case(test, tripped_at);
        if (case_loaded && test == "workload")
          test_workload();
        if (case_loaded && test == "overrun")
          test_overrun(tripped_at);

        // negative model terms, on the tables that the bands case left
        if (case_loaded && test == "bands")
          run_case("negative", tripped_at);

        // winners whose cost moves with the lowest bits of the step-2 base
        if (case_loaded && test == "ties")
          run_case("boundary", tripped_at);

        // minimum pulse width across the carrier start
        if (case_loaded && test == "virtual")
          run_case("carrier", tripped_at);
      end
      "access":  test_access();
      "resets":  test_resets();
      "mbist":   test_mbist();
      "jtag":    test_jtag();
      "encoder": test_encoder();
      default:   fail($sformatf("unknown test %s", test));
    endcase

    wait_cycles(20);
    $display("%0d checks, %0d errors, %0d pad output changes, %0d cycles", check_count, error_count,
             u_pad_phase.changes, bench_pkg::cycle);
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
