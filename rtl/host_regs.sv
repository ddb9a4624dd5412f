// =============================================================================
// host_regs.sv
// Host registers, access rules and memory requests
// =============================================================================

module host_regs #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // SPI requests
  input  logic                   request_i,
  input  logic                   request_write_i,
  input  logic [15:0]            request_address_i,
  input  logic [63:0]            request_data_i,
  output logic                   response_valid_o,
  output logic [63:0]            response_data_o,

  // Memory ports
  output logic                   memory_we_o,
  output logic [7:0]             memory_addr_o,
  output logic [63:0]            memory_wdata_o,
  output logic [LANES-1:0]       lane_hm_req_o,
  input  logic [LANES-1:0]       lane_hm_ack_i,
  input  logic [LANES-1:0][63:0] lane_hm_rdata_i,
  output logic                   coef_hm_req_o,
  input  logic                   coef_hm_ack_i,
  input  logic [31:0]            coef_hm_rdata_i,
  output logic                   sincos_hm_req_o,
  input  logic                   sincos_hm_ack_i,
  input  logic [31:0]            sincos_hm_rdata_i,
  output logic                   duty_hm_req_o,
  input  logic                   duty_hm_ack_i,
  input  logic [31:0]            duty_hm_rdata_i,
  output logic                   capture_hm_req_o,
  input  logic                   capture_hm_ack_i,
  input  logic [63:0]            capture_hm_rdata_i,
  output logic                   memory_busy_o,

  // Control
  output logic                   run_o,
  output logic                   run_set_o,
  output logic                   capture_enable_o,
  output logic [15:0]            period_o,
  output logic [7:0]             conv_o,
  output logic [3:0]             deadtime_o,
  output logic [3:0]             minpulse_o,
  output logic                   z_enable_o,
  output logic                   direction_o,
  output logic [15:0]            angle_step_o,
  output logic [15:0]            angle_offset_o,
  output logic                   swap_request_o,
  output logic                   clear_trip_o,
  output logic                   discard_o,

  // Status
  input  logic                   trip_i,
  input  logic                   overrun_i,
  input  logic                   enc_error_i,
  input  logic                   capture_full_i,
  input  logic                   buffer_i,
  input  logic                   active_bank_i,
  input  logic                   swap_pending_i,
  input  logic                   decision_valid_i,
  input  logic [23:0]            decision_i,
  input  logic [23:0]            cost_i,
  input  logic [15:0]            angle_i,
  input  logic [15:0]            position_i,
  input  logic [15:0]            omega_i,
  input  logic [15:0]            sample_count_i,
  input  logic [15:0]            eval_cycles_i,
  input  logic                   mbist_active_i,
  input  logic                   mbist_starting_i,
  input  logic                   mbist_refused_i,
  input  logic                   gate_enable_i,
  input  logic                   fault_i,
  output logic                   irq_o
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int          GROUPS        = (64 + LANES - 1) / LANES;
  localparam int          LATENCY_PHASE = (64 * GROUPS + 76) / 4;
  localparam logic [15:0] PERIOD_MARGIN = 16'(7 + LATENCY_PHASE);
  localparam logic [7:0]  CONV_RESET    = 8'd34;
  localparam logic [15:0] PERIOD_RESET  = 16'(CONV_RESET) + PERIOD_MARGIN;
  localparam logic [31:0] ID_VALUE      = {16'h4D50, 8'h01, 8'(LANES)};

  localparam logic [7:0] INDEX_ID           = 8'h00;
  localparam logic [7:0] INDEX_CTRL         = 8'h01;
  localparam logic [7:0] INDEX_STATUS       = 8'h02;
  localparam logic [7:0] INDEX_IRQ_ENABLE   = 8'h03;
  localparam logic [7:0] INDEX_PERIOD       = 8'h04;
  localparam logic [7:0] INDEX_CONV         = 8'h05;
  localparam logic [7:0] INDEX_DEADTIME     = 8'h06;
  localparam logic [7:0] INDEX_MINPULSE     = 8'h07;
  localparam logic [7:0] INDEX_ENC_CTRL     = 8'h08;
  localparam logic [7:0] INDEX_ANGLE_STEP   = 8'h09;
  localparam logic [7:0] INDEX_ANGLE_OFFSET = 8'h0A;
  localparam logic [7:0] INDEX_POSITION     = 8'h0B;
  localparam logic [7:0] INDEX_ANGLE        = 8'h0C;
  localparam logic [7:0] INDEX_SPEED        = 8'h0D;
  localparam logic [7:0] INDEX_DECISION     = 8'h0E;
  localparam logic [7:0] INDEX_COST         = 8'h0F;
  localparam logic [7:0] INDEX_SAMPLE_COUNT = 8'h10;
  localparam logic [7:0] INDEX_EVAL_CYCLES  = 8'h11;

  localparam logic [3:0] TARGET_REGISTERS = 4'h0;
  localparam logic [3:0] TARGET_LANES     = 4'h1;
  localparam logic [3:0] TARGET_COEF      = 4'h2;
  localparam logic [3:0] TARGET_SINCOS    = 4'h3;
  localparam logic [3:0] TARGET_DUTY      = 4'h4;
  localparam logic [3:0] TARGET_CAPTURE   = 4'h5;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CHECK,
    STATE_MEMORY
  } state_t;

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  state_t     state_q;
  logic       run_q;

  logic [3:0] target;
  logic [7:0] index;
  logic [3:0] lane;
  logic       write;
  logic       check;
  logic       broadcast;
  logic       lane_valid;
  logic       memory_target;
  logic       memory_legal;

  assign target    = request_address_i[15:12];
  assign index     = request_address_i[7:0];
  assign lane      = request_address_i[11:8];
  assign write     = request_write_i;
  assign check     = (state_q == STATE_CHECK);
  assign broadcast = (lane == 4'hF);
  assign lane_valid = broadcast ? write : (32'(lane) < LANES);

  always_comb begin
    memory_target = 1'b1;
    memory_legal  = 1'b0;

    case (target)
      TARGET_LANES:   memory_legal = ~run_q & lane_valid;
      TARGET_COEF:    memory_legal = ~swap_pending_i;
      TARGET_SINCOS:  memory_legal = ~run_q;
      TARGET_DUTY:    memory_legal = ~run_q;
      TARGET_CAPTURE: memory_legal = ~write;
      default:        memory_target = 1'b0;
    endcase

    memory_legal = memory_legal & ~mbist_active_i;
  end

  logic register_access;
  logic memory_start;
  logic memory_drop;

  assign register_access = check & (target == TARGET_REGISTERS);
  assign memory_start    = check & memory_target & memory_legal;
  assign memory_drop     = check & ~register_access & ~memory_start;

  // ---------------------------------------------------------------------------
  // Memory requests
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] lane_select;

  always_comb begin
    lane_select = '0;

    for (int l = 0; l < LANES; l++) begin
      lane_select[l] = broadcast | (32'(lane) == l);
    end
  end

  logic [LANES+3:0] pending_q;
  logic [LANES+3:0] acknowledge;
  logic [LANES+3:0] pending_next;

  assign acknowledge  = {capture_hm_ack_i, duty_hm_ack_i, sincos_hm_ack_i, coef_hm_ack_i, lane_hm_ack_i};
  assign pending_next = pending_q & ~acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else if (memory_start) begin
      pending_q <= {target == TARGET_CAPTURE,
                    target == TARGET_DUTY,
                    target == TARGET_SINCOS,
                    target == TARGET_COEF,
                    lane_select & {LANES{target == TARGET_LANES}}};
    end else begin
      pending_q <= pending_next;
    end
  end

  assign lane_hm_req_o    = pending_q[LANES-1:0];
  assign coef_hm_req_o    = pending_q[LANES];
  assign sincos_hm_req_o  = pending_q[LANES+1];
  assign duty_hm_req_o    = pending_q[LANES+2];
  assign capture_hm_req_o = pending_q[LANES+3];

  // The SPI request stays held until the next word, long after the access
  assign memory_we_o    = write;
  assign memory_addr_o  = (target == TARGET_COEF) ? {1'b0, index[6:0]} : index;
  assign memory_wdata_o = request_data_i;

  // Read word of the acknowledging memory
  logic [63:0] memory_data;

  always_comb begin
    memory_data = '0;

    for (int l = 0; l < LANES; l++) begin
      if (lane_hm_ack_i[l]) begin
        memory_data = memory_data | lane_hm_rdata_i[l];
      end
    end

    if (coef_hm_ack_i) begin
      memory_data = memory_data | {32'd0, coef_hm_rdata_i};
    end

    if (sincos_hm_ack_i) begin
      memory_data = memory_data | {32'd0, sincos_hm_rdata_i};
    end

    if (duty_hm_ack_i) begin
      memory_data = memory_data | {32'd0, duty_hm_rdata_i};
    end

    if (capture_hm_ack_i) begin
      memory_data = memory_data | capture_hm_rdata_i;
    end
  end

  logic memory_done;

  assign memory_done   = (state_q == STATE_MEMORY) & (pending_next == '0);
  assign memory_busy_o = (state_q != STATE_IDLE);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (request_i) begin
            state_q <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          state_q <= memory_start ? STATE_MEMORY : STATE_IDLE;
        end
        default: begin
          if (memory_done) begin
            state_q <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // The SPI spacing of at least 16 SCK periods keeps every access shorter
  // than the gap to the next request
  assert property (@(posedge clk) !request_i || (state_q == STATE_IDLE));

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------

  logic [15:0] data;
  logic        register_write;
  logic        run_clear_field;
  logic [15:0] conv_minimum;
  logic [15:0] period_minimum;
  logic        period_ok;
  logic        conv_ok;

  assign data            = request_data_i[15:0];
  assign register_write  = register_access & write;
  assign run_clear_field = (index >= INDEX_PERIOD) & (index <= INDEX_ANGLE_OFFSET);

  logic [7:0]  conv_q;
  logic [15:0] period_q;

  assign period_minimum = 16'(conv_q) + PERIOD_MARGIN;
  assign conv_minimum   = 16'(data[7:0]) + PERIOD_MARGIN;
  assign period_ok      = (data >= period_minimum);
  assign conv_ok        = (data[7:0] >= 8'd8) & (period_q >= conv_minimum);

  logic write_ctrl;
  logic write_status;
  logic write_irq_enable;
  logic write_period;
  logic write_conv;
  logic write_deadtime;
  logic write_minpulse;
  logic write_enc_ctrl;
  logic write_angle_step;
  logic write_angle_offset;
  logic run_refused;
  logic tables_refused;
  logic field_refused;

  logic tables_invalid_q;

  assign write_ctrl         = register_write & (index == INDEX_CTRL);
  assign write_status       = register_write & (index == INDEX_STATUS);
  assign write_irq_enable   = register_write & (index == INDEX_IRQ_ENABLE);
  assign write_period       = register_write & (index == INDEX_PERIOD) & ~run_q & period_ok;
  assign write_conv         = register_write & (index == INDEX_CONV) & ~run_q & conv_ok;
  assign write_deadtime     = register_write & (index == INDEX_DEADTIME) & ~run_q;
  assign write_minpulse     = register_write & (index == INDEX_MINPULSE) & ~run_q;
  assign write_enc_ctrl     = register_write & (index == INDEX_ENC_CTRL) & ~run_q;
  assign write_angle_step   = register_write & (index == INDEX_ANGLE_STEP) & ~run_q;
  assign write_angle_offset = register_write & (index == INDEX_ANGLE_OFFSET) & ~run_q;

  assign run_refused    = write_ctrl & data[0] & ~run_q & (tables_invalid_q | mbist_active_i | trip_i);
  assign tables_refused = write_ctrl & data[3] & (mbist_active_i | mbist_starting_i);
  assign field_refused  = register_write & run_clear_field
                        & (run_q
                           | ((index == INDEX_PERIOD) & ~period_ok)
                           | ((index == INDEX_CONV) & ~conv_ok));

  // Control
  logic       capture_enable_q;
  logic [1:0] force_overrun_q;
  logic       swap_request_q;
  logic       clear_trip_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q            <= 1'b0;
      capture_enable_q <= 1'b0;
      force_overrun_q  <= 2'd0;
      swap_request_q   <= 1'b0;
      clear_trip_q     <= 1'b0;
      tables_invalid_q <= 1'b1;
    end else begin
      swap_request_q <= write_ctrl & data[2];
      clear_trip_q   <= write_ctrl & data[4];

      if (write_ctrl) begin
        run_q            <= data[0] & ~run_refused;
        capture_enable_q <= data[1];
      end

      if (trip_i) begin
        run_q <= 1'b0;
      end

      if (write_ctrl) begin
        force_overrun_q <= data[6:5];
      end else if (decision_valid_i & (force_overrun_q != 2'd0)) begin
        force_overrun_q <= force_overrun_q - 2'd1;
      end

      if (mbist_active_i | mbist_starting_i) begin
        tables_invalid_q <= 1'b1;
      end else if (write_ctrl & data[3]) begin
        tables_invalid_q <= 1'b0;
      end
    end
  end

  // Settings
  logic [3:0]  deadtime_q;
  logic [3:0]  minpulse_q;
  logic [1:0]  enc_ctrl_q;
  logic [15:0] angle_step_q;
  logic [15:0] angle_offset_q;
  logic [4:0]  irq_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_q       <= PERIOD_RESET;
      conv_q         <= CONV_RESET;
      deadtime_q     <= 4'd2;
      minpulse_q     <= 4'd2;
      enc_ctrl_q     <= 2'd0;
      angle_step_q   <= 16'd64;
      angle_offset_q <= 16'd0;
      irq_enable_q   <= 5'd0;
    end else begin
      if (write_period) begin
        period_q <= data;
      end

      if (write_conv) begin
        conv_q <= data[7:0];
      end

      if (write_deadtime) begin
        deadtime_q <= data[3:0];
      end

      if (write_minpulse) begin
        minpulse_q <= data[3:0];
      end

      if (write_enc_ctrl) begin
        enc_ctrl_q <= data[1:0];
      end

      if (write_angle_step) begin
        angle_step_q <= data;
      end

      if (write_angle_offset) begin
        angle_offset_q <= data;
      end

      if (write_irq_enable) begin
        irq_enable_q <= {data[10], data[7:4]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sticky status
  // ---------------------------------------------------------------------------

  logic error_event;

  assign error_event = memory_drop | run_refused | tables_refused | field_refused | mbist_refused_i;

  logic overrun_q;
  logic error_q;
  logic capture_full_q;
  logic enc_error_q;
  logic clear_overrun;
  logic clear_error;
  logic clear_capture_full;
  logic clear_enc_error;

  assign clear_overrun      = write_status & data[5];
  assign clear_error        = write_status & data[6];
  assign clear_capture_full = write_status & data[7];
  assign clear_enc_error    = write_status & data[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_q      <= 1'b0;
      error_q        <= 1'b0;
      capture_full_q <= 1'b0;
      enc_error_q    <= 1'b0;
    end else begin
      overrun_q      <= (overrun_q & ~clear_overrun) | overrun_i;
      error_q        <= (error_q & ~clear_error) | error_event;
      capture_full_q <= (capture_full_q & ~clear_capture_full) | capture_full_i;
      enc_error_q    <= (enc_error_q & ~clear_enc_error) | enc_error_i;
    end
  end

  // Latest decision
  logic [23:0] decision_q;
  logic [23:0] cost_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_q <= '0;
      cost_q     <= '0;
    end else if (decision_valid_i) begin
      decision_q <= decision_i;
      cost_q     <= cost_i;
    end
  end

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------

  logic [31:0] status;
  logic [31:0] register_data;

  assign status = {19'd0,
                   gate_enable_i,
                   fault_i,
                   enc_error_q,
                   mbist_active_i,
                   buffer_i,
                   capture_full_q,
                   error_q,
                   overrun_q,
                   trip_i,
                   active_bank_i,
                   swap_pending_i,
                   tables_invalid_q,
                   run_q};

  always_comb begin
    case (index)
      INDEX_ID:           register_data = ID_VALUE;
      INDEX_CTRL:         register_data = {25'd0, force_overrun_q, 2'b00, swap_pending_i, capture_enable_q, run_q};
      INDEX_STATUS:       register_data = status;
      INDEX_IRQ_ENABLE:   register_data = {21'd0, irq_enable_q[4], 2'b00, irq_enable_q[3:0], 4'd0};
      INDEX_PERIOD:       register_data = {16'd0, period_q};
      INDEX_CONV:         register_data = {24'd0, conv_q};
      INDEX_DEADTIME:     register_data = {28'd0, deadtime_q};
      INDEX_MINPULSE:     register_data = {28'd0, minpulse_q};
      INDEX_ENC_CTRL:     register_data = {30'd0, enc_ctrl_q};
      INDEX_ANGLE_STEP:   register_data = {16'd0, angle_step_q};
      INDEX_ANGLE_OFFSET: register_data = {16'd0, angle_offset_q};
      INDEX_POSITION:     register_data = {16'd0, position_i};
      INDEX_ANGLE:        register_data = {16'd0, angle_i};
      INDEX_SPEED:        register_data = {16'd0, omega_i};
      INDEX_DECISION:     register_data = {8'd0, decision_q};
      INDEX_COST:         register_data = {8'd0, cost_q};
      INDEX_SAMPLE_COUNT: register_data = {16'd0, sample_count_i};
      INDEX_EVAL_CYCLES:  register_data = {16'd0, eval_cycles_i};
      default:            register_data = 32'd0;
    endcase
  end

  // A dropped read answers zero
  assign response_valid_o = (~write & (register_access | memory_drop)) | (~write & memory_done);
  assign response_data_o  = memory_done     ? memory_data
                          : register_access ? {32'd0, register_data}
                          : 64'd0;

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign run_o            = run_q;
  assign run_set_o        = write_ctrl & data[0] & ~run_refused;
  assign capture_enable_o = capture_enable_q;
  assign period_o         = period_q;
  assign conv_o           = conv_q;
  assign deadtime_o       = deadtime_q;
  assign minpulse_o       = minpulse_q;
  assign z_enable_o       = enc_ctrl_q[0];
  assign direction_o      = enc_ctrl_q[1];
  assign angle_step_o     = angle_step_q;
  assign angle_offset_o   = angle_offset_q;
  assign swap_request_o   = swap_request_q;
  assign clear_trip_o     = clear_trip_q;
  assign discard_o        = (force_overrun_q != 2'd0);

  assign irq_o = |(irq_enable_q & {enc_error_q, capture_full_q, error_q, overrun_q, trip_i});

endmodule
