// =============================================================================
// mpc_lane.sv
// Sequence evaluation lane with running minimum
// =============================================================================

module mpc_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run_i,
  input  logic        bcast_valid_i,
  input  logic [63:0] base1_i,
  input  logic [31:0] e2_i,
  input  logic [31:0] ref2_i,
  input  logic [31:0] ref3_i,
  input  logic [15:0] a_ab_i,
  input  logic [15:0] a_xy_i,
  input  logic [3:0]  weight_i,
  input  logic [1:0]  band_i,
  input  logic        reread_i,
  input  logic [5:0]  reread_c1_i,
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
  output logic        done_o,
  output logic [23:0] min_cost_o,
  output logic [11:0] min_index_o,
  output logic        scoring_o,
  output logic        reread_valid_o,
  output logic [63:0] reread_data_o
);

  localparam int GROUPS      = (64 - LANE + LANES - 1) / LANES;
  localparam int LAST_C1     = LANE + (GROUPS - 1) * LANES;
  // Cycles after the broadcast for the second step-1 read and the start of
  // the sweep. The second word arrives after step 1 of group 0 has read the
  // first one, and the first swept word arrives as the step-2 base of group 0
  // is complete.
  localparam int SECOND_READ = 9;
  localparam int SWEEP_READ  = 11;

  // Limit a signed value to 16 bits
  function automatic logic [15:0] saturate(input logic [19:0] value);
    logic [15:0] result;
    if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
      result = value[15:0];
    end else if (value[19]) begin
      result = 16'h8000;
    end else begin
      result = 16'h7fff;
    end
    return result;
  endfunction

  // Square from folded partial products. The operand is a sign and the
  // ones' complement v of a negative value, and (v + 1)^2 = v^2 + 2v + 1 adds
  // one row.
  function automatic logic [18:0] square(input logic [9:0] value);
    logic [18:0] sum;
    logic [18:0] row;
    logic [8:0]  magnitude;
    magnitude = value[8:0];
    sum       = '0;
    for (int i = 0; i < 9; i++) begin
      row        = '0;
      row[2 * i] = magnitude[i];
      for (int j = i + 1; j < 9; j++) begin
        row[i + j + 1] = magnitude[i] & magnitude[j];
      end
      sum = sum + row;
    end
    row = value[9] ? {9'd0, magnitude, 1'b1} : 19'd0;
    sum = sum + row;
    return sum;
  endfunction

  // ---------------------------------------------------------------------------
  // Datapath clock
  // ---------------------------------------------------------------------------

  logic start;
  logic active_q;
  logic datapath_clk;

  assign start = run_i & bcast_valid_i;

  clock_gate u_gate (
    .clk_i         (clk),
    .enable_i      (start | active_q),
    .test_enable_i (scan_en),
    .clk_o         (datapath_clk)
  );

  // Broadcast terms are taken into local registers, so that the broadcast
  // wires stay out of the arithmetic paths. They load at the broadcast and
  // hold because the broadcast does.
  logic [15:0] model_ab_q;
  logic [15:0] model_xy_q;
  logic [31:0] emf_q;
  logic [3:0]  weight_q;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      model_ab_q <= '0;
      model_xy_q <= '0;
      emf_q      <= '0;
      weight_q   <= '0;
    end else begin
      model_ab_q <= a_ab_i;
      model_xy_q <= a_xy_i;
      emf_q      <= e2_i;
      weight_q   <= weight_i;
    end
  end

  // ---------------------------------------------------------------------------
  // Table requests
  // ---------------------------------------------------------------------------

  logic [3:0] prologue_q;
  logic       sweep_q;
  logic [4:0] group_q;
  logic [5:0] column_q;
  logic [6:0] pick_q;
  logic       host_wait_q;

  logic       request_first;
  logic       request_second;
  logic       request_stream;
  logic       request_reread;
  logic       request_host;
  logic       request_group_start;
  logic       request_pick;
  logic       request_advance;
  logic [5:0] request_column;
  logic [7:0] request_addr;

  assign request_first  = start;
  assign request_second = run_i & (prologue_q == 4'(SECOND_READ));
  assign request_stream = run_i & sweep_q & ~start;
  assign request_reread = run_i & reread_i;
  assign request_host   = ~run_i & hm_req_i & ~host_wait_q;

  assign request_group_start = (column_q == 6'd0) & (group_q != 5'(GROUPS - 1));
  assign request_pick        = (column_q == pick_q[5:0]) & ~pick_q[6];
  assign request_advance     = request_stream & (column_q == 6'd0) & (group_q != 5'd0);

  always_comb begin
    if (request_first) begin
      request_column = 6'(LANE);
    end else if (request_second) begin
      request_column = 6'(LANE + LANES);
    end else if (request_stream) begin
      request_column = column_q;
    end else begin
      request_column = reread_c1_i;
    end
  end

  assign request_addr = request_host ? hm_addr_i : {band_i, request_column};

  // Prologue and sweep counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prologue_q <= 4'd0;
      sweep_q    <= 1'b0;
      group_q    <= 5'd0;
      column_q   <= 6'd0;
      pick_q     <= 7'd0;
    end else if (!run_i) begin
      prologue_q <= 4'd0;
      sweep_q    <= 1'b0;
    end else if (start) begin
      prologue_q <= 4'd1;
      sweep_q    <= 1'b0;
      group_q    <= 5'd0;
      column_q   <= 6'd0;
      pick_q     <= 7'(LANE + 2 * LANES);
    end else begin
      if (prologue_q == 4'(SWEEP_READ)) begin
        prologue_q <= 4'd0;
        sweep_q    <= 1'b1;
      end else if (prologue_q != 4'd0) begin
        prologue_q <= prologue_q + 4'd1;
      end

      if (sweep_q) begin
        column_q <= column_q + 6'd1;
        if (column_q == 6'd63) begin
          group_q <= group_q + 5'd1;
          pick_q  <= pick_q + 7'(LANES);
          if (group_q == 5'(GROUPS - 1)) begin
            sweep_q <= 1'b0;
          end
        end
      end
    end
  end

  // Host access handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait_q <= 1'b0;
    end else if (request_host) begin
      host_wait_q <= 1'b1;
    end else if (hm_ack_o) begin
      host_wait_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate table
  // ---------------------------------------------------------------------------

  logic [63:0] read_data;

  sram_wrap #(.WIDTH(64)) u_cand (
    .clk           (clk),
    .rst_n         (rst_n),
    .en_i          (request_first | request_second | request_stream | request_reread | request_host),
    .we_i          (request_host & hm_we_i),
    .addr_i        (request_addr),
    .wdata_i       (hm_wdata_i),
    .rdata_o       (read_data),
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

  // Request tags, index 3 is the cycle with the read word
  logic [3:1] first_read_q;
  logic [3:1] second_read_q;
  logic [3:1] stream_read_q;
  logic [2:1] group_start_q;
  logic [3:1] pick_read_q;
  logic [3:1] advance_read_q;
  logic [3:1] reread_read_q;
  logic [3:1] host_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_read_q   <= '0;
      second_read_q  <= '0;
      stream_read_q  <= '0;
      group_start_q  <= '0;
      pick_read_q    <= '0;
      advance_read_q <= '0;
      reread_read_q  <= '0;
      host_read_q    <= '0;
    end else begin
      first_read_q   <= {first_read_q[2:1], request_first} & {3{run_i}};
      second_read_q  <= {second_read_q[2:1], request_second} & {3{run_i}};
      stream_read_q  <= {stream_read_q[2:1], request_stream} & {3{run_i}};
      group_start_q  <= {group_start_q[1], request_group_start};
      pick_read_q    <= {pick_read_q[2:1], request_pick};
      advance_read_q <= {advance_read_q[2:1], request_advance} & {3{run_i}};
      reread_read_q  <= {reread_read_q[2:1], request_reread} & {3{run_i}};
      host_read_q    <= {host_read_q[2:1], request_host};
    end
  end

  assign hm_ack_o       = host_read_q[3];
  assign hm_rdata_o     = read_data;
  assign reread_valid_o = reread_read_q[3];
  assign reread_data_o  = read_data;

  // ---------------------------------------------------------------------------
  // Step-1 unit
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       load_state;
    logic       load_error;
    logic [1:0] state_index;
    logic       factor_model;
    logic       factor_high;
    logic       factor_xy;
    logic       factor_weight;
    logic       factor_error;
    logic       term_error;
    logic       term_scaled;
    logic       term_product;
    logic [1:0] error_index;
    logic       load_accumulator;
    logic       start_addend;
    logic       shift_addend;
    logic       write_base;
    logic [1:0] base_index;
    logic       write_cost;
  } step_control_t;

  // Step-1 schedule. The operands loaded at time t are multiplied at t + 1
  // and the product is summed at t + 2. The base of step 2 is
  // sat16((hi + ((lo + (e2 << 14)) >>> 8)) >>> 6) and the cost of step 1 is
  // (w ea^2 + w eb^2 + 4 ex^2 + 4 ey^2) >> 2.
  function automatic step_control_t step_decode(input logic [4:0] step_time, input logic with_cost);
    step_control_t control;
    control             = '0;
    control.state_index = step_time[2:1];
    control.base_index  = step_time[2:1] - 2'd2;

    // x2 and its scaled error, one component every second step
    control.load_state = (step_time <= 5'd6) & ~step_time[0];
    control.load_error = (step_time <= 5'd7) & step_time[0];

    // A_j * x2_j in two passes, low byte of A_j first
    if (step_time <= 5'd7) begin
      control.factor_model = 1'b1;
      control.factor_high  = step_time[0];
      control.factor_xy    = (step_time >= 5'd4);
    end

    // w ea and w eb, then their products with ea and eb, then 4 ex ex and
    // 4 ey ey
    case (step_time)
      5'd8: begin
        control.term_error    = 1'b1;
        control.factor_weight = 1'b1;
        control.error_index   = 2'd0;
      end
      5'd9: begin
        control.term_error    = 1'b1;
        control.factor_weight = 1'b1;
        control.error_index   = 2'd1;
      end
      5'd10: begin
        control.term_product = 1'b1;
        control.factor_error = 1'b1;
        control.error_index  = 2'd0;
      end
      5'd11: begin
        control.term_product = 1'b1;
        control.factor_error = 1'b1;
        control.error_index  = 2'd1;
      end
      5'd12: begin
        control.term_error   = 1'b1;
        control.term_scaled  = 1'b1;
        control.factor_error = 1'b1;
        control.error_index  = 2'd2;
      end
      5'd13: begin
        control.term_error   = 1'b1;
        control.term_scaled  = 1'b1;
        control.factor_error = 1'b1;
        control.error_index  = 2'd3;
      end
      default: begin
      end
    endcase

    case (step_time)
      5'd2, 5'd4, 5'd6, 5'd8, 5'd12: begin
        control.load_accumulator = 1'b1;
        control.start_addend     = 1'b1;
      end
      5'd3, 5'd5, 5'd7, 5'd9: begin
        control.load_accumulator = 1'b1;
        control.shift_addend     = 1'b1;
      end
      5'd13, 5'd14, 5'd15: begin
        control.load_accumulator = 1'b1;
      end
      default: begin
      end
    endcase

    case (step_time)
      5'd4, 5'd6, 5'd8, 5'd10: begin
        control.write_base = 1'b1;
      end
      5'd16: begin
        control.write_cost = with_cost;
      end
      default: begin
      end
    endcase
    return control;
  endfunction

  // The increment of the group after next is taken from the stream as it
  // passes. Step 1 of the next group reads the held word up to its seventh
  // cycle, and the earliest such pass (c1 = 6) falls on that cycle, where the
  // old word is still read before the edge that replaces it.
  logic          load_pending;
  logic          step_start;
  logic          step_on_q;
  logic          step_on_next;
  logic [4:0]    step_time_q;
  logic [4:0]    step_time_next;
  logic          step_cost_q;
  logic          step_cost_next;
  logic          step_current_q;
  step_control_t step_next;
  step_control_t step_q;

  assign load_pending = first_read_q[3] | second_read_q[3] | (stream_read_q[3] & pick_read_q[3]);
  assign step_start   = first_read_q[3] | (stream_read_q[2] & group_start_q[2]);

  always_comb begin
    if (step_start) begin
      step_time_next = 5'd0;
      step_cost_next = ~first_read_q[3];
      step_on_next   = 1'b1;
    end else begin
      step_time_next = step_time_q + 5'd1;
      step_cost_next = step_cost_q;
      step_on_next   = step_on_q & (step_time_q != (step_cost_q ? 5'd16 : 5'd10));
    end
    step_on_next = step_on_next & run_i & ~start;
  end

  assign step_next = step_on_next ? step_decode(step_time_next, step_cost_next) : '0;

  // Controls are decoded a cycle ahead and registered. Group 0 writes its
  // base straight into the bank that the sweep reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_on_q      <= 1'b0;
      step_time_q    <= 5'd0;
      step_cost_q    <= 1'b0;
      step_current_q <= 1'b0;
      step_q         <= '0;
    end else begin
      step_on_q   <= step_on_next;
      step_time_q <= step_time_next;
      step_cost_q <= step_cost_next;
      step_q      <= step_next;
      if (step_start) begin
        step_current_q <= first_read_q[3];
      end
    end
  end

  // Components of base1, ref2 and e2 for the next step time
  logic [15:0] step_base_q;
  logic [15:0] step_reference_q;
  logic [15:0] step_emf_q;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_base_q      <= '0;
      step_reference_q <= '0;
      step_emf_q       <= '0;
    end else begin
      step_base_q      <= base1_i[16 * step_next.state_index +: 16];
      step_reference_q <= step_next.state_index[1] ? 16'd0 : ref2_i[16 * step_next.state_index[0] +: 16];
      if (step_on_next && step_time_next == 5'd2) begin
        step_emf_q <= emf_q[15:0];
      end else if (step_on_next && step_time_next == 5'd4) begin
        step_emf_q <= emf_q[31:16];
      end else begin
        step_emf_q <= '0;
      end
    end
  end

  logic        [63:0] pending_q;
  logic signed [15:0] term_q;
  logic signed [9:0]  factor_q;
  logic signed [9:0]  error2_q [4];
  logic signed [20:0] low_q;
  logic signed [20:0] high_q;
  logic signed [30:0] accumulator_q;

  logic        [16:0] state_sum;
  logic signed [9:0]  state_error;
  logic signed [9:0]  error_operand;
  logic        [15:0] model_term;
  logic signed [15:0] term_next;
  logic signed [9:0]  factor_next;
  logic signed [20:0] low_product;
  logic signed [20:0] high_product;
  logic signed [30:0] addend;
  logic signed [30:0] step_sum;

  // x2 = sat16(base1 + d(c1)) and its scaled error. The held increment
  // shifts down by one component at each x2.
  assign state_sum   = {step_base_q[15], step_base_q} + {pending_q[15], pending_q[15:0]};
  assign state_error = 10'((17'(term_q) - 17'(signed'(step_reference_q))) >>> 7);

  // Operands of the next pass
  assign error_operand = error2_q[step_q.error_index];
  assign model_term    = step_q.factor_xy ? model_xy_q : model_ab_q;

  always_comb begin
    term_next = term_q;
    if (step_q.load_state) begin
      term_next = saturate({{3{state_sum[16]}}, state_sum});
    end else if (step_q.term_error) begin
      term_next = step_q.term_scaled ? (16'(error_operand) <<< 2) : 16'(error_operand);
    end else if (step_q.term_product) begin
      term_next = low_q[15:0];
    end

    factor_next = '0;
    if (step_q.factor_model) begin
      factor_next = step_q.factor_high ? {{2{model_term[15]}}, model_term[15:8]} : {2'b00, model_term[7:0]};
    end else if (step_q.factor_weight) begin
      factor_next = {6'd0, weight_q};
    end else if (step_q.factor_error) begin
      factor_next = error_operand;
    end
  end

  // Two 16 x 5 products from gated rows, the upper one signed. They stay
  // apart until the accumulator, which adds them with a shift of 5.
  always_comb begin
    low_product  = '0;
    high_product = '0;
    for (int row = 0; row < 5; row++) begin
      low_product = low_product + (factor_q[row] ? (21'(term_q) <<< row) : 21'sd0);
    end
    for (int row = 0; row < 4; row++) begin
      high_product = high_product + (factor_q[5 + row] ? (21'(term_q) <<< row) : 21'sd0);
    end
    high_product = high_product - (factor_q[9] ? (21'(term_q) <<< 4) : 21'sd0);
  end

  // The low pass of alpha and beta starts from e2 << 14, which is a whole
  // multiple of the shift by 8 and needs the full 31 bits.
  always_comb begin
    addend = accumulator_q;
    if (step_q.start_addend) begin
      addend = 31'(signed'(step_emf_q)) <<< 14;
    end else if (step_q.shift_addend) begin
      addend = accumulator_q >>> 8;
    end
  end

  assign step_sum = addend + 31'(low_q) + (31'(high_q) <<< 5);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q     <= '0;
      term_q        <= '0;
      factor_q      <= '0;
      low_q         <= '0;
      high_q        <= '0;
      accumulator_q <= '0;
      for (int component = 0; component < 4; component++) begin
        error2_q[component] <= '0;
      end
    end else begin
      if (load_pending) begin
        pending_q <= read_data;
      end else if (step_q.load_state) begin
        pending_q <= {16'd0, pending_q[63:16]};
      end
      if (step_q.load_error) begin
        error2_q[step_q.state_index] <= state_error;
      end
      term_q   <= term_next;
      factor_q <= factor_next;
      low_q    <= low_product;
      high_q   <= high_product;
      if (step_q.load_accumulator) begin
        accumulator_q <= step_sum;
      end
    end
  end

  // Base and step-1 cost, each in the bank of the group being swept and the
  // bank of the next group
  logic [15:0] base_current_q [4];
  logic [15:0] base_next_q [4];
  logic [23:0] cost_current_q;
  logic [23:0] cost_next_q;
  logic [15:0] base_value;
  logic [23:0] sweep_cost;
  logic        pass_cost;
  logic [2:1]  advance_q;

  assign base_value = saturate(accumulator_q[25:6]);

  // The current bank holds base1 for the pass of d(c1) of group 0 through
  // the sweep pipeline, which gives the step-1 cost of group 0. The next bank
  // moves into the current one just ahead of the first word of its group.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_current_q <= '0;
      cost_next_q    <= '0;
      for (int component = 0; component < 4; component++) begin
        base_current_q[component] <= '0;
        base_next_q[component]    <= '0;
      end
    end else begin
      if (start) begin
        for (int component = 0; component < 4; component++) begin
          base_current_q[component] <= base1_i[16 * component +: 16];
        end
      end else if (advance_read_q[2]) begin
        base_current_q <= base_next_q;
      end else if (step_q.write_base && step_current_q) begin
        base_current_q[step_q.base_index] <= base_value;
      end
      if (step_q.write_base && !step_current_q) begin
        base_next_q[step_q.base_index] <= base_value;
      end

      if (pass_cost) begin
        cost_current_q <= sweep_cost;
      end else if (advance_q[2]) begin
        cost_current_q <= cost_next_q;
      end
      if (step_q.write_cost) begin
        cost_next_q <= 24'(accumulator_q >>> 2);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep pipeline
  // ---------------------------------------------------------------------------

  // Tags by stage: 1 sum, 2 errors, 3 squares, 4 partial sums, 5 cost
  logic [5:1] score_valid_q;
  logic [5:1] pass_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid_q <= '0;
      pass_q        <= '0;
      advance_q     <= '0;
    end else begin
      score_valid_q <= {score_valid_q[4:1], stream_read_q[3] | first_read_q[3]} & {5{run_i}};
      pass_q        <= {pass_q[4:1], first_read_q[3]};
      advance_q     <= {advance_q[1], advance_read_q[3]} & {2{run_i}};
    end
  end

  // Step-2 state x3 = sat16(b + d(c2))
  logic [15:0] sweep_state [4];
  logic [15:0] state3_alpha_q;
  logic [15:0] state3_beta_q;
  logic [8:0]  state3_x_q;
  logic [8:0]  state3_y_q;

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      sweep_state[component] = saturate(20'(signed'(base_current_q[component]))
                                        + 20'(signed'(read_data[16 * component +: 16])));
    end
  end

  // Scaled errors as sign and ones' complement, ref2 for the pass
  logic [31:0] reference_q;
  logic [9:0]  error3_alpha;
  logic [9:0]  error3_beta;
  logic [9:0]  error3_alpha_q;
  logic [9:0]  error3_beta_q;
  logic [8:0]  error3_x_q;
  logic [8:0]  error3_y_q;

  assign error3_alpha = 10'((17'(signed'(state3_alpha_q)) - 17'(signed'(reference_q[15:0]))) >>> 7);
  assign error3_beta  = 10'((17'(signed'(state3_beta_q)) - 17'(signed'(reference_q[31:16]))) >>> 7);

  // Squares, those of the 9-bit x-y errors in 17 bits
  logic [18:0] square_alpha_q;
  logic [18:0] square_beta_q;
  logic [16:0] square_x_q;
  logic [16:0] square_y_q;

  // Partial sums, the step-1 cost with the x-y squares
  logic [23:0] sweep_cost2;
  logic [19:0] square_ab_q;
  logic [23:0] partial_q;

  assign sweep_cost2 = pass_q[3] ? 24'd0 : cost_current_q;

  // Weighted sum, the weight as four gated rows
  logic [25:0] sweep_total;
  logic [23:0] cost_q;

  always_comb begin
    sweep_total = 26'(partial_q) << 2;
    for (int row = 0; row < 4; row++) begin
      sweep_total = sweep_total + (weight_q[row] ? (26'(square_ab_q) << row) : 26'd0);
    end
  end

  assign sweep_cost = 24'(sweep_total >> 2);
  assign pass_cost  = score_valid_q[4] & pass_q[4];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      state3_alpha_q <= '0;
      state3_beta_q  <= '0;
      state3_x_q     <= '0;
      state3_y_q     <= '0;
      reference_q    <= '0;
      error3_alpha_q <= '0;
      error3_beta_q  <= '0;
      error3_x_q     <= '0;
      error3_y_q     <= '0;
      square_alpha_q <= '0;
      square_beta_q  <= '0;
      square_x_q     <= '0;
      square_y_q     <= '0;
      square_ab_q    <= '0;
      partial_q      <= '0;
      cost_q         <= '0;
    end else begin
      state3_alpha_q <= sweep_state[0];
      state3_beta_q  <= sweep_state[1];
      state3_x_q     <= sweep_state[2][15:7];
      state3_y_q     <= sweep_state[3][15:7];
      reference_q    <= first_read_q[3] ? ref2_i : ref3_i;
      error3_alpha_q <= {error3_alpha[9], error3_alpha[8:0] ^ {9{error3_alpha[9]}}};
      error3_beta_q  <= {error3_beta[9], error3_beta[8:0] ^ {9{error3_beta[9]}}};
      error3_x_q     <= {state3_x_q[8], state3_x_q[7:0] ^ {8{state3_x_q[8]}}};
      error3_y_q     <= {state3_y_q[8], state3_y_q[7:0] ^ {8{state3_y_q[8]}}};
      square_alpha_q <= square(error3_alpha_q);
      square_beta_q  <= square(error3_beta_q);
      square_x_q     <= 17'(square({error3_x_q[8], 1'b0, error3_x_q[7:0]}));
      square_y_q     <= 17'(square({error3_y_q[8], 1'b0, error3_y_q[7:0]}));
      square_ab_q    <= 20'(square_alpha_q) + 20'(square_beta_q);
      partial_q      <= 24'(square_x_q) + 24'(square_y_q) + sweep_cost2;
      cost_q         <= sweep_cost;
    end
  end

  // ---------------------------------------------------------------------------
  // Running minimum
  // ---------------------------------------------------------------------------

  logic       scoring;
  logic       last_score;
  logic       first_q;
  logic [5:0] score_c1_q;
  logic [5:0] score_c2_q;
  logic       done_q;
  logic [23:0] min_cost_q;
  logic [11:0] min_index_q;

  assign scoring    = score_valid_q[5] & ~pass_q[5];
  assign last_score = scoring & (score_c2_q == 6'd63) & (score_c1_q == 6'(LAST_C1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q    <= 1'b0;
      score_c1_q <= 6'd0;
      score_c2_q <= 6'd0;
      done_q     <= 1'b0;
      active_q   <= 1'b0;
    end else begin
      done_q <= last_score;
      if (start) begin
        first_q    <= 1'b1;
        score_c1_q <= 6'(LANE);
        score_c2_q <= 6'd0;
      end else if (scoring) begin
        first_q    <= 1'b0;
        score_c2_q <= score_c2_q + 6'd1;
        if (score_c2_q == 6'd63) begin
          score_c1_q <= score_c1_q + 6'(LANES);
        end
      end

      if (start) begin
        active_q <= 1'b1;
      end else if (!run_i || last_score) begin
        active_q <= 1'b0;
      end
    end
  end

  // Ties keep the earlier score, which has the lower index
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      min_cost_q  <= '0;
      min_index_q <= '0;
    end else if (scoring && (first_q || cost_q < min_cost_q)) begin
      min_cost_q  <= cost_q;
      min_index_q <= {score_c1_q, score_c2_q};
    end
  end

  assign done_o      = done_q;
  assign min_cost_o  = min_cost_q;
  assign min_index_o = min_index_q;
  assign scoring_o   = scoring;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The held increment is replaced only after step 1 has read its last part
  assert property (@(posedge clk)
                   !(load_pending && step_on_q && step_time_q < 5'd6));

  // The banks move only while step 1 leaves them alone
  assert property (@(posedge clk) !(advance_read_q[2] && step_on_q));
  assert property (@(posedge clk) !(advance_q[2] && step_q.write_cost));

  // One table request a cycle
  logic [4:0] requests;

  assign requests = {request_first, request_second, request_stream, request_reread, request_host};

  assert property (@(posedge clk) (requests & (requests - 5'd1)) == 5'd0);

endmodule
