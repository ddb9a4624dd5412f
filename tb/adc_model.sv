// =============================================================================
// adc_model.sv
// One external ADC on the shared data bus
// =============================================================================

`timescale 1ns/1ps

module adc_model #(
  parameter int CONVERTER = 0
) (
  input  logic        clk,
  input  logic        convst,
  input  logic        rd_n,
  output logic [15:0] data,
  output logic        drive
);

  // ADC 0 answers slots 0, 2, 4 and 6, ADC 1 slots 1, 3 and 5
  localparam int READS = (CONVERTER == 0) ? 4 : 3;

  // output timing against the clock at the pad
  real valid_after_ns = 12.0;
  real hold_ns = 1.0;

  int          conversion = -1;
  longint      conversion_cycle = 0;
  int          read_index = 0;
  longint      fall_cycle = 0;
  logic [15:0] word = 0;
  logic [15:0] next_word = 0;
  int          drive_token = 0;
  logic        previous_convst = 0;
  logic        previous_rd_n = 1;

  initial begin
    data = 0;
    drive = 0;
  end

  // Restarts the conversion count at RUN
  function automatic void arm();
    conversion = -1;
    read_index = READS;
  endfunction

  function automatic logic [15:0] sample_word(int index, int slot);
    if (!bench_pkg::case_loaded || bench_pkg::sample_total == 0)
      return 16'($urandom);
    if (index >= bench_pkg::sample_total)
      index = bench_pkg::sample_total - 1;
    return bench_pkg::adc_words[index][slot];
  endfunction

  // ---------------------------------------------------------------------------
  // Strobe timing, seen at the falling clk edge after each rising edge
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    automatic longint cycle = bench_pkg::cycle;
    automatic int     slot;

    if (bench_pkg::monitors_on()) begin
      if (convst && !previous_convst) begin
        if (CONVERTER == 0 && conversion >= 0 && read_index != 0 && read_index != READS)
          bench_pkg::fail($sformatf("ADC %0d: conversion %0d ended after %0d reads", CONVERTER, conversion,
                                    read_index));
        conversion++;
        conversion_cycle = cycle;
        read_index = 0;
      end

      if (!rd_n && previous_rd_n) begin
        slot = 2 * read_index + CONVERTER;
        fall_cycle = cycle;
        if (conversion < 0 || read_index >= READS)
          bench_pkg::fail($sformatf("ADC %0d: read strobe without a conversion", CONVERTER));
        else if (cycle != conversion_cycle + 4 * (bench_pkg::conv + slot))
          bench_pkg::fail($sformatf("ADC %0d: slot %0d strobe %0d cycles after the carrier start, %0d expected",
                                    CONVERTER, slot, cycle - conversion_cycle, 4 * (bench_pkg::conv + slot)));
        next_word = sample_word(conversion, slot);
      end

      if (rd_n && !previous_rd_n) begin
        if (cycle != fall_cycle + 4)
          bench_pkg::fail($sformatf("ADC %0d: read strobe low for %0d cycles", CONVERTER, cycle - fall_cycle));
        read_index++;
        if (CONVERTER == 0 && read_index == READS && conversion >= 0 && conversion < bench_pkg::MAX_SAMPLES)
          bench_pkg::last_word_cycle[conversion] = cycle;
      end
    end

    previous_convst = convst;
    previous_rd_n = rd_n;
  end

  // ---------------------------------------------------------------------------
  // Bus drive: valid from 12 ns after the strobe edge until just after the
  // edge that ends the strobe
  // ---------------------------------------------------------------------------

  always @(negedge rd_n) begin
    automatic int token;
    drive_token++;
    token = drive_token;
    #(valid_after_ns);
    if (token == drive_token && !rd_n) begin
      data = next_word;
      drive = 1;
    end
  end

  always @(posedge rd_n) begin
    automatic int token;
    drive_token++;
    token = drive_token;
    #(hold_ns);
    if (token == drive_token) begin
      drive = 0;
      data = 16'($urandom);
    end
  end

endmodule
