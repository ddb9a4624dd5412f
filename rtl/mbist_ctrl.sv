// =============================================================================
// mbist_ctrl.sv
// March C- sequencer over every SRAM macro
// =============================================================================

module mbist_ctrl #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start_level_i,
  input  logic               run_i,
  input  logic               run_set_i,
  input  logic               host_busy_i,
  output logic               active_o,
  output logic               starting_o,
  output logic               refused_o,

  output logic [LANES+4:0]   bist_sel_o,
  output logic               bist_men_o,
  output logic               bist_wen_o,
  output logic               bist_ren_o,
  output logic [7:0]         bist_addr_o,
  output logic               bist_data_o,
  output logic               bist_check_o,
  output logic               bist_expect_o,
  input  logic [LANES+4:0]   bist_fail_i,

  output logic               ack_o,
  output logic               done_o,
  output logic               pass_o,
  output logic               result_refused_o,
  output logic [LANES+4:0]   fail_mask_o,
  output logic [3:0]         first_fail_o
);

  localparam int         MACROS     = LANES + 5;
  localparam logic [3:0] LAST_MACRO = 4'(MACROS - 1);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PREPARE,
    STATE_SELECT,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_RELEASE,
    STATE_STOP
  } state_t;

  // ---------------------------------------------------------------------------
  // Start level
  // ---------------------------------------------------------------------------

  logic level;

  sync_2ff u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d_i   (start_level_i),
    .q_o   (level)
  );

  // The synchronizer reads zero for two cycles after reset whatever the TAP
  // holds, so a low level counts only once it has passed through.
  logic [1:0] warm_q;
  logic       armed_q;
  state_t     state_q;
  logic       start;
  logic       blocked;
  logic       begin_run;
  logic       abort;

  // RUN set in this cycle's host write blocks the start as well, so that
  // exactly one of the two takes effect
  assign start     = armed_q & level & (state_q == STATE_IDLE);
  assign blocked   = run_i | run_set_i;
  assign begin_run = start & ~blocked;
  assign abort     = ~level & (state_q != STATE_IDLE) & (state_q != STATE_STOP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm_q  <= 2'b00;
      armed_q <= 1'b0;
    end else begin
      warm_q <= {warm_q[0], 1'b1};

      if (start) begin
        armed_q <= 1'b0;
      end else if (warm_q[1] & ~level) begin
        armed_q <= 1'b1;
      end
    end
  end

  // The acknowledge follows the level three cycles late, two cycles after a
  // start has changed done and the result fields. Their crossing paths are
  // bounded to one cycle, so the TAP never sees the acknowledge ahead of them.
  logic [2:0] ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 3'b000;
    end else begin
      ack_q <= {ack_q[1:0], level};
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic       active_q;
  logic [3:0] macro_q;
  logic [2:0] element_q;
  logic       second_q;
  logic [7:0] count_q;
  logic [1:0] drain_q;

  logic single;
  logic step_done;

  assign single    = (element_q == 3'd0) | (element_q == 3'd5);
  assign step_done = single | second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= STATE_IDLE;
      active_q  <= 1'b0;
      macro_q   <= 4'd0;
      element_q <= 3'd0;
      second_q  <= 1'b0;
      count_q   <= 8'd0;
      drain_q   <= 2'd0;
    end else if (abort) begin
      state_q <= STATE_STOP;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (begin_run) begin
            state_q  <= STATE_PREPARE;
            active_q <= 1'b1;
            macro_q  <= 4'd0;
          end
        end

        // Outstanding host accesses finish before the first macro changes hands
        STATE_PREPARE: begin
          if (!host_busy_i) begin
            state_q <= STATE_SELECT;
          end
        end

        STATE_SELECT: begin
          state_q   <= STATE_MARCH;
          element_q <= 3'd0;
          second_q  <= 1'b0;
          count_q   <= 8'd0;
        end

        STATE_MARCH: begin
          second_q <= ~step_done;

          if (step_done) begin
            count_q <= count_q + 8'd1;

            if (count_q == 8'd255) begin
              element_q <= element_q + 3'd1;

              if (element_q == 3'd5) begin
                state_q <= STATE_DRAIN;
                drain_q <= 2'd0;
              end
            end
          end
        end

        // Read data of the last read reaches the compare four cycles later
        STATE_DRAIN: begin
          drain_q <= drain_q + 2'd1;

          if (drain_q == 2'd3) begin
            state_q <= STATE_RELEASE;
          end
        end

        STATE_RELEASE: begin
          if (macro_q == LAST_MACRO) begin
            state_q  <= STATE_IDLE;
            active_q <= 1'b0;
          end else begin
            state_q <= STATE_SELECT;
            macro_q <= macro_q + 4'd1;
          end
        end

        default: begin
          state_q  <= STATE_IDLE;
          active_q <= 1'b0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // March operations
  // ---------------------------------------------------------------------------

  logic       operate;
  logic       read;
  logic       down;
  logic       read_value;
  logic       write_value;
  logic [7:0] address;

  assign operate     = (state_q == STATE_MARCH) & ~abort;
  assign read        = (element_q == 3'd5) | (~single & ~second_q);
  assign down        = (element_q == 3'd3) | (element_q == 3'd4);
  assign read_value  = (element_q == 3'd2) | (element_q == 3'd4);
  assign write_value = (element_q == 3'd1) | (element_q == 3'd3);
  assign address     = down ? ~count_q : count_q;

  // An aborted run keeps its select for one idle cycle before releasing it
  logic [MACROS-1:0] select;
  logic [MACROS-1:0] select_q;

  always_comb begin
    select = '0;

    for (int m = 0; m < MACROS; m++) begin
      select[m] = (32'(macro_q) == m)
                & ((state_q == STATE_SELECT) | (state_q == STATE_MARCH) | (state_q == STATE_DRAIN));
    end

    if (state_q == STATE_STOP) begin
      select = select_q;
    end
  end

  logic              memory_enable_q;
  logic              write_enable_q;
  logic              read_enable_q;
  logic [7:0]        address_q;
  logic              data_q;
  logic [1:0]        read_delay_q;
  logic [1:0]        expect_delay_q;
  logic              check_q;
  logic              expect_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q        <= '0;
      memory_enable_q <= 1'b0;
      write_enable_q  <= 1'b0;
      read_enable_q   <= 1'b0;
      address_q       <= 8'd0;
      data_q          <= 1'b0;
      read_delay_q    <= 2'd0;
      expect_delay_q  <= 2'd0;
      check_q         <= 1'b0;
      expect_q        <= 1'b0;
    end else begin
      select_q        <= select;
      memory_enable_q <= operate;
      write_enable_q  <= operate & ~read;
      read_enable_q   <= operate & read;
      address_q       <= address;
      data_q          <= read ? read_value : write_value;
      read_delay_q    <= {read_delay_q[0], read_enable_q};
      expect_delay_q  <= {expect_delay_q[0], data_q};
      check_q         <= read_delay_q[1];
      expect_q        <= expect_delay_q[1];
    end
  end

  assign bist_sel_o    = select_q;
  assign bist_men_o    = memory_enable_q;
  assign bist_wen_o    = write_enable_q;
  assign bist_ren_o    = read_enable_q;
  assign bist_addr_o   = address_q;
  assign bist_data_o   = data_q;
  assign bist_check_o  = check_q;
  assign bist_expect_o = expect_q;

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  logic              done_q;
  logic              pass_q;
  logic              refused_q;
  logic              refused_pulse_q;
  logic [MACROS-1:0] fail_mask_q;
  logic [3:0]        first_fail_q;
  logic              failing;

  // Only the selected macro compares against its own read data
  assign failing = |(bist_fail_i & select_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q          <= 1'b0;
      pass_q          <= 1'b0;
      refused_q       <= 1'b0;
      refused_pulse_q <= 1'b0;
      fail_mask_q     <= '0;
      first_fail_q    <= 4'd0;
    end else begin
      refused_pulse_q <= start & blocked;

      if (start) begin
        done_q       <= blocked;
        pass_q       <= 1'b0;
        refused_q    <= blocked;
        fail_mask_q  <= '0;
        first_fail_q <= 4'd0;
      end

      if (failing & (state_q != STATE_IDLE)) begin
        fail_mask_q <= fail_mask_q | (bist_fail_i & select_q);

        if (fail_mask_q == '0) begin
          first_fail_q <= macro_q;
        end
      end

      if ((state_q == STATE_RELEASE) & (macro_q == LAST_MACRO) & ~abort) begin
        done_q <= 1'b1;
        pass_q <= (fail_mask_q == '0) & ~failing;
      end
    end
  end

  // An aborted run holds its select one cycle after the sequence goes idle,
  // so the run counts as active until the select is released.
  assign active_o         = active_q | (|select_q);
  assign starting_o       = begin_run;
  assign ack_o            = ack_q[2];
  assign refused_o        = refused_pulse_q;
  assign done_o           = done_q;
  assign pass_o           = pass_q;
  assign result_refused_o = refused_q;
  assign fail_mask_o      = fail_mask_q;
  assign first_fail_o     = first_fail_q;

endmodule
