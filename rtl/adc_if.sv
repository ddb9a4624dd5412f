// =============================================================================
// adc_if.sv
// Sample timer, conversion start and ADC read slots
// =============================================================================

module adc_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pad_en,
  input  logic        run_i,
  input  logic [15:0] period_i,
  input  logic [7:0]  conv_i,
  input  logic [15:0] adc_data_i,
  output logic        adc_convst_o,
  output logic [1:0]  adc_rd_n_o,
  output logic        sample_start_o,
  output logic        word_valid_o,
  output logic [2:0]  word_index_o,
  output logic [15:0] word_data_o,
  output logic        first_sample_o,
  output logic [15:0] sample_count_o
);

  // ---------------------------------------------------------------------------
  // Sample timer in pad phases
  // ---------------------------------------------------------------------------

  logic        running_q;
  logic [15:0] phase_q;
  logic [15:0] phase_next;
  logic        wrap_q;
  logic        slot_open_q;
  logic        carrier_start;
  logic        phase_edge;

  // The flags are settled from the second cycle of each pad phase, and
  // pad_en is never closer than four cycles to the edge that moved the timer
  assign phase_next = phase_q + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_q      <= 1'b1;
      slot_open_q <= 1'b0;
    end else begin
      wrap_q      <= !running_q || (phase_next == period_i);
      slot_open_q <= running_q && (phase_next == {8'd0, conv_i});
    end
  end

  assign phase_edge    = pad_en && run_i;
  assign carrier_start = phase_edge && (wrap_q || !running_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      phase_q   <= '0;
    end else if (!run_i) begin
      running_q <= 1'b0;
      phase_q   <= '0;
    end else if (pad_en) begin
      running_q <= 1'b1;
      phase_q   <= (wrap_q || !running_q) ? 16'd0 : phase_next;
    end
  end

  assign sample_start_o = carrier_start;
  assign first_sample_o = phase_edge && !running_q;

  // ---------------------------------------------------------------------------
  // Sample count
  // ---------------------------------------------------------------------------

  logic [15:0] sample_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count_q <= '0;
    end else if (carrier_start) begin
      sample_count_q <= running_q ? sample_count_q + 16'd1 : 16'd0;
    end
  end

  assign sample_count_o = sample_count_q;

  // ---------------------------------------------------------------------------
  // Read slots
  // ---------------------------------------------------------------------------

  logic       reading_q;
  logic [2:0] slot_q;
  logic       read_first;

  assign read_first = slot_open_q && !wrap_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      slot_q    <= '0;
    end else if (!run_i) begin
      reading_q <= 1'b0;
      slot_q    <= '0;
    end else if (pad_en) begin
      if (read_first) begin
        reading_q <= 1'b1;
        slot_q    <= '0;
      end else if (reading_q) begin
        reading_q <= slot_q != 3'd6;
        slot_q    <= slot_q + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pad registers, loaded in the pad phase cycle only
  // ---------------------------------------------------------------------------

  logic        convst_q;
  logic [1:0]  read_n_q;
  logic [15:0] data_q;
  logic        read_next;

  assign read_next = read_first || (reading_q && slot_q != 3'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      convst_q <= 1'b0;
      read_n_q <= 2'b11;
    end else if (pad_en) begin
      convst_q <= carrier_start;
      if (!phase_edge || !read_next) begin
        read_n_q <= 2'b11;
      end else if (!read_first && !slot_q[0]) begin
        read_n_q <= 2'b01;
      end else begin
        read_n_q <= 2'b10;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
    end else if (phase_edge && reading_q) begin
      data_q <= adc_data_i;
    end
  end

  assign adc_convst_o = convst_q;
  assign adc_rd_n_o   = read_n_q;
  assign word_data_o  = data_q;

  // ---------------------------------------------------------------------------
  // Word strobe
  // ---------------------------------------------------------------------------

  logic       word_valid_q;
  logic [2:0] word_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_index_q <= '0;
    end else begin
      word_valid_q <= phase_edge && reading_q;
      if (phase_edge && reading_q) begin
        word_index_q <= slot_q;
      end
    end
  end

  assign word_valid_o = word_valid_q;
  assign word_index_o = word_index_q;

endmodule
