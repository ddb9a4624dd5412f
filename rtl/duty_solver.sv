// =============================================================================
// duty_solver.sv
// Closed-form duty and applied increment
// =============================================================================

module duty_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        win_valid_i,
  input  logic [5:0]  win_c1_i,
  input  logic [5:0]  win_c2_i,
  input  logic [23:0] win_cost_i,
  input  logic [63:0] win_increment_i,
  input  logic [63:0] base1_i,
  input  logic [31:0] ref2_i,
  input  logic [1:0]  band_i,
  input  logic [7:0]  dmin_i,
  input  logic        hm_req_i,
  input  logic        hm_we_i,
  input  logic [7:0]  hm_addr_i,
  input  logic [63:0] hm_wdata_i,
  output logic        hm_ack_o,
  output logic [63:0] hm_rdata_o,
  input  logic [0:0]  bist_sel_i,
  input  logic        bist_men_i,
  input  logic        bist_wen_i,
  input  logic        bist_ren_i,
  input  logic [7:0]  bist_addr_i,
  input  logic        bist_data_i,
  input  logic        bist_check_i,
  input  logic        bist_expect_i,
  output logic [0:0]  bist_fail_o,
  output logic        decision_valid_o,
  output logic [23:0] decision_o,
  output logic [23:0] cost_o,
  output logic [5:0]  state_a_o,
  output logic [5:0]  state_b_o,
  output logic [3:0]  share_o,
  output logic [63:0] increment_o
);

  // ---------------------------------------------------------------------------
  // Duty table
  // ---------------------------------------------------------------------------

  // The solver reads only with RUN set and the host only with RUN clear, so
  // the solver simply goes first.
  logic        request_host;
  logic        host_wait_q;
  logic [3:1]  host_read_q;
  logic [31:0] duty_word;

  assign request_host = hm_req_i & ~host_wait_q & ~win_valid_i;

  sram_wrap #(.WIDTH(32)) u_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .en_i          (win_valid_i | request_host),
    .we_i          (request_host & hm_we_i),
    .addr_i        (request_host ? hm_addr_i : {band_i, win_c1_i}),
    .wdata_i       (hm_wdata_i[31:0]),
    .rdata_o       (duty_word),
    .bist_sel_i    (bist_sel_i[0]),
    .bist_men_i    (bist_men_i),
    .bist_wen_i    (bist_wen_i),
    .bist_ren_i    (bist_ren_i),
    .bist_addr_i   (bist_addr_i),
    .bist_data_i   (bist_data_i),
    .bist_check_i  (bist_check_i),
    .bist_expect_i (bist_expect_i),
    .bist_fail_o   (bist_fail_o[0])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait_q <= 1'b0;
      host_read_q <= '0;
    end else begin
      host_read_q <= {host_read_q[2:1], request_host};
      if (request_host) begin
        host_wait_q <= 1'b1;
      end else if (hm_ack_o) begin
        host_wait_q <= 1'b0;
      end
    end
  end

  assign hm_ack_o   = host_read_q[3];
  assign hm_rdata_o = {32'd0, duty_word};

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  // Phase k is high k cycles after the winner strobe. The duty word is read
  // from phase 3 on.
  logic [9:1] phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= {phase_q[8:1], win_valid_i};
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier pair
  // ---------------------------------------------------------------------------

  // Two 16 x 9 products from gated rows. Together they form one 16 x 17
  // product with the low byte of the second factor in the low half, and for
  // u they take one component each.
  function automatic logic signed [24:0] multiply(input logic signed [15:0] factor,
                                                  input logic signed [8:0]  part);
    logic signed [24:0] product;
    product = '0;
    for (int row = 0; row < 8; row++) begin
      product = product + (part[row] ? (25'(factor) <<< row) : 25'sd0);
    end
    product = product + (part[8] ? ((~25'(factor)) <<< 8) + 25'sd256 : 25'sd0);
    return product;
  endfunction

  // Both operands of every pass come from their own registers, loaded in
  // the cycle before the pass.
  logic        [63:0] increment_q;
  logic        [15:0] reciprocal;
  logic signed [16:0] difference [2];
  logic signed [32:0] accumulator_q;
  logic signed [32:0] sum;
  logic        [8:0]  duty;
  logic        [8:0]  duty_q;
  logic        [15:0] factor_low_q;
  logic        [15:0] factor_high_q;
  logic        [8:0]  part_low_q;
  logic        [8:0]  part_high_q;
  logic        [15:0] factor_low_next;
  logic        [15:0] factor_high_next;
  logic        [8:0]  part_low_next;
  logic        [8:0]  part_high_next;
  logic signed [24:0] low;
  logic signed [24:0] high;
  logic signed [24:0] low_q;
  logic signed [24:0] high_q;

  assign reciprocal = {1'b0, duty_word[30:16]};

  // ref2 - base1 follows the broadcast
  assign difference[0] = 17'(signed'(ref2_i[15:0])) - 17'(signed'(base1_i[15:0]));
  assign difference[1] = 17'(signed'(ref2_i[31:16])) - 17'(signed'(base1_i[31:16]));

  // Passes: phase 1 d_alpha * (ref2 - base1)_alpha, phase 2 the beta term,
  // phases 4 and 5 R times the low and high half of the dot product, phases
  // 8 and 9 the duty times d.
  always_comb begin
    factor_low_next  = '0;
    factor_high_next = '0;
    if (win_valid_i) begin
      factor_low_next  = win_increment_i[15:0];
      factor_high_next = win_increment_i[15:0];
    end else if (phase_q[1]) begin
      factor_low_next  = increment_q[31:16];
      factor_high_next = increment_q[31:16];
    end else if (phase_q[3] || phase_q[4]) begin
      factor_low_next  = reciprocal;
      factor_high_next = reciprocal;
    end else if (phase_q[7]) begin
      factor_low_next  = increment_q[15:0];
      factor_high_next = increment_q[31:16];
    end else if (phase_q[8]) begin
      factor_low_next  = increment_q[47:32];
      factor_high_next = increment_q[63:48];
    end

    part_low_next  = {1'b0, difference[0][7:0]};
    part_high_next = difference[0][16:8];
    if (phase_q[1]) begin
      part_low_next  = {1'b0, difference[1][7:0]};
      part_high_next = difference[1][16:8];
    end else if (phase_q[3]) begin
      part_low_next  = {1'b0, sum[7:0]};
      part_high_next = {1'b0, sum[15:8]};
    end else if (phase_q[4]) begin
      part_low_next  = {1'b0, accumulator_q[23:16]};
      part_high_next = accumulator_q[32:24];
    end else if (phase_q[7]) begin
      part_low_next  = {1'b0, duty[7:0]};
      part_high_next = {1'b0, duty[7:0]};
    end else if (phase_q[8]) begin
      part_low_next  = {1'b0, duty_q[7:0]};
      part_high_next = {1'b0, duty_q[7:0]};
    end
  end

  assign low  = multiply(factor_low_q, part_low_q);
  assign high = multiply(factor_high_q, part_high_q);

  // ---------------------------------------------------------------------------
  // Dot product, duty and increment
  // ---------------------------------------------------------------------------

  logic signed [32:0] product;
  logic signed [25:0] quotient;
  logic               full_duty;

  assign product  = 33'(low_q) + (33'(high_q) <<< 8);
  assign sum      = accumulator_q + product;
  assign quotient = 26'(accumulator_q >>> 7);

  // q = (R * dot) >>> 23 with dot = c1 * 2^16 + c0 is (R * c1 + ((R * c0) >>> 16)) >>> 7
  always_comb begin
    if (!duty_word[31] || quotient > 26'sd256) begin
      duty = 9'd256;
    end else if (quotient < signed'({18'd0, dmin_i})) begin
      duty = {1'b0, dmin_i};
    end else begin
      duty = quotient[8:0];
    end
  end

  assign full_duty = duty_q[8];

  logic        [5:0]  c1_q;
  logic        [5:0]  c2_q;
  logic        [23:0] cost_q;
  logic        [63:0] applied_q;
  logic               decision_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_q   <= '0;
      c1_q          <= '0;
      c2_q          <= '0;
      cost_q        <= '0;
      factor_low_q  <= '0;
      factor_high_q <= '0;
      part_low_q    <= '0;
      part_high_q   <= '0;
      low_q         <= '0;
      high_q        <= '0;
      accumulator_q <= '0;
      duty_q        <= '0;
      applied_q     <= '0;
    end else begin
      if (win_valid_i) begin
        increment_q <= win_increment_i;
        c1_q        <= win_c1_i;
        c2_q        <= win_c2_i;
        cost_q      <= win_cost_i;
      end

      factor_low_q  <= factor_low_next;
      factor_high_q <= factor_high_next;
      part_low_q    <= part_low_next;
      part_high_q   <= part_high_next;
      low_q         <= low;
      high_q        <= high;

      // Dot product, then (R * c0) >>> 16 and the sum before the shift by 7
      if (phase_q[2]) begin
        accumulator_q <= product;
      end else if (phase_q[3]) begin
        accumulator_q <= sum;
      end else if (phase_q[5]) begin
        accumulator_q <= product >>> 16;
      end else if (phase_q[6]) begin
        accumulator_q <= sum;
      end

      if (phase_q[7]) begin
        duty_q <= duty;
      end

      // u = (duty * d) >>> 8 for alpha and beta, then x and y, straight from
      // the multipliers. The halves take the duty as {0, duty[7:0]}, which is
      // exact below 256, and a duty of 256 gives u = d.
      if (phase_q[8]) begin
        applied_q[15:0]  <= full_duty ? increment_q[15:0] : low[23:8];
        applied_q[31:16] <= full_duty ? increment_q[31:16] : high[23:8];
      end
      if (phase_q[9]) begin
        applied_q[47:32] <= full_duty ? increment_q[47:32] : low[23:8];
        applied_q[63:48] <= full_duty ? increment_q[63:48] : high[23:8];
      end
    end
  end

  // The outputs are valid with the strobe and hold for the rest of the
  // sample, as the duty word stays in the table's read register until the
  // next read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid_q <= 1'b0;
    end else begin
      decision_valid_q <= phase_q[9];
    end
  end

  assign decision_valid_o = decision_valid_q;
  assign decision_o       = {duty_word[31], band_i, duty_q, c2_q, c1_q};
  assign cost_o           = cost_q;
  assign state_a_o        = duty_word[15:10];
  assign state_b_o        = duty_word[9:4];
  assign share_o          = duty_word[3:0];
  assign increment_o      = applied_q;

  // A new winner arrives only after the previous decision
  assert property (@(posedge clk) !(win_valid_i && (phase_q != '0)));

endmodule
