// =============================================================================
// frontend.sv
// Decomposition, rotations, delay compensation and broadcast
// =============================================================================

module frontend (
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
  output logic        coef_hm_ack_o,
  output logic [63:0] coef_hm_rdata_o,
  input  logic        sincos_hm_req_i,
  input  logic        sincos_hm_we_i,
  input  logic [7:0]  sincos_hm_addr_i,
  input  logic [63:0] sincos_hm_wdata_i,
  output logic        sincos_hm_ack_o,
  output logic [63:0] sincos_hm_rdata_o,
  input  logic [1:0]  bist_sel_i,
  input  logic        bist_men_i,
  input  logic        bist_wen_i,
  input  logic        bist_ren_i,
  input  logic [7:0]  bist_addr_i,
  input  logic        bist_data_i,
  input  logic        bist_check_i,
  input  logic        bist_expect_i,
  output logic [1:0]  bist_fail_o,
  output logic        bcast_valid_o,
  output logic [63:0] base1_o,
  output logic [31:0] e2_o,
  output logic [31:0] ref2_o,
  output logic [31:0] ref3_o,
  output logic [15:0] a_ab_o,
  output logic [15:0] a_xy_o,
  output logic [3:0]  weight_o,
  output logic [1:0]  band_o,
  output logic [7:0]  dmin_o,
  output logic [63:0] x0_o,
  output logic [15:0] theta0_o,
  output logic [15:0] omega_o,
  output logic        active_bank_o,
  output logic        swap_pending_o
);

  // ---------------------------------------------------------------------------
  // Operations carried through the multiplier
  // ---------------------------------------------------------------------------

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_HOLD = 3'd1;
  localparam logic [2:0] OP_SUB  = 3'd2;
  localparam logic [2:0] OP_ADD  = 3'd3;
  localparam logic [2:0] OP_MAC  = 3'd4;
  localparam logic [2:0] OP_X1   = 3'd5;
  localparam logic [2:0] OP_BASE = 3'd6;

  // Start sequence steps
  localparam logic [4:0] STEP_ROTATE = 5'd5;
  localparam logic [4:0] STEP_LAST   = 5'd24;

  function automatic logic [15:0] saturate(input logic [20:0] value);
    if (value[20:15] == 6'b000000 || value[20:15] == 6'b111111) begin
      saturate = value[15:0];
    end else if (value[20]) begin
      saturate = 16'h8000;
    end else begin
      saturate = 16'h7fff;
    end
  endfunction

  // Phase index k of read slot n: 0, 3, 1, 4, 2, 5
  function automatic logic [2:0] phase_of_slot(input logic [2:0] slot);
    phase_of_slot = {1'b0, slot[2:1]} + (slot[0] ? 3'd3 : 3'd0);
  endfunction

  // Offset word of read slot n, less 12
  function automatic logic [1:0] offset_of_slot(input logic [2:0] slot);
    offset_of_slot = 2'(phase_of_slot(slot) >> 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Coefficient banks
  // ---------------------------------------------------------------------------

  logic active_bank_q;
  logic swap_pending_q;
  logic swap_now;

  assign swap_now = (swap_pending_q || swap_request_i) && (!run_i || sample_start_i);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank_q  <= 1'b0;
      swap_pending_q <= 1'b0;
    end else if (swap_now) begin
      active_bank_q  <= !active_bank_q;
      swap_pending_q <= 1'b0;
    end else if (swap_request_i) begin
      swap_pending_q <= 1'b1;
    end
  end

  assign active_bank_o  = active_bank_q;
  assign swap_pending_o = swap_pending_q;

  // ---------------------------------------------------------------------------
  // Sample start: angle, speed, start sequence
  // ---------------------------------------------------------------------------

  logic [15:0] theta0_q;
  logic [15:0] omega_q;
  logic [15:0] angle_q;
  logic [4:0]  step_q;
  logic        sincos_read;

  assign sincos_read = (step_q == 5'd1) || (step_q == 5'd6) || (step_q == 5'd10) || (step_q == 5'd18);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta0_q <= '0;
      omega_q  <= '0;
      angle_q  <= '0;
    end else if (run_i && sample_start_i) begin
      theta0_q <= angle_i;
      omega_q  <= first_sample_i ? 16'd0 : angle_i - theta0_q;
      angle_q  <= angle_i;
    end else if (sincos_read) begin
      angle_q  <= angle_q + omega_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
    end else if (!run_i) begin
      step_q <= '0;
    end else if (sample_start_i) begin
      step_q <= 5'd1;
    end else if (step_q == STEP_LAST) begin
      step_q <= '0;
    end else if (step_q != 5'd0) begin
      step_q <= step_q + 5'd1;
    end
  end

  assign theta0_o = theta0_q;
  assign omega_o  = omega_q;

  // ---------------------------------------------------------------------------
  // Read slots of the phase currents
  // ---------------------------------------------------------------------------

  logic       slot_start;
  logic [7:1] slot_step_q;
  logic [2:0] slot_q;
  logic       slot_high_half;
  logic       mac_first_q;
  logic       mac_last_q;
  logic [2:0] slot_phase;
  logic       tail_active_q;
  logic [3:0] tail_count_q;
  logic       tail_predict;
  logic       tail_base;

  assign slot_start     = run_i && word_valid_i && (word_index_i != 3'd6);
  assign slot_phase     = phase_of_slot(slot_q);
  assign slot_high_half = slot_phase[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_step_q <= '0;
      slot_q      <= '0;
      mac_first_q <= 1'b0;
      mac_last_q  <= 1'b0;
    end else if (!run_i) begin
      slot_step_q <= '0;
      mac_first_q <= 1'b0;
      mac_last_q  <= 1'b0;
    end else begin
      slot_step_q <= {slot_step_q[6:1], slot_start};
      if (slot_start) begin
        slot_q <= word_index_i;
      end
      if (slot_step_q[3]) begin
        mac_first_q <= slot_q == 3'd0;
        mac_last_q  <= slot_q == 3'd5;
      end
    end
  end

  // Delay compensation and step-1 base, four components each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_active_q <= 1'b0;
      tail_count_q  <= '0;
    end else if (!run_i) begin
      tail_active_q <= 1'b0;
      tail_count_q  <= '0;
    end else if (slot_step_q[7] && mac_last_q) begin
      tail_active_q <= 1'b1;
      tail_count_q  <= '0;
    end else if (tail_active_q) begin
      tail_active_q <= tail_count_q != 4'd9;
      tail_count_q  <= tail_count_q + 4'd1;
    end
  end

  // Each result leaves the adder five cycles after its issue
  assign tail_predict = tail_active_q && (tail_count_q >= 4'd1) && (tail_count_q <= 4'd4);
  assign tail_base    = tail_active_q && (tail_count_q >= 4'd6);

  // ---------------------------------------------------------------------------
  // Coefficient memory port
  // ---------------------------------------------------------------------------

  logic        coef_front_read;
  logic [6:0]  coef_front_word;
  logic        coef_host_grant;
  logic [2:0]  coef_host_queue_q;
  logic        coef_enable;
  logic [7:0]  coef_address;
  logic [31:0] coef_rdata;

  always_comb begin
    coef_front_read = 1'b1;
    coef_front_word = 7'd0;
    if (slot_start) begin
      coef_front_word = 7'd12 + {5'd0, offset_of_slot(word_index_i)};
    end else if (slot_step_q[1]) begin
      coef_front_word = {3'd0, slot_phase, 1'b0};
    end else if (slot_step_q[2]) begin
      coef_front_word = {3'd0, slot_phase, 1'b1};
    end else begin
      case (step_q)
        5'd1:    coef_front_word = 7'd16;
        5'd2:    coef_front_word = 7'd17;
        5'd3:    coef_front_word = 7'd15;
        5'd4:    coef_front_word = 7'd18;
        5'd5:    coef_front_word = 7'd19;
        5'd6:    coef_front_word = 7'd20;
        default: coef_front_read = 1'b0;
      endcase
    end
  end

  // The host waits for a cycle without a front-end read, at most six in a row
  assign coef_host_grant = coef_hm_req_i && !coef_front_read && (coef_host_queue_q == 3'b000);
  assign coef_enable     = coef_front_read || coef_host_grant;
  assign coef_address    = coef_front_read ? {active_bank_q, coef_front_word}
                                           : {!active_bank_q, coef_hm_addr_i[6:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_host_queue_q <= '0;
    end else begin
      coef_host_queue_q <= {coef_host_queue_q[1:0], coef_host_grant};
    end
  end

  assign coef_hm_ack_o   = coef_host_queue_q[2];
  assign coef_hm_rdata_o = {32'd0, coef_rdata};

  sram_wrap #(.WIDTH(32)) u_coef (
    .clk           (clk),
    .rst_n         (rst_n),
    .en_i          (coef_enable),
    .we_i          (coef_host_grant && coef_hm_we_i),
    .addr_i        (coef_address),
    .wdata_i       (coef_hm_wdata_i[31:0]),
    .rdata_o       (coef_rdata),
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

  // ---------------------------------------------------------------------------
  // Sine and cosine memory port
  // ---------------------------------------------------------------------------

  logic        sincos_host_grant;
  logic [2:0]  sincos_host_queue_q;
  logic [31:0] sincos_rdata;

  // The front end holds each read word for up to eight cycles, so the host
  // is kept out of the whole start sequence
  assign sincos_host_grant = sincos_hm_req_i && (step_q == 5'd0) && (sincos_host_queue_q == 3'b000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sincos_host_queue_q <= '0;
    end else begin
      sincos_host_queue_q <= {sincos_host_queue_q[1:0], sincos_host_grant};
    end
  end

  assign sincos_hm_ack_o   = sincos_host_queue_q[2];
  assign sincos_hm_rdata_o = {32'd0, sincos_rdata};

  sram_wrap #(.WIDTH(32)) u_sincos (
    .clk           (clk),
    .rst_n         (rst_n),
    .en_i          (sincos_read || sincos_host_grant),
    .we_i          (sincos_host_grant && sincos_hm_we_i),
    .addr_i        (sincos_read ? angle_q[15:8] : sincos_hm_addr_i),
    .wdata_i       (sincos_hm_wdata_i[31:0]),
    .rdata_o       (sincos_rdata),
    .bist_sel_i    (bist_sel_i[1]),
    .bist_men_i    (bist_men_i),
    .bist_wen_i    (bist_wen_i),
    .bist_ren_i    (bist_ren_i),
    .bist_addr_i   (bist_addr_i),
    .bist_data_i   (bist_data_i),
    .bist_check_i  (bist_check_i),
    .bist_expect_i (bist_expect_i),
    .bist_fail_o   (bist_fail_o[1])
  );

  // ---------------------------------------------------------------------------
  // Per-sample parameters
  // ---------------------------------------------------------------------------

  logic [15:0] emf_d_q;
  logic [15:0] emf_q_q;
  logic [15:0] reference_d_q;
  logic [15:0] reference_q_q;
  logic [15:0] model_ab_q;
  logic [15:0] model_xy_q;
  logic [15:0] threshold0_q;
  logic [15:0] threshold1_q;
  logic [15:0] threshold2_q;
  logic [3:0]  weight_q;
  logic [7:0]  dmin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emf_d_q       <= '0;
      emf_q_q       <= '0;
      reference_d_q <= '0;
      reference_q_q <= '0;
      model_ab_q    <= '0;
      model_xy_q    <= '0;
      threshold0_q  <= '0;
      threshold1_q  <= '0;
      threshold2_q  <= '0;
      weight_q      <= '0;
      dmin_q        <= '0;
    end else begin
      case (step_q)
        5'd4: begin
          emf_d_q <= coef_rdata[15:0];
          emf_q_q <= coef_rdata[31:16];
        end
        5'd5: begin
          reference_d_q <= coef_rdata[15:0];
          reference_q_q <= coef_rdata[31:16];
        end
        5'd6: begin
          model_ab_q <= coef_rdata[15:0];
          model_xy_q <= coef_rdata[31:16];
        end
        5'd7: begin
          threshold0_q <= coef_rdata[15:0];
          threshold1_q <= coef_rdata[31:16];
        end
        5'd8: begin
          threshold2_q <= coef_rdata[15:0];
        end
        5'd9: begin
          weight_q <= coef_rdata[3:0];
          dmin_q   <= coef_rdata[15:8];
        end
        default: ;
      endcase
    end
  end

  assign a_ab_o   = model_ab_q;
  assign a_xy_o   = model_xy_q;
  assign weight_o = weight_q;
  assign dmin_o   = dmin_q;

  // ---------------------------------------------------------------------------
  // Phase currents and decomposition coefficients
  // ---------------------------------------------------------------------------

  logic [16:0] current_q;
  logic [15:0] offset;
  logic [15:0] coefficient_high_q;
  logic [15:0] coefficient_x_q;

  assign offset = slot_high_half ? coef_rdata[31:16] : coef_rdata[15:0];

  // The ADC word holds until the edge that ends the next slot, so it is still
  // valid three cycles after its strobe, when the offset arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_q          <= '0;
      coefficient_high_q <= '0;
      coefficient_x_q    <= '0;
    end else begin
      if (slot_step_q[3]) begin
        current_q <= {word_data_i[15], word_data_i} - {offset[15], offset};
      end
      if (slot_step_q[4] || slot_step_q[5]) begin
        coefficient_high_q <= coef_rdata[31:16];
      end
      if (slot_step_q[5]) begin
        coefficient_x_q <= coef_rdata[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier issue
  // ---------------------------------------------------------------------------

  logic [4:0]  rotate_index;
  logic [1:0]  rotate_part;
  logic [15:0] rotate_vector_d;
  logic [15:0] rotate_vector_q;
  logic [1:0]  tail_component;
  logic [15:0] tail_model;
  logic [15:0] tail_state;
  logic [1:0]  applied_index;
  logic [15:0] applied_component_q;
  logic [16:0] predicted_sum;
  logic [63:0] x0_q;
  logic [15:0] result_q;

  logic [16:0] issue_a;
  logic [15:0] issue_b;
  logic [2:0]  issue_op;
  logic [3:0]  issue_tag;

  assign rotate_index    = step_q - STEP_ROTATE;
  assign rotate_part     = rotate_index[1:0];
  assign rotate_vector_d = (rotate_index[4:2] < 3'd3) ? emf_d_q : reference_d_q;
  assign rotate_vector_q = (rotate_index[4:2] < 3'd3) ? emf_q_q : reference_q_q;

  assign tail_component    = tail_base ? tail_count_q[1:0] + 2'd2 : tail_count_q[1:0] - 2'd1;
  assign tail_model        = tail_component[1] ? model_xy_q : model_ab_q;
  assign predicted_sum     = {result_q[15], result_q} + {applied_component_q[15], applied_component_q};
  assign tail_state        = tail_predict ? x0_q[16 * tail_component +: 16]
                                          : saturate({{4{predicted_sum[16]}}, predicted_sum});

  // Increment of the component whose step-1 base issues next
  assign applied_index = tail_count_q[1:0] - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_component_q <= '0;
    end else begin
      applied_component_q <= applied_i[16 * applied_index +: 16];
    end
  end

  always_comb begin
    issue_a   = '0;
    issue_b   = '0;
    issue_op  = OP_NONE;
    issue_tag = '0;
    if (step_q >= STEP_ROTATE) begin
      // c*d - s*q and s*d + c*q, the first product held
      issue_a   = rotate_part[0] ? {rotate_vector_q[15], rotate_vector_q}
                                 : {rotate_vector_d[15], rotate_vector_d};
      issue_b   = (rotate_part == 2'd0 || rotate_part == 2'd3) ? sincos_rdata[15:0] : sincos_rdata[31:16];
      issue_op  = rotate_part[0] ? (rotate_part[1] ? OP_ADD : OP_SUB) : OP_HOLD;
      issue_tag = {rotate_index[4:2], rotate_part[1]};
    end else if (|slot_step_q[7:4]) begin
      issue_a  = current_q;
      issue_op = OP_MAC;
      if (slot_step_q[4]) begin
        issue_b   = coef_rdata[15:0];
        issue_tag = {mac_last_q, mac_first_q, 2'd0};
      end else if (slot_step_q[5]) begin
        issue_b   = coefficient_high_q;
        issue_tag = {mac_last_q, mac_first_q, 2'd1};
      end else if (slot_step_q[6]) begin
        issue_b   = coefficient_x_q;
        issue_tag = {mac_last_q, mac_first_q, 2'd2};
      end else begin
        issue_b   = coefficient_high_q;
        issue_tag = {mac_last_q, mac_first_q, 2'd3};
      end
    end else if (tail_predict || tail_base) begin
      issue_a   = {tail_state[15], tail_state};
      issue_b   = tail_model;
      issue_op  = tail_base ? OP_BASE : OP_X1;
      issue_tag = {2'd0, tail_component};
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier, 17 x 16 in two stages
  // ---------------------------------------------------------------------------

  logic signed [16:0] operand_a_q;
  logic signed [15:0] operand_b_q;
  logic signed [25:0] partial_low_q;
  logic signed [24:0] partial_high_q;
  logic signed [32:0] product_q;
  logic [2:0]         op0_q;
  logic [2:0]         op1_q;
  logic [2:0]         op2_q;
  logic [3:0]         tag0_q;
  logic [3:0]         tag1_q;
  logic [3:0]         tag2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a_q    <= '0;
      operand_b_q    <= '0;
      partial_low_q  <= '0;
      partial_high_q <= '0;
      product_q      <= '0;
    end else begin
      operand_a_q    <= issue_a;
      operand_b_q    <= issue_b;
      partial_low_q  <= operand_a_q * $signed({1'b0, operand_b_q[7:0]});
      partial_high_q <= operand_a_q * $signed(operand_b_q[15:8]);
      product_q      <= (33'(partial_high_q) <<< 8) + 33'(partial_low_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op0_q  <= OP_NONE;
      op1_q  <= OP_NONE;
      op2_q  <= OP_NONE;
      tag0_q <= '0;
      tag1_q <= '0;
      tag2_q <= '0;
    end else if (!run_i) begin
      op0_q  <= OP_NONE;
      op1_q  <= OP_NONE;
      op2_q  <= OP_NONE;
    end else begin
      op0_q  <= issue_op;
      op1_q  <= op0_q;
      op2_q  <= op1_q;
      tag0_q <= issue_tag;
      tag1_q <= tag0_q;
      tag2_q <= tag1_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulate, shift and saturate
  // ---------------------------------------------------------------------------

  logic [34:0] accumulator_q [4];
  logic [31:0] emf0_q;
  logic [31:0] emf1_q;
  logic [31:0] e2_q;
  logic [31:0] ref2_q;
  logic [31:0] ref3_q;
  logic [63:0] base1_q;
  logic        bcast_valid_q;

  logic [1:0]  add_component;
  logic [15:0] emf_term;
  logic [34:0] addend;
  logic [34:0] product_term;
  logic [17:0] sum_low;
  logic [16:0] sum_low_q;
  logic        carry_q;
  logic [17:0] high_zero_q;
  logic [17:0] high_one_q;
  logic [2:0]  op3_q;
  logic [3:0]  tag3_q;

  assign add_component = tag2_q[1:0];

  always_comb begin
    emf_term = '0;
    if (op2_q == OP_X1 && !add_component[1]) begin
      emf_term = emf0_q[16 * add_component[0] +: 16];
    end else if (op2_q == OP_BASE && !add_component[1]) begin
      emf_term = emf1_q[16 * add_component[0] +: 16];
    end
  end

  // The back-EMF term goes in at bit 14, so one shift serves every result
  always_comb begin
    case (op2_q)
      OP_SUB, OP_ADD: addend = accumulator_q[0];
      OP_MAC:         addend = tag2_q[2] ? 35'd0 : accumulator_q[add_component];
      default:        addend = {{5{emf_term[15]}}, emf_term, 14'd0};
    endcase
  end

  // The 35-bit sum is split at bit 17, and the upper part is formed for
  // both carries so that the second cycle only selects and saturates
  assign product_term = (op2_q == OP_SUB) ? ~35'(product_q) : 35'(product_q);
  assign sum_low      = {1'b0, addend[16:0]} + {1'b0, product_term[16:0]} + {17'd0, op2_q == OP_SUB};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_low_q      <= '0;
      carry_q        <= 1'b0;
      high_zero_q    <= '0;
      high_one_q     <= '0;
      tag3_q         <= '0;
    end else begin
      sum_low_q      <= sum_low[16:0];
      carry_q        <= sum_low[17];
      high_zero_q    <= addend[34:17] + product_term[34:17];
      high_one_q     <= addend[34:17] + product_term[34:17] + 18'd1;
      tag3_q         <= tag2_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op3_q <= OP_NONE;
    end else if (!run_i) begin
      op3_q <= OP_NONE;
    end else begin
      op3_q <= op2_q;
    end
  end

  logic [1:0]  component;
  logic [17:0] sum_high;
  logic [34:0] sum;
  logic [15:0] result;

  assign component = tag3_q[1:0];
  assign sum_high  = carry_q ? high_one_q : high_zero_q;
  assign sum       = {sum_high, sum_low_q};
  assign result    = saturate(sum[34:14]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        accumulator_q[index] <= '0;
      end
      emf0_q        <= '0;
      emf1_q        <= '0;
      e2_q          <= '0;
      ref2_q        <= '0;
      ref3_q        <= '0;
      x0_q          <= '0;
      base1_q       <= '0;
      result_q      <= '0;
      bcast_valid_q <= 1'b0;
    end else begin
      bcast_valid_q <= 1'b0;
      if (op2_q == OP_HOLD) begin
        accumulator_q[0] <= 35'(product_q);
      end
      case (op3_q)
        OP_SUB, OP_ADD: begin
          case (tag3_q)
            4'd0:    emf0_q[15:0]  <= result;
            4'd1:    emf0_q[31:16] <= result;
            4'd2:    emf1_q[15:0]  <= result;
            4'd3:    emf1_q[31:16] <= result;
            4'd4:    e2_q[15:0]    <= result;
            4'd5:    e2_q[31:16]   <= result;
            4'd6:    ref2_q[15:0]  <= result;
            4'd7:    ref2_q[31:16] <= result;
            4'd8:    ref3_q[15:0]  <= result;
            default: ref3_q[31:16] <= result;
          endcase
        end
        // The slices are written at constant offsets. Yosys turns a slice
        // write at a variable offset into a select with a negative base, and
        // the Verilog it writes for that select simulates wrongly in Verilator.
        OP_MAC: begin
          accumulator_q[component] <= sum;
          for (int index = 0; index < 4; index++) begin
            if (tag3_q[3] && component == 2'(index)) begin
              x0_q[16 * index +: 16] <= result;
            end
          end
        end
        OP_X1: begin
          result_q <= result;
        end
        OP_BASE: begin
          for (int index = 0; index < 4; index++) begin
            if (component == 2'(index)) begin
              base1_q[16 * index +: 16] <= result;
            end
          end
          bcast_valid_q <= run_i && component == 2'd3;
        end
        default: ;
      endcase
    end
  end

  assign e2_o          = e2_q;
  assign ref2_o        = ref2_q;
  assign ref3_o        = ref3_q;
  assign x0_o          = x0_q;
  assign base1_o       = base1_q;
  assign bcast_valid_o = bcast_valid_q;

  // ---------------------------------------------------------------------------
  // DC-link band
  // ---------------------------------------------------------------------------

  logic [1:0] band_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_q <= '0;
    end else if (run_i && word_valid_i && word_index_i == 3'd6) begin
      band_q <= 2'(word_data_i >= threshold0_q) + 2'(word_data_i >= threshold1_q) + 2'(word_data_i >= threshold2_q);
    end
  end

  assign band_o = band_q;

  // ---------------------------------------------------------------------------
  // Schedule checks
  // ---------------------------------------------------------------------------

  // The start sequence ends long before the first slot because CONV is at least 8
  assert property (@(posedge clk) !((step_q >= STEP_ROTATE) && ((|slot_step_q[7:4]) || tail_active_q)));
  assert property (@(posedge clk) !((|slot_step_q[7:4]) && tail_active_q));

endmodule
