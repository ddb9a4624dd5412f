// =============================================================================
// ref3_window.sv
// Front-end ref3 write at tag 6 against the lanes' reads
// =============================================================================

module ref3_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_i,
  input  logic        sample_start_i,
  input  logic        first_sample_i,
  input  logic        word_valid_i,
  input  logic [2:0]  word_index_i,
  input  logic [15:0] word_data_i,
  input  logic [15:0] angle_i,
  input  logic [63:0] applied_i,
  input  logic        swap_request_i,
  input  logic        coef_hm_req_i,
  input  logic        coef_hm_we_i,
  input  logic [7:0]  coef_hm_addr_i,
  input  logic [63:0] coef_hm_wdata_i,
  input  logic        sincos_hm_req_i,
  input  logic        sincos_hm_we_i,
  input  logic [7:0]  sincos_hm_addr_i,
  input  logic [63:0] sincos_hm_wdata_i
);

  localparam logic [2:0] OP_SUB = 3'd2;
  localparam logic [2:0] OP_ADD = 3'd3;
  localparam logic [2:0] OP_MAC = 3'd4;

  // ---------------------------------------------------------------------------
  // Front end, with its multiplier pipeline exposed
  // ---------------------------------------------------------------------------

  logic        bcast_valid;
  logic [31:0] ref3;
  logic [2:0]  op0_q;
  logic [2:0]  op1_q;
  logic [2:0]  op2_q;
  logic [2:0]  op3_q;
  logic [3:0]  tag3_q;
  logic [15:0] result;
  logic [7:1]  slot_step_q;
  logic        tail_active_q;

  frontend u_frontend (
    .clk               (clk),
    .rst_n             (rst_n),
    .run_i             (run_i),
    .sample_start_i    (sample_start_i),
    .first_sample_i    (first_sample_i),
    .word_valid_i      (word_valid_i),
    .word_index_i      (word_index_i),
    .word_data_i       (word_data_i),
    .angle_i           (angle_i),
    .applied_i         (applied_i),
    .swap_request_i    (swap_request_i),
    .coef_hm_req_i     (coef_hm_req_i),
    .coef_hm_we_i      (coef_hm_we_i),
    .coef_hm_addr_i    (coef_hm_addr_i),
    .coef_hm_wdata_i   (coef_hm_wdata_i),
    .coef_hm_ack_o     (),
    .coef_hm_rdata_o   (),
    .sincos_hm_req_i   (sincos_hm_req_i),
    .sincos_hm_we_i    (sincos_hm_we_i),
    .sincos_hm_addr_i  (sincos_hm_addr_i),
    .sincos_hm_wdata_i (sincos_hm_wdata_i),
    .sincos_hm_ack_o   (),
    .sincos_hm_rdata_o (),
    .bist_sel_i        (2'b00),
    .bist_men_i        (1'b0),
    .bist_wen_i        (1'b0),
    .bist_ren_i        (1'b0),
    .bist_addr_i       (8'd0),
    .bist_data_i       (1'b0),
    .bist_check_i      (1'b0),
    .bist_expect_i     (1'b0),
    .bist_fail_o       (),
    .bcast_valid_o     (bcast_valid),
    .base1_o           (),
    .e2_o              (),
    .ref2_o            (),
    .ref3_o            (ref3),
    .a_ab_o            (),
    .a_xy_o            (),
    .weight_o          (),
    .band_o            (),
    .dmin_o            (),
    .x0_o              (),
    .theta0_o          (),
    .omega_o           (),
    .active_bank_o     (),
    .swap_pending_o    (),
    .op0_q             (op0_q),
    .op1_q             (op1_q),
    .op2_q             (op2_q),
    .op3_q             (op3_q),
    .tag3_q            (tag3_q),
    .result            (result),
    .slot_step_q       (slot_step_q),
    .tail_active_q     (tail_active_q)
  );

  // ---------------------------------------------------------------------------
  // Upper half of ref3 if it were also written at tag 6
  // ---------------------------------------------------------------------------

  logic [15:0] early_high_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_high_q <= '0;
    end else if ((op3_q == OP_SUB || op3_q == OP_ADD) && (tag3_q == 4'd6 || tag3_q >= 4'd9)) begin
      early_high_q <= result;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample timing
  // ---------------------------------------------------------------------------

  // The first ADC word is registered CONV + 1 pad phases after the sample
  // start, with CONV at least 8, and the next sample starts at least LAT
  // cycles after the last word. A sample start and a word never fall in one
  // cycle.
  logic       started_q;
  logic [5:0] since_start_q;
  logic [6:0] since_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q     <= 1'b0;
      since_start_q <= '0;
    end else if (!run_i) begin
      started_q     <= 1'b0;
      since_start_q <= '0;
    end else if (sample_start_i) begin
      started_q     <= 1'b1;
      since_start_q <= '0;
    end else if (since_start_q != 6'd63) begin
      since_start_q <= since_start_q + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_word_q <= 7'd127;
    end else if (!run_i) begin
      since_word_q <= 7'd127;
    end else if (word_valid_i) begin
      since_word_q <= '0;
    end else if (since_word_q != 7'd127) begin
      since_word_q <= since_word_q + 7'd1;
    end
  end

  initial assume (!rst_n);

  always_comb begin
    if (rst_n && run_i && word_valid_i) begin
      assume (started_q && since_start_q >= 6'd31 && !sample_start_i);
    end
    if (rst_n && run_i && sample_start_i) begin
      assume (since_word_q >= 7'd64);
    end
  end

  // ---------------------------------------------------------------------------
  // Lane reads
  // ---------------------------------------------------------------------------

  // The lanes take ref3 from the broadcast to the end of the sweep, which
  // comes before the next sample start
  logic reading_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
    end else if (!run_i || sample_start_i) begin
      reading_q <= 1'b0;
    end else if (bcast_valid) begin
      reading_q <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  logic differs;
  logic settled;
  logic busy;

  assign differs = early_high_q != ref3[31:16];
  assign settled = started_q && since_start_q >= 6'd31;
  assign busy    = |slot_step_q || tail_active_q || bcast_valid
                   || op0_q >= OP_MAC || op1_q >= OP_MAC || op2_q >= OP_MAC || op3_q >= OP_MAC;

  always_comb begin
    if (rst_n) begin
      assert (!(differs && (bcast_valid || reading_q)));

      // strengthening for the induction
      assert (!busy || settled);
      assert (!reading_q || settled);
      assert (!differs || !settled);
    end
  end

  always_comb begin
    if (rst_n) begin
      cover (differs);
      cover (reading_q && since_start_q == 6'd63);
    end
  end

endmodule
