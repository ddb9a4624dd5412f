// =============================================================================
// pwm_checker.sv
// Gate outputs against the expected leg intervals
// =============================================================================

`timescale 1ns/1ps

module pwm_checker (
  input logic        clk,
  input logic        rst_n,
  input logic        convst,
  input logic [11:0] gate_out
);

  localparam int COUNT_LIMIT = 255;

  bit          armed = 0;
  int          last_period = 0;
  int          period_index = -1;
  int          phase = 0;
  int          cycle_in_phase = 0;
  int          level [6];
  int          count [6];
  logic [11:0] expected = 0;
  logic [11:0] expected_before = 0;
  logic [11:0] observed_before = 0;
  logic [11:0] previous_gates = 0;
  logic        previous_convst = 0;
  longint      carrier_cycle = 0;
  longint      change_cycle = 0;
  bit          trip_period = 0;

  // periods checked, carrier starts seen, latency figures
  int          periods_checked = 0;
  int          carrier_starts = 0;
  int          latency_count = 0;
  longint      latency_minimum = 0;
  longint      latency_maximum = 0;
  bit          trip_seen = 0;

  // Checks periods 0 to periods - 1 from the next carrier start on. Period 0
  // carries the zero vector and period j the decision of sample j - 1.
  function automatic void arm(int periods);
    armed = 1;
    last_period = periods - 1;
    period_index = -1;
    periods_checked = 0;
    carrier_starts = 0;
    latency_count = 0;
    trip_seen = 0;
    trip_period = 0;
    for (int leg = 0; leg < 6; leg++) begin
      level[leg] = 0;
      count[leg] = COUNT_LIMIT;
    end
    expected = 0;
  endfunction

  function automatic void disarm();
    armed = 0;
  endfunction

  // Leg levels and dead-time counts for the pad phase that starts now. The
  // on-interval of the period gives each leg's target level, and the level
  // follows it only once it has held for MINPULSE pad phases, within a
  // period and across a carrier start. count holds the pad phases since the
  // level changed and starts saturated, so the first change after RUN is
  // never held back.
  function automatic void advance_legs();
    int line = period_index - 1;
    for (int leg = 0; leg < 6; leg++) begin
      int target = 0;
      if (line >= 0)
        target = (phase >= bench_pkg::leg_start[line][leg] && phase < bench_pkg::leg_end[line][leg]);
      if (target != level[leg] && count[leg] + 1 >= bench_pkg::minpulse) begin
        level[leg] = target;
        count[leg] = 0;
      end
      else if (count[leg] < COUNT_LIMIT)
        count[leg]++;
    end
    expected_before = expected;
    for (int leg = 0; leg < 6; leg++) begin
      expected[2 * leg] = level[leg] == 1 && count[leg] >= bench_pkg::deadtime;
      expected[2 * leg + 1] = level[leg] == 0 && count[leg] >= bench_pkg::deadtime;
    end
  endfunction

  function automatic void compare();
    if (trip_period) begin
      // the gates may hold the old vector for the pad phase of the trip edge
      if (phase > 0 && gate_out !== 12'h000)
        bench_pkg::fail($sformatf("gates 0x%03h after the trip in period %0d phase %0d", gate_out, period_index,
                                  phase));
      if (phase == 0 && gate_out !== 12'h000 && gate_out !== expected_before)
        bench_pkg::fail($sformatf("gates 0x%03h at the trip edge, period %0d", gate_out, period_index));
      return;
    end
    if (gate_out !== expected)
      bench_pkg::fail($sformatf("gates 0x%03h, expected 0x%03h, period %0d phase %0d", gate_out, expected,
                                period_index, phase));
  endfunction

  // Latency at the pins, from the edge that registers the last ADC word of
  // the sample to the gate change that applies its decision
  function automatic void measure_latency();
    int     line = period_index - 1;
    longint latency;
    if (line < 0 || line >= bench_pkg::MAX_SAMPLES || trip_period)
      return;
    if (expected == expected_before || gate_out == observed_before)
      return;
    if (change_cycle != carrier_cycle) begin
      bench_pkg::fail($sformatf("first gate change of period %0d at cycle %0d, carrier start %0d", period_index,
                                change_cycle, carrier_cycle));
      return;
    end
    latency = change_cycle - bench_pkg::last_word_cycle[line];
    if (latency_count == 0 || latency < latency_minimum)
      latency_minimum = latency;
    if (latency_count == 0 || latency > latency_maximum)
      latency_maximum = latency;
    latency_count++;
  endfunction

  // The decision of the period that ends now sets the trip
  function automatic bit trips_next();
    return period_index >= 0 && period_index < bench_pkg::MAX_SAMPLES
        && (bench_pkg::flags[period_index] & bench_pkg::FLAG_TRIP) != 0;
  endfunction

  function automatic void begin_period(longint cycle);
    period_index++;
    carrier_cycle = cycle;
    phase = 0;
    cycle_in_phase = 0;
    if (period_index > last_period)
      armed = 0;
    else begin
      trip_period = period_index >= 1 && (bench_pkg::flags[period_index - 1] & bench_pkg::FLAG_TRIP) != 0;
      advance_legs();
    end
  endfunction

  always @(negedge clk) begin
    automatic longint cycle = bench_pkg::cycle;
    automatic bit start = convst && !previous_convst;

    if (gate_out !== previous_gates)
      change_cycle = cycle;

    // shoot-through
    for (int leg = 0; leg < 6; leg++)
      if (gate_out[2 * leg] && gate_out[2 * leg + 1] && bench_pkg::monitors_on())
        bench_pkg::fail($sformatf("both switches of leg %0d on", leg));

    if (!rst_n)
      armed = 0;

    if (armed) begin
      if (start) begin
        carrier_starts++;
        if (period_index >= 0 && !trip_period && cycle - carrier_cycle != 4 * bench_pkg::period)
          bench_pkg::fail($sformatf("carrier period of %0d cycles, %0d expected", cycle - carrier_cycle,
                                    4 * bench_pkg::period));
        if (trip_period)
          bench_pkg::fail("carrier start after the trip");
        begin_period(cycle);
      end
      else if (period_index >= 0) begin
        cycle_in_phase++;
        if (cycle_in_phase == 4) begin
          cycle_in_phase = 0;
          phase++;
          if (trip_period && phase == 8) begin
            trip_seen = 1;
            armed = 0;
          end
          else if (phase >= bench_pkg::period && trips_next())
            // the trip edge need not raise adc_convst
            begin_period(cycle);
          else if (phase >= bench_pkg::period) begin
            bench_pkg::fail($sformatf("no carrier start after period %0d", period_index));
            armed = 0;
          end
          else
            advance_legs();
        end
      end
      else if (gate_out !== 12'h000)
        bench_pkg::fail($sformatf("gates 0x%03h before the first carrier start", gate_out));

      if (armed && period_index >= 0 && cycle_in_phase == 2) begin
        compare();
        if (phase == 0)
          measure_latency();
        if (phase == bench_pkg::period - 1)
          periods_checked++;
        observed_before = gate_out;
      end
    end

    previous_gates = gate_out;
    previous_convst = convst;
  end

endmodule
