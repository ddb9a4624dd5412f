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

  // Sum of two squares from folded partial products. A negative value enters
  // as its ones' complement v, and (v + 1)^2 = v^2 + 2v + 1 adds one row.
  function automatic logic [19:0] square_sum(input logic [9:0] first, input logic [9:0] second);
    logic [19:0] sum;
    logic [19:0] row;
    logic [9:0]  value;
    logic [8:0]  magnitude;
    sum = '0;
    for (int operand = 0; operand < 2; operand++) begin
      value     = (operand == 0) ? first : second;
      magnitude = value[8:0] ^ {9{value[9]}};
      for (int i = 0; i < 9; i++) begin
        row        = '0;
        row[2 * i] = magnitude[i];
        for (int j = i + 1; j < 9; j++) begin
          row[i + j + 1] = magnitude[i] & magnitude[j];
        end
        sum = sum + row;
      end
      row = value[9] ? {10'd0, magnitude, 1'b1} : 20'd0;
      sum = sum + row;
    end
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

  // Broadcast terms that feed the multipliers and the step-1 adder are taken
  // into local registers, so that the broadcast wires stay out of those paths.
  // They load at the broadcast and hold because the broadcast does.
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
  logic       request_parity;
  logic [5:0] request_column;
  logic [7:0] request_addr;

  assign request_first  = start;
  assign request_second = run_i & (prologue_q == 4'(SECOND_READ));
  assign request_stream = run_i & sweep_q & ~start;
  assign request_reread = run_i & reread_i;
  assign request_host   = ~run_i & hm_req_i & ~host_wait_q;

  assign request_group_start = (column_q == 6'd0) & (group_q != 5'(GROUPS - 1));
  assign request_pick        = (column_q == pick_q[5:0]) & ~pick_q[6];
  assign request_parity      = request_stream & group_q[0];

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
  logic [3:1] parity_read_q;
  logic [3:1] reread_read_q;
  logic [3:1] host_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_read_q  <= '0;
      second_read_q <= '0;
      stream_read_q <= '0;
      group_start_q <= '0;
      pick_read_q   <= '0;
      parity_read_q <= '0;
      reread_read_q <= '0;
      host_read_q   <= '0;
    end else begin
      first_read_q  <= {first_read_q[2:1], request_first} & {3{run_i}};
      second_read_q <= {second_read_q[2:1], request_second} & {3{run_i}};
      stream_read_q <= {stream_read_q[2:1], request_stream} & {3{run_i}};
      group_start_q <= {group_start_q[1], request_group_start};
      pick_read_q   <= {pick_read_q[2:1], request_pick};
      parity_read_q <= {parity_read_q[2:1], request_parity};
      reread_read_q <= {reread_read_q[2:1], request_reread} & {3{run_i}};
      host_read_q   <= {host_read_q[2:1], request_host};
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
    logic       multiply_state;
    logic       multiply_error;
    logic       multiply_low;
    logic [1:0] error_index;
    logic       factor_model;
    logic       factor_high;
    logic       factor_xy;
    logic       factor_weight;
    logic       factor_error;
    logic       load_accumulator;
    logic       low_step;
    logic       clear_addend;
    logic       offset_alpha;
    logic       offset_beta;
    logic       product_shift;
    logic       write_base;
    logic [1:0] base_index;
    logic       write_cost;
  } step_control_t;

  // Step-1 schedule. A pass at time t is summed at t + 1. The base of step 2
  // is sat16((hi + (lo >>> 8) + (e2 << 6)) >>> 6) and the cost of step 1 is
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
    if (step_time >= 5'd1 && step_time <= 5'd8) begin
      control.multiply_state = 1'b1;
      control.factor_model   = 1'b1;
      control.factor_high    = ~step_time[0];
      control.factor_xy      = (step_time >= 5'd5);
    end

    case (step_time)
      5'd2, 5'd4, 5'd6, 5'd8: begin
        control.load_accumulator = 1'b1;
        control.low_step         = 1'b1;
        control.clear_addend     = 1'b1;
      end
      5'd3: begin
        control.load_accumulator = 1'b1;
        control.offset_alpha     = 1'b1;
      end
      5'd5: begin
        control.load_accumulator = 1'b1;
        control.offset_beta      = 1'b1;
      end
      5'd7, 5'd9, 5'd13: begin
        control.load_accumulator = 1'b1;
      end
      5'd11: begin
        control.load_accumulator = 1'b1;
        control.clear_addend     = 1'b1;
      end
      5'd14, 5'd15: begin
        control.load_accumulator = 1'b1;
        control.product_shift    = 1'b1;
      end
      default: begin
      end
    endcase

    case (step_time)
      5'd4, 5'd6, 5'd8, 5'd10: begin
        control.write_base = 1'b1;
      end
      default: begin
      end
    endcase

    case (step_time)
      5'd9: begin
        control.multiply_error = 1'b1;
        control.factor_weight  = 1'b1;
        control.error_index    = 2'd0;
      end
      5'd10: begin
        control.multiply_low = 1'b1;
        control.factor_error = 1'b1;
        control.error_index  = 2'd0;
      end
      5'd11: begin
        control.multiply_error = 1'b1;
        control.factor_weight  = 1'b1;
        control.error_index    = 2'd1;
      end
      5'd12: begin
        control.multiply_low = 1'b1;
        control.factor_error = 1'b1;
        control.error_index  = 2'd1;
      end
      5'd13: begin
        control.multiply_error = 1'b1;
        control.factor_error   = 1'b1;
        control.error_index    = 2'd2;
      end
      5'd14: begin
        control.multiply_error = 1'b1;
        control.factor_error   = 1'b1;
        control.error_index    = 2'd3;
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
  logic          step_bank_q;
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

  // Controls are decoded a cycle ahead and registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_on_q   <= 1'b0;
      step_time_q <= 5'd0;
      step_cost_q <= 1'b0;
      step_bank_q <= 1'b0;
      step_q      <= '0;
    end else begin
      step_on_q   <= step_on_next;
      step_time_q <= step_time_next;
      step_cost_q <= step_cost_next;
      step_q      <= step_on_next ? step_decode(step_time_next, step_cost_next) : '0;
      if (step_start) begin
        step_bank_q <= ~first_read_q[3] & ~parity_read_q[2];
      end
    end
  end

  logic        [63:0] pending_q;
  logic signed [15:0] state2_q;
  logic signed [9:0]  error2_q [4];
  logic signed [20:0] low_q;
  logic signed [20:0] high_q;
  logic signed [25:0] accumulator_q;
  logic        [15:0] base2_q [2][4];
  logic        [23:0] cost2_q [2];
  logic        [23:0] sweep_cost;
  logic               pass_cost;

  logic        [15:0] state_base;
  logic        [15:0] state_increment;
  logic        [16:0] state_sum;
  logic        [15:0] state_reference;
  logic signed [9:0]  state_error;
  logic signed [9:0]  error_operand;
  logic        [15:0] model_term;
  logic signed [15:0] multiplicand;
  logic signed [9:0]  multiplier;
  logic signed [25:0] addend;
  logic signed [25:0] offset;
  logic signed [25:0] step_sum;

  // x2 = sat16(base1 + d(c1)) and its scaled error
  assign state_base      = base1_i[16 * step_q.state_index +: 16];
  assign state_increment = pending_q[16 * step_q.state_index +: 16];
  assign state_sum       = {state_base[15], state_base} + {state_increment[15], state_increment};
  assign state_reference = step_q.state_index[1] ? 16'd0 : ref2_i[16 * step_q.state_index[0] +: 16];
  assign state_error     = 10'((17'(state2_q) - 17'(signed'(state_reference))) >>> 7);

  // Multiplier operands
  assign error_operand = error2_q[step_q.error_index];
  assign model_term    = step_q.factor_xy ? model_xy_q : model_ab_q;

  always_comb begin
    multiplicand = '0;
    if (step_q.multiply_state) begin
      multiplicand = state2_q;
    end else if (step_q.multiply_error) begin
      multiplicand = 16'(error_operand);
    end else if (step_q.multiply_low) begin
      multiplicand = low_q[15:0];
    end

    multiplier = '0;
    if (step_q.factor_model) begin
      multiplier = step_q.factor_high ? {{2{model_term[15]}}, model_term[15:8]} : {2'b00, model_term[7:0]};
    end else if (step_q.factor_weight) begin
      multiplier = {6'd0, weight_q};
    end else if (step_q.factor_error) begin
      multiplier = error_operand;
    end
  end

  // The product stays in two halves until the adder, to keep the multiplier
  // and the carry chain of the sum in separate cycles
  assign addend = step_q.clear_addend ? 26'sd0 : accumulator_q;

  always_comb begin
    offset = '0;
    if (step_q.offset_alpha) begin
      offset = 26'(signed'({emf_q[15:0], 6'd0}));
    end else if (step_q.offset_beta) begin
      offset = 26'(signed'({emf_q[31:16], 6'd0}));
    end
  end

  assign step_sum = addend + offset
                    + (step_q.product_shift ? (26'(low_q) <<< 2) : 26'(low_q))
                    + (step_q.product_shift ? (26'(high_q) <<< 7) : (26'(high_q) <<< 5));

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q     <= '0;
      state2_q      <= '0;
      low_q         <= '0;
      high_q        <= '0;
      accumulator_q <= '0;
      for (int component = 0; component < 4; component++) begin
        error2_q[component] <= '0;
      end
    end else begin
      if (load_pending) begin
        pending_q <= read_data;
      end
      if (step_q.load_state) begin
        state2_q <= saturate({{3{state_sum[16]}}, state_sum});
      end
      if (step_q.load_error) begin
        error2_q[step_q.state_index] <= state_error;
      end
      low_q  <= multiplicand * signed'({1'b0, multiplier[4:0]});
      high_q <= multiplicand * signed'(multiplier[9:5]);
      if (step_q.load_accumulator) begin
        accumulator_q <= step_q.low_step ? (step_sum >>> 8) : step_sum;
      end
    end
  end

  // Base and step-1 cost banks, one per group parity
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        cost2_q[bank] <= '0;
        for (int component = 0; component < 4; component++) begin
          base2_q[bank][component] <= '0;
        end
      end
    end else begin
      // Bank 0 holds base1 for the pass of d(c1) of group 0 through the sweep
      // pipeline, which gives the step-1 cost of group 0.
      if (start) begin
        for (int component = 0; component < 4; component++) begin
          base2_q[0][component] <= base1_i[16 * component +: 16];
        end
      end else if (step_q.write_base) begin
        base2_q[step_bank_q][step_q.base_index] <= saturate(accumulator_q[25:6]);
      end
      if (pass_cost) begin
        cost2_q[0] <= sweep_cost;
      end else if (step_q.write_cost) begin
        cost2_q[step_bank_q] <= 24'(accumulator_q >>> 2);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep pipeline
  // ---------------------------------------------------------------------------

  // Tags by stage: 1 sum, 2 errors, 3 squares, 4 cost
  logic [4:1] score_valid_q;
  logic [4:1] pass_q;
  logic [3:1] parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid_q <= '0;
      pass_q        <= '0;
      parity_q      <= '0;
    end else begin
      score_valid_q <= {score_valid_q[3:1], stream_read_q[3] | first_read_q[3]} & {4{run_i}};
      pass_q        <= {pass_q[3:1], first_read_q[3]};
      parity_q      <= {parity_q[2:1], parity_read_q[3]};
    end
  end

  // Step-2 state x3 = sat16(b + d(c2))
  logic [15:0] sweep_base [4];
  logic [15:0] sweep_state [4];
  logic [15:0] state3_alpha_q;
  logic [15:0] state3_beta_q;
  logic [8:0]  state3_x_q;
  logic [8:0]  state3_y_q;

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      sweep_base[component]  = base2_q[parity_read_q[3]][component];
      sweep_state[component] = saturate(20'(signed'(sweep_base[component]))
                                        + 20'(signed'(read_data[16 * component +: 16])));
    end
  end

  // Scaled errors
  logic [31:0]        sweep_reference;
  logic signed [9:0]  error3_alpha_q;
  logic signed [9:0]  error3_beta_q;
  logic signed [8:0]  error3_x_q;
  logic signed [8:0]  error3_y_q;

  assign sweep_reference = pass_q[1] ? ref2_i : ref3_i;

  // Squares
  logic [19:0] square_ab;
  logic [17:0] square_xy;
  logic [19:0] square_ab_q;
  logic [17:0] square_xy_q;

  // The x-y errors are 9 bits, so their squares sum to 18 bits
  assign square_ab = square_sum(error3_alpha_q, error3_beta_q);
  assign square_xy = 18'(square_sum(10'(error3_x_q), 10'(error3_y_q)));

  // Weighted sum with the step-1 cost
  logic [23:0] sweep_cost2;
  logic [25:0] sweep_total;
  logic [23:0] cost_q;

  assign sweep_cost2 = pass_q[3] ? 24'd0 : cost2_q[parity_q[3]];
  assign sweep_total = 26'(weight_q) * 26'(square_ab_q)
                       + (26'(square_xy_q) << 2)
                       + (26'(sweep_cost2) << 2);
  assign sweep_cost  = 24'(sweep_total >> 2);
  assign pass_cost   = score_valid_q[3] & pass_q[3];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      state3_alpha_q <= '0;
      state3_beta_q  <= '0;
      state3_x_q     <= '0;
      state3_y_q     <= '0;
      error3_alpha_q <= '0;
      error3_beta_q  <= '0;
      error3_x_q     <= '0;
      error3_y_q     <= '0;
      square_ab_q    <= '0;
      square_xy_q    <= '0;
      cost_q         <= '0;
    end else begin
      state3_alpha_q <= sweep_state[0];
      state3_beta_q  <= sweep_state[1];
      state3_x_q     <= sweep_state[2][15:7];
      state3_y_q     <= sweep_state[3][15:7];
      error3_alpha_q <= 10'((17'(signed'(state3_alpha_q)) - 17'(signed'(sweep_reference[15:0]))) >>> 7);
      error3_beta_q  <= 10'((17'(signed'(state3_beta_q)) - 17'(signed'(sweep_reference[31:16]))) >>> 7);
      error3_x_q     <= state3_x_q;
      error3_y_q     <= state3_y_q;
      square_ab_q    <= square_ab;
      square_xy_q    <= square_xy;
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

  assign scoring    = score_valid_q[4] & ~pass_q[4];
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

  // One table request a cycle
  logic [4:0] requests;

  assign requests = {request_first, request_second, request_stream, request_reread, request_host};

  assert property (@(posedge clk) (requests & (requests - 5'd1)) == 5'd0);

endmodule
