// =============================================================================
// mpc_core.sv
// Controller core inside the pad ring
// =============================================================================

module mpc_core #(
  parameter int LANES = 4
) (
  input  logic        clk_i,
  input  logic        rst_n_i,
  input  logic        test_mode_i,

  input  logic [15:0] adc_data_i,
  output logic        adc_convst_o,
  output logic [1:0]  adc_rd_n_o,

  input  logic        spi_sck_i,
  input  logic        spi_cs_n_i,
  input  logic        spi_mosi_i,
  output logic        spi_miso_o,
  output logic        spi_miso_oe_o,

  input  logic        jtag_tck_i,
  input  logic        jtag_tms_i,
  input  logic        jtag_tdi_i,
  input  logic        jtag_trst_n_i,
  output logic        jtag_tdo_o,
  output logic        jtag_tdo_oe_o,

  output logic [11:0] gate_out_o,
  input  logic        gate_enable_i,
  input  logic [1:0]  gate_fault_n_i,

  input  logic        enc_a_i,
  input  logic        enc_b_i,
  input  logic        enc_z_i,

  output logic        status_irq_n_o,
  output logic        status_run_o,
  output logic        status_trip_o,
  output logic        status_sync_o,
  output logic        status_capture_o
);

  localparam int MACROS = LANES + 5;

  // ===========================================================================
  // Clocks, resets and test control
  // ===========================================================================

  logic clk;
  logic rst_n;
  logic pad_en;
  logic scan_mode;
  logic scan_en;
  logic scan_mode_bit;
  logic sck;
  logic sck_rst_n;
  logic frame_rst_n;
  logic tck;
  logic tap_rst_n;

  assign clk = clk_i;

  crg u_crg (
    .clk             (clk),
    .rst_n_i         (rst_n_i),
    .test_mode_i     (test_mode_i),
    .scan_mode_bit_i (scan_mode_bit),
    .scan_enable_i   (adc_data_i[8]),
    .spi_sck_i       (spi_sck_i),
    .spi_cs_n_i      (spi_cs_n_i),
    .jtag_tck_i      (jtag_tck_i),
    .jtag_trst_n_i   (jtag_trst_n_i),
    .rst_n_o         (rst_n),
    .pad_en_o        (pad_en),
    .scan_mode_o     (scan_mode),
    .scan_en_o       (scan_en),
    .sck_o           (sck),
    .sck_rst_n_o     (sck_rst_n),
    .frame_rst_n_o   (frame_rst_n),
    .tck_o           (tck),
    .tap_rst_n_o     (tap_rst_n)
  );

  // Gate driver inputs
  logic       gate_enable;
  logic [1:0] fault_sync;
  logic       fault;

  sync_2ff u_gate_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d_i   (gate_enable_i),
    .q_o   (gate_enable)
  );

  // The fault inputs are synchronized inverted, so the reset value means no fault
  for (genvar f = 0; f < 2; f++) begin : g_fault
    sync_2ff u_fault_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d_i   (~gate_fault_n_i[f]),
      .q_o   (fault_sync[f])
    );
  end

  assign fault = |fault_sync;

  // ===========================================================================
  // Host interface
  // ===========================================================================

  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [63:0] request_data;
  logic        response_valid;
  logic [63:0] response_data;

  spi_slave u_spi (
    .clk               (clk),
    .rst_n             (rst_n),
    .sck               (sck),
    .sck_rst_n         (sck_rst_n),
    .frame_rst_n       (frame_rst_n),
    .spi_cs_n_i        (spi_cs_n_i),
    .spi_mosi_i        (spi_mosi_i),
    .spi_miso_o        (spi_miso_o),
    .spi_miso_oe_o     (spi_miso_oe_o),
    .request_o         (request),
    .request_write_o   (request_write),
    .request_address_o (request_address),
    .request_data_o    (request_data),
    .response_valid_i  (response_valid),
    .response_data_i   (response_data)
  );

  // Host memory ports
  logic                   memory_we;
  logic [7:0]             memory_addr;
  logic [63:0]            memory_wdata;
  logic                   memory_busy;
  logic [LANES-1:0]       lane_hm_req;
  logic [LANES-1:0]       lane_hm_ack;
  logic [LANES-1:0][63:0] lane_hm_rdata;
  logic                   coef_hm_req;
  logic                   coef_hm_ack;
  logic                   sincos_hm_req;
  logic                   sincos_hm_ack;
  logic                   duty_hm_req;
  logic                   duty_hm_ack;

  // The 32-bit memories use the low half of their read ports
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            coef_hm_rdata;
  logic [63:0]            sincos_hm_rdata;
  logic [63:0]            duty_hm_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   capture_hm_req;
  logic                   capture_hm_ack;
  logic [63:0]            capture_hm_rdata;

  // Control and status
  logic        run;
  logic        capture_enable;
  logic [15:0] period;
  logic [7:0]  conv;
  logic [3:0]  deadtime;
  logic [3:0]  minpulse;
  logic        z_enable;
  logic        direction;
  logic [15:0] angle_step;
  logic [15:0] angle_offset;
  logic        swap_request;
  logic        clear_trip;
  logic        discard;
  logic        irq;

  logic        trip;
  logic        overrun;
  logic        enc_error;
  logic        capture_full;
  logic        capture_buffer;
  logic        capture_active;
  logic        active_bank;
  logic        swap_pending;
  logic        decision_valid;
  logic [23:0] decision;
  logic [23:0] decision_cost;
  logic [15:0] angle;
  logic [15:0] position;
  logic [15:0] omega;
  logic [15:0] sample_count;
  logic [15:0] eval_cycles;
  logic        run_set;
  logic        mbist_active;
  logic        mbist_starting;
  logic        mbist_refused;

  host_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .request_i          (request),
    .request_write_i    (request_write),
    .request_address_i  (request_address),
    .request_data_i     (request_data),
    .response_valid_o   (response_valid),
    .response_data_o    (response_data),
    .memory_we_o        (memory_we),
    .memory_addr_o      (memory_addr),
    .memory_wdata_o     (memory_wdata),
    .lane_hm_req_o      (lane_hm_req),
    .lane_hm_ack_i      (lane_hm_ack),
    .lane_hm_rdata_i    (lane_hm_rdata),
    .coef_hm_req_o      (coef_hm_req),
    .coef_hm_ack_i      (coef_hm_ack),
    .coef_hm_rdata_i    (coef_hm_rdata[31:0]),
    .sincos_hm_req_o    (sincos_hm_req),
    .sincos_hm_ack_i    (sincos_hm_ack),
    .sincos_hm_rdata_i  (sincos_hm_rdata[31:0]),
    .duty_hm_req_o      (duty_hm_req),
    .duty_hm_ack_i      (duty_hm_ack),
    .duty_hm_rdata_i    (duty_hm_rdata[31:0]),
    .capture_hm_req_o   (capture_hm_req),
    .capture_hm_ack_i   (capture_hm_ack),
    .capture_hm_rdata_i (capture_hm_rdata),
    .memory_busy_o      (memory_busy),
    .run_o              (run),
    .run_set_o          (run_set),
    .capture_enable_o   (capture_enable),
    .period_o           (period),
    .conv_o             (conv),
    .deadtime_o         (deadtime),
    .minpulse_o         (minpulse),
    .z_enable_o         (z_enable),
    .direction_o        (direction),
    .angle_step_o       (angle_step),
    .angle_offset_o     (angle_offset),
    .swap_request_o     (swap_request),
    .clear_trip_o       (clear_trip),
    .discard_o          (discard),
    .trip_i             (trip),
    .overrun_i          (overrun),
    .enc_error_i        (enc_error),
    .capture_full_i     (capture_full),
    .buffer_i           (capture_buffer),
    .active_bank_i      (active_bank),
    .swap_pending_i     (swap_pending),
    .decision_valid_i   (decision_valid),
    .decision_i         (decision),
    .cost_i             (decision_cost),
    .angle_i            (angle),
    .position_i         (position),
    .omega_i            (omega),
    .sample_count_i     (sample_count),
    .eval_cycles_i      (eval_cycles),
    .mbist_active_i     (mbist_active),
    .mbist_starting_i   (mbist_starting),
    .mbist_refused_i    (mbist_refused),
    .gate_enable_i      (gate_enable),
    .fault_i            (fault),
    .irq_o              (irq)
  );

  // ===========================================================================
  // Test
  // ===========================================================================

  logic [MACROS-1:0] bist_sel;
  logic              bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [7:0]        bist_addr;
  logic              bist_data;
  logic              bist_check;
  logic              bist_expect;
  logic [MACROS-1:0] bist_fail;

  logic              mbist_start;
  logic              mbist_ack;
  logic              mbist_done;
  logic              mbist_pass;
  logic              mbist_result_refused;
  logic [MACROS-1:0] mbist_fail_mask;
  logic [3:0]        mbist_first_fail;

  mbist_ctrl #(
    .LANES (LANES)
  ) u_mbist (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_level_i    (mbist_start),
    .run_i            (run),
    .run_set_i        (run_set),
    .host_busy_i      (memory_busy),
    .active_o         (mbist_active),
    .starting_o       (mbist_starting),
    .refused_o        (mbist_refused),
    .bist_sel_o       (bist_sel),
    .bist_men_o       (bist_men),
    .bist_wen_o       (bist_wen),
    .bist_ren_o       (bist_ren),
    .bist_addr_o      (bist_addr),
    .bist_data_o      (bist_data),
    .bist_check_o     (bist_check),
    .bist_expect_o    (bist_expect),
    .bist_fail_i      (bist_fail),
    .ack_o            (mbist_ack),
    .done_o           (mbist_done),
    .pass_o           (mbist_pass),
    .result_refused_o (mbist_result_refused),
    .fail_mask_o      (mbist_fail_mask),
    .first_fail_o     (mbist_first_fail)
  );

  jtag_tap #(
    .LANES (LANES)
  ) u_tap (
    .tck                (tck),
    .tap_rst_n          (tap_rst_n),
    .core_rst_n         (rst_n),
    .jtag_tck_i         (jtag_tck_i),
    .jtag_trst_n_i      (jtag_trst_n_i),
    .test_mode_i        (test_mode_i),
    .jtag_tms_i         (jtag_tms_i),
    .jtag_tdi_i         (jtag_tdi_i),
    .jtag_tdo_o         (jtag_tdo_o),
    .jtag_tdo_oe_o      (jtag_tdo_oe_o),
    .scan_mode_o        (scan_mode_bit),
    .mbist_start_o      (mbist_start),
    .mbist_ack_i        (mbist_ack),
    .mbist_done_i       (mbist_done),
    .mbist_pass_i       (mbist_pass),
    .mbist_refused_i    (mbist_result_refused),
    .mbist_fail_mask_i  (mbist_fail_mask),
    .mbist_first_fail_i (mbist_first_fail)
  );

  // ===========================================================================
  // Sampling
  // ===========================================================================

  logic        sample_start;
  logic        first_sample;
  logic        word_valid;
  logic [2:0]  word_index;
  logic [15:0] word_data;

  adc_if u_adc (
    .clk            (clk),
    .rst_n          (rst_n),
    .pad_en         (pad_en),
    .run_i          (run),
    .period_i       (period),
    .conv_i         (conv),
    .adc_data_i     (adc_data_i),
    .adc_convst_o   (adc_convst_o),
    .adc_rd_n_o     (adc_rd_n_o),
    .sample_start_o (sample_start),
    .word_valid_o   (word_valid),
    .word_index_o   (word_index),
    .word_data_o    (word_data),
    .first_sample_o (first_sample),
    .sample_count_o (sample_count)
  );

  enc_if u_enc (
    .clk            (clk),
    .rst_n          (rst_n),
    .enc_a_i        (enc_a_i),
    .enc_b_i        (enc_b_i),
    .enc_z_i        (enc_z_i),
    .z_enable_i     (z_enable),
    .direction_i    (direction),
    .angle_step_i   (angle_step),
    .angle_offset_i (angle_offset),
    .angle_o        (angle),
    .position_o     (position),
    .enc_error_o    (enc_error)
  );

  // ===========================================================================
  // Front end
  // ===========================================================================

  logic        bcast_valid;
  logic [63:0] base1;
  logic [31:0] e2;
  logic [31:0] ref2;
  logic [31:0] ref3;
  logic [15:0] a_ab;
  logic [15:0] a_xy;
  logic [3:0]  weight;
  logic [1:0]  band;
  logic [7:0]  dmin;
  logic [63:0] x0;
  logic [15:0] theta0;
  logic [63:0] applied;

  frontend u_frontend (
    .clk               (clk),
    .rst_n             (rst_n),
    .run_i             (run),
    .sample_start_i    (sample_start),
    .first_sample_i    (first_sample),
    .word_valid_i      (word_valid),
    .word_index_i      (word_index),
    .word_data_i       (word_data),
    .angle_i           (angle),
    .applied_i         (applied),
    .swap_request_i    (swap_request),
    .coef_hm_req_i     (coef_hm_req),
    .coef_hm_we_i      (memory_we),
    .coef_hm_addr_i    (memory_addr),
    .coef_hm_wdata_i   (memory_wdata),
    .coef_hm_ack_o     (coef_hm_ack),
    .coef_hm_rdata_o   (coef_hm_rdata),
    .sincos_hm_req_i   (sincos_hm_req),
    .sincos_hm_we_i    (memory_we),
    .sincos_hm_addr_i  (memory_addr),
    .sincos_hm_wdata_i (memory_wdata),
    .sincos_hm_ack_o   (sincos_hm_ack),
    .sincos_hm_rdata_o (sincos_hm_rdata),
    .bist_sel_i        (bist_sel[LANES+1:LANES]),
    .bist_men_i        (bist_men),
    .bist_wen_i        (bist_wen),
    .bist_ren_i        (bist_ren),
    .bist_addr_i       (bist_addr),
    .bist_data_i       (bist_data),
    .bist_check_i      (bist_check),
    .bist_expect_i     (bist_expect),
    .bist_fail_o       (bist_fail[LANES+1:LANES]),
    .bcast_valid_o     (bcast_valid),
    .base1_o           (base1),
    .e2_o              (e2),
    .ref2_o            (ref2),
    .ref3_o            (ref3),
    .a_ab_o            (a_ab),
    .a_xy_o            (a_xy),
    .weight_o          (weight),
    .band_o            (band),
    .dmin_o            (dmin),
    .x0_o              (x0),
    .theta0_o          (theta0),
    .omega_o           (omega),
    .active_bank_o     (active_bank),
    .swap_pending_o    (swap_pending)
  );

  // ===========================================================================
  // Evaluation
  // ===========================================================================

  logic [LANES-1:0]       lane_done;
  logic [LANES-1:0][23:0] lane_cost;
  logic [LANES-1:0][11:0] lane_index;
  logic [LANES-1:0]       lane_scoring;
  logic [LANES-1:0]       lane_reread;
  logic [LANES-1:0]       lane_reread_valid;
  logic [LANES-1:0][63:0] lane_reread_data;
  logic [5:0]             reread_c1;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mpc_lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .run_i          (run),
      .bcast_valid_i  (bcast_valid),
      .base1_i        (base1),
      .e2_i           (e2),
      .ref2_i         (ref2),
      .ref3_i         (ref3),
      .a_ab_i         (a_ab),
      .a_xy_i         (a_xy),
      .weight_i       (weight),
      .band_i         (band),
      .reread_i       (lane_reread[l]),
      .reread_c1_i    (reread_c1),
      .hm_req_i       (lane_hm_req[l]),
      .hm_we_i        (memory_we),
      .hm_addr_i      (memory_addr),
      .hm_wdata_i     (memory_wdata),
      .hm_ack_o       (lane_hm_ack[l]),
      .hm_rdata_o     (lane_hm_rdata[l]),
      .bist_sel_i     (bist_sel[l]),
      .bist_men_i     (bist_men),
      .bist_wen_i     (bist_wen),
      .bist_ren_i     (bist_ren),
      .bist_addr_i    (bist_addr),
      .bist_data_i    (bist_data),
      .bist_check_i   (bist_check),
      .bist_expect_i  (bist_expect),
      .bist_fail_o    (bist_fail[l]),
      .done_o         (lane_done[l]),
      .min_cost_o     (lane_cost[l]),
      .min_index_o    (lane_index[l]),
      .scoring_o      (lane_scoring[l]),
      .reread_valid_o (lane_reread_valid[l]),
      .reread_data_o  (lane_reread_data[l])
    );
  end

  logic        win_valid;
  logic [5:0]  win_c1;
  logic [5:0]  win_c2;
  logic [23:0] win_cost;
  logic [63:0] win_increment;

  selector #(
    .LANES (LANES)
  ) u_selector (
    .clk                 (clk),
    .rst_n               (rst_n),
    .lane_done_i         (lane_done),
    .lane_cost_i         (lane_cost),
    .lane_index_i        (lane_index),
    .lane_scoring_i      (lane_scoring),
    .lane_reread_valid_i (lane_reread_valid),
    .lane_reread_data_i  (lane_reread_data),
    .lane_reread_o       (lane_reread),
    .reread_c1_o         (reread_c1),
    .win_valid_o         (win_valid),
    .win_c1_o            (win_c1),
    .win_c2_o            (win_c2),
    .win_cost_o          (win_cost),
    .win_increment_o     (win_increment),
    .eval_cycles_o       (eval_cycles)
  );

  logic [5:0]  state_a;
  logic [5:0]  state_b;
  logic [3:0]  share;
  logic [63:0] increment;

  duty_solver u_duty (
    .clk              (clk),
    .rst_n            (rst_n),
    .win_valid_i      (win_valid),
    .win_c1_i         (win_c1),
    .win_c2_i         (win_c2),
    .win_cost_i       (win_cost),
    .win_increment_i  (win_increment),
    .base1_i          (base1),
    .ref2_i           (ref2),
    .band_i           (band),
    .dmin_i           (dmin),
    .hm_req_i         (duty_hm_req),
    .hm_we_i          (memory_we),
    .hm_addr_i        (memory_addr),
    .hm_wdata_i       (memory_wdata),
    .hm_ack_o         (duty_hm_ack),
    .hm_rdata_o       (duty_hm_rdata),
    .bist_sel_i       (bist_sel[LANES+2]),
    .bist_men_i       (bist_men),
    .bist_wen_i       (bist_wen),
    .bist_ren_i       (bist_ren),
    .bist_addr_i      (bist_addr),
    .bist_data_i      (bist_data),
    .bist_check_i     (bist_check),
    .bist_expect_i    (bist_expect),
    .bist_fail_o      (bist_fail[LANES+2]),
    .decision_valid_o (decision_valid),
    .decision_o       (decision),
    .cost_o           (decision_cost),
    .state_a_o        (state_a),
    .state_b_o        (state_b),
    .share_o          (share),
    .increment_o      (increment)
  );

  // ===========================================================================
  // Outputs
  // ===========================================================================

  logic [11:0] gate;
  logic        sync;

  pwm u_pwm (
    .clk              (clk),
    .rst_n            (rst_n),
    .pad_en           (pad_en),
    .run_i            (run),
    .sample_start_i   (sample_start),
    .first_sample_i   (first_sample),
    .period_i         (period),
    .deadtime_i       (deadtime),
    .minpulse_i       (minpulse),
    .decision_valid_i (decision_valid),
    .discard_i        (discard),
    .decision_i       (decision),
    .state_a_i        (state_a),
    .state_b_i        (state_b),
    .share_i          (share),
    .increment_i      (increment),
    .gate_enable_i    (gate_enable),
    .fault_i          (fault),
    .clear_trip_i     (clear_trip),
    .mbist_active_i   (mbist_active),
    .gate_o           (gate),
    .applied_o        (applied),
    .overrun_o        (overrun),
    .trip_o           (trip),
    .sync_o           (sync)
  );

  capture u_capture (
    .clk              (clk),
    .rst_n            (rst_n),
    .run_i            (run),
    .capture_enable_i (capture_enable),
    .decision_valid_i (decision_valid),
    .decision_i       (decision),
    .cost_i           (decision_cost),
    .x0_i             (x0),
    .theta0_i         (theta0),
    .sample_count_i   (sample_count),
    .hm_req_i         (capture_hm_req),
    .hm_addr_i        (memory_addr),
    .hm_ack_o         (capture_hm_ack),
    .hm_rdata_o       (capture_hm_rdata),
    .bist_sel_i       (bist_sel[LANES+4:LANES+3]),
    .bist_men_i       (bist_men),
    .bist_wen_i       (bist_wen),
    .bist_ren_i       (bist_ren),
    .bist_addr_i      (bist_addr),
    .bist_data_i      (bist_data),
    .bist_check_i     (bist_check),
    .bist_expect_i    (bist_expect),
    .bist_fail_o      (bist_fail[LANES+4:LANES+3]),
    .buffer_o         (capture_buffer),
    .full_o           (capture_full),
    .active_o         (capture_active)
  );

  // Status pad registers
  logic status_irq_q;
  logic status_run_q;
  logic status_trip_q;
  logic status_capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_irq_q     <= 1'b0;
      status_run_q     <= 1'b0;
      status_trip_q    <= 1'b0;
      status_capture_q <= 1'b0;
    end else if (pad_en) begin
      status_irq_q     <= irq;
      status_run_q     <= run;
      status_trip_q    <= trip;
      status_capture_q <= capture_active;
    end
  end

  assign status_irq_n_o   = ~status_irq_q;
  assign status_run_o     = status_run_q;
  assign status_trip_o    = status_trip_q;
  assign status_sync_o    = sync;
  assign status_capture_o = status_capture_q;

  // Chain ends
  // Each buffer input is tied low here and moved to the last element of its
  // chain by stitching after placement. The buffer keeps the net to the gate
  // pads through synthesis.
  logic [7:0] scan_out;

  for (genvar chain = 0; chain < 8; chain++) begin : g_scan_out
    scan_out_buf u_buf (
      .chain_i (1'b0),
      .chain_o (scan_out[chain])
    );
  end

  assign gate_out_o = scan_mode ? {4'd0, scan_out} : gate;

endmodule
