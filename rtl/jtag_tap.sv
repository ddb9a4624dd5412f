// =============================================================================
// jtag_tap.sv
// IEEE 1149.1 TAP with IDCODE, SCAN_MODE and MBIST
// =============================================================================

module jtag_tap #(
  parameter int LANES = 4
) (
  input  logic             tck,
  input  logic             tap_rst_n,
  input  logic             core_rst_n,
  input  logic             jtag_tck_i,
  input  logic             jtag_trst_n_i,
  input  logic             test_mode_i,
  input  logic             jtag_tms_i,
  input  logic             jtag_tdi_i,
  output logic             jtag_tdo_o,
  output logic             jtag_tdo_oe_o,

  output logic             scan_mode_o,
  output logic             mbist_start_o,
  input  logic             mbist_ack_i,
  input  logic             mbist_done_i,
  input  logic             mbist_pass_i,
  input  logic             mbist_refused_i,
  input  logic [LANES+4:0] mbist_fail_mask_i,
  input  logic [3:0]       mbist_first_fail_i
);

  localparam int          MBIST_BITS = LANES + 13;
  localparam logic [31:0] IDCODE     = 32'h1B3C6001;

  localparam logic [3:0] INSTRUCTION_IDCODE    = 4'h1;
  localparam logic [3:0] INSTRUCTION_SCAN_MODE = 4'h2;
  localparam logic [3:0] INSTRUCTION_MBIST     = 4'h3;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  tap_state_t state_q;
  tap_state_t state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = jtag_tms_i ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms_i ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms_i ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms_i ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms_i ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms_i ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms_i ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms_i ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms_i ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms_i ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms_i ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms_i ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms_i ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms_i ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms_i ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = jtag_tms_i ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  logic [3:0] instruction_shift_q;
  logic [3:0] instruction_q;

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction_shift_q <= 4'b0001;
    end else begin
      case (state_q)
        CAPTURE_IR: instruction_shift_q <= 4'b0001;
        SHIFT_IR:   instruction_shift_q <= {jtag_tdi_i, instruction_shift_q[3:1]};
        default:    ;
      endcase
    end
  end

  // Parallel outputs latch on the falling edge, as IEEE 1149.1 requires
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction_q <= INSTRUCTION_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      instruction_q <= INSTRUCTION_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      instruction_q <= instruction_shift_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  logic select_idcode;
  logic select_scan;
  logic select_mbist;

  assign select_idcode = (instruction_q == INSTRUCTION_IDCODE);
  assign select_scan   = (instruction_q == INSTRUCTION_SCAN_MODE);
  assign select_mbist  = (instruction_q == INSTRUCTION_MBIST);

  // MBIST results
  logic start_level_q;
  logic scan_mode_q;
  logic result_rst_n;
  logic done_sync;
  logic ack_sync;
  logic start_pending;
  logic result_valid;

  // The results are read only with done synchronized, no start pending and
  // the core out of reset. A start is pending from the update that raises the
  // level until its acknowledge returns, which the sequencer raises after it
  // has changed done and the fields. The core reset clears the fields at once,
  // so it clears both synchronizers as well.
  assign result_rst_n = tap_rst_n & core_rst_n;

  sync_2ff u_done_sync (
    .clk   (tck),
    .rst_n (result_rst_n),
    .d_i   (mbist_done_i),
    .q_o   (done_sync)
  );

  sync_2ff u_ack_sync (
    .clk   (tck),
    .rst_n (result_rst_n),
    .d_i   (mbist_ack_i),
    .q_o   (ack_sync)
  );

  assign start_pending = start_level_q & ~ack_sync;
  assign result_valid  = done_sync & ~start_pending;

  logic [MBIST_BITS-1:0] mbist_capture;

  assign mbist_capture = {{(LANES + 12){result_valid}} & {mbist_first_fail_i,
                                                          mbist_fail_mask_i,
                                                          mbist_refused_i,
                                                          mbist_pass_i,
                                                          1'b1},
                          start_level_q};

  logic [31:0] data_capture;
  logic [31:0] data_shifted;
  logic [31:0] data_q;

  always_comb begin
    data_capture = 32'd0;

    if (select_idcode) begin
      data_capture = IDCODE;
    end else if (select_scan) begin
      data_capture = {31'd0, scan_mode_q};
    end else if (select_mbist) begin
      data_capture = 32'(mbist_capture);
    end
  end

  // Each register shifts towards bit 0, with TDI entering at its top bit
  always_comb begin
    data_shifted = {1'b0, data_q[31:1]};

    if (select_idcode) begin
      data_shifted[31] = jtag_tdi_i;
    end else if (select_mbist) begin
      data_shifted[MBIST_BITS-1] = jtag_tdi_i;
    end else begin
      data_shifted[0] = jtag_tdi_i;
    end
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      data_q <= 32'd0;
    end else begin
      case (state_q)
        CAPTURE_DR: data_q <= data_capture;
        SHIFT_DR:   data_q <= data_shifted;
        default:    ;
      endcase
    end
  end

  // Start level, lowered in Test-Logic-Reset
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      start_level_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      start_level_q <= 1'b0;
    end else if ((state_q == UPDATE_DR) & select_mbist) begin
      start_level_q <= data_q[0];
    end
  end

  assign mbist_start_o = start_level_q;

  // ---------------------------------------------------------------------------
  // Scan-mode bit
  // ---------------------------------------------------------------------------

  // Clocked by the falling edge of the raw TCK pad and kept out of the
  // chains. The bit can only be set. Once scan mode is on, the TAP runs from
  // clk and its state means nothing, so only test_mode low or jtag_trst_n
  // clears it.
  logic scan_reset_n;

  assign scan_reset_n = jtag_trst_n_i & test_mode_i;

  always_ff @(negedge jtag_tck_i or negedge scan_reset_n) begin
    if (!scan_reset_n) begin
      scan_mode_q <= 1'b0;
    end else if ((state_q == UPDATE_DR) & select_scan & data_q[0]) begin
      scan_mode_q <= 1'b1;
    end
  end

  assign scan_mode_o = scan_mode_q;

  // ---------------------------------------------------------------------------
  // TDO
  // ---------------------------------------------------------------------------

  logic tdo_q;
  logic tdo_enable_q;

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo_q        <= 1'b0;
      tdo_enable_q <= 1'b0;
    end else begin
      tdo_q        <= (state_q == SHIFT_IR) ? instruction_shift_q[0] : data_q[0];
      tdo_enable_q <= (state_q == SHIFT_IR) | (state_q == SHIFT_DR);
    end
  end

  assign jtag_tdo_o    = tdo_q;
  assign jtag_tdo_oe_o = tdo_enable_q;

endmodule
