// =============================================================================
// pwm.sv
// Six-leg PWM with dead time, overrun and trip
// =============================================================================

module pwm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pad_en,
  input  logic        run_i,
  input  logic        sample_start_i,
  input  logic        first_sample_i,
  input  logic [15:0] period_i,
  input  logic [3:0]  deadtime_i,
  input  logic [3:0]  minpulse_i,
  input  logic        decision_valid_i,
  input  logic        discard_i,
  input  logic [23:0] decision_i,
  input  logic [5:0]  state_a_i,
  input  logic [5:0]  state_b_i,
  input  logic [3:0]  share_i,
  input  logic [63:0] increment_i,
  input  logic        gate_enable_i,
  input  logic        fault_i,
  input  logic        clear_trip_i,
  input  logic        mbist_active_i,
  output logic [11:0] gate_o,
  output logic [63:0] applied_o,
  output logic        overrun_o,
  output logic        trip_o,
  output logic        sync_o
);

  // Leg kinds: constant level, [0, t_act), [0, t_a), [t_a, t_act)
  localparam logic [1:0] KIND_CONSTANT = 2'd0;
  localparam logic [1:0] KIND_BOTH     = 2'd1;
  localparam logic [1:0] KIND_A        = 2'd2;
  localparam logic [1:0] KIND_B        = 2'd3;

  localparam int LEGS = 6;

  // ---------------------------------------------------------------------------
  // Shadow register and its on-interval preparation
  // ---------------------------------------------------------------------------

  logic                  load;
  logic                  shadow_virtual_q;
  logic [5:0]            shadow_state_a_q;
  logic [5:0]            shadow_state_b_q;
  logic [3:0]            shadow_share_q;
  logic [63:0]           shadow_increment_q;
  logic [15:0]           shadow_on_time_q;
  logic [15:0]           shadow_share_time_q;
  logic [1:0]            shadow_kind_q [LEGS];
  logic [LEGS-1:0]       shadow_level_q;
  logic [1:0]            prepare_q;
  logic                  shadow_ready_q;
  logic                  carrier_start;

  logic [15:0]           on_time;
  logic [15:0]           share_time;
  logic [15:0]           part_b_time;
  logic                  short_both;
  logic                  short_a;
  logic                  short_b;
  logic                  long_both;
  logic                  long_a;
  logic                  long_b;

  assign load          = run_i && decision_valid_i && !discard_i;
  assign carrier_start = run_i && sample_start_i;
  assign on_time       = 16'((25'(decision_i[20:12]) * 25'(period_i)) >> 8);
  assign share_time    = 16'((20'(shadow_share_q) * 20'(shadow_on_time_q)) >> 4);
  assign part_b_time   = shadow_on_time_q - shadow_share_time_q;

  // Minimum pulse width on each interval length
  assign short_both = (shadow_on_time_q != 16'd0) && (shadow_on_time_q < {12'd0, minpulse_i});
  assign short_a    = (shadow_share_time_q != 16'd0) && (shadow_share_time_q < {12'd0, minpulse_i});
  assign short_b    = (part_b_time != 16'd0) && (part_b_time < {12'd0, minpulse_i});
  assign long_both  = (shadow_on_time_q != 16'd0) && (period_i - shadow_on_time_q < {12'd0, minpulse_i});
  assign long_a     = (shadow_share_time_q != 16'd0) && (period_i - shadow_share_time_q < {12'd0, minpulse_i});
  assign long_b     = (part_b_time != 16'd0) && (period_i - part_b_time < {12'd0, minpulse_i});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_virtual_q    <= 1'b0;
      shadow_state_a_q    <= '0;
      shadow_state_b_q    <= '0;
      shadow_share_q      <= '0;
      shadow_increment_q  <= '0;
      shadow_on_time_q    <= '0;
      shadow_share_time_q <= '0;
    end else if (load) begin
      shadow_virtual_q    <= decision_i[23];
      shadow_state_a_q    <= state_a_i;
      shadow_state_b_q    <= state_b_i;
      shadow_share_q      <= share_i;
      shadow_increment_q  <= increment_i;
      shadow_on_time_q    <= on_time;
    end else if (prepare_q == 2'd1) begin
      shadow_share_time_q <= share_time;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int leg = 0; leg < LEGS; leg++) begin
        shadow_kind_q[leg] <= KIND_CONSTANT;
      end
      shadow_level_q <= '0;
    end else if (prepare_q == 2'd2) begin
      for (int leg = 0; leg < LEGS; leg++) begin
        shadow_kind_q[leg]  <= KIND_CONSTANT;
        shadow_level_q[leg] <= 1'b0;
        if (!shadow_virtual_q) begin
          shadow_level_q[leg] <= shadow_state_a_q[leg];
        end else begin
          case ({shadow_state_a_q[leg], shadow_state_b_q[leg]})
            2'b11: begin
              if (long_both) begin
                shadow_level_q[leg] <= 1'b1;
              end else if (!short_both) begin
                shadow_kind_q[leg] <= KIND_BOTH;
              end
            end
            2'b10: begin
              if (long_a) begin
                shadow_level_q[leg] <= 1'b1;
              end else if (!short_a) begin
                shadow_kind_q[leg] <= KIND_A;
              end
            end
            2'b01: begin
              if (long_b) begin
                shadow_level_q[leg] <= 1'b1;
              end else if (!short_b) begin
                shadow_kind_q[leg] <= KIND_B;
              end
            end
            default: ;
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_q      <= '0;
      shadow_ready_q <= 1'b0;
    end else if (!run_i) begin
      prepare_q      <= '0;
      shadow_ready_q <= 1'b0;
    end else if (load) begin
      prepare_q      <= 2'd1;
      shadow_ready_q <= 1'b0;
    end else begin
      if (prepare_q != 2'd0) begin
        prepare_q <= prepare_q + 2'd1;
      end
      if (prepare_q == 2'd2) begin
        shadow_ready_q <= 1'b1;
      end else if (carrier_start) begin
        shadow_ready_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Active vector, overrun and trip
  // ---------------------------------------------------------------------------

  logic [15:0]     active_on_time_q;
  logic [15:0]     active_share_time_q;
  logic [1:0]      active_kind_q [LEGS];
  logic [LEGS-1:0] active_level_q;
  logic [63:0]     applied_q;
  logic            overrun;
  logic            overrun_last_q;
  logic            overrun_q;
  logic            trip_q;
  logic            trip_set;

  assign overrun  = carrier_start && !first_sample_i && !shadow_ready_q;
  assign trip_set = fault_i || (overrun && overrun_last_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_on_time_q    <= '0;
      active_share_time_q <= '0;
      for (int leg = 0; leg < LEGS; leg++) begin
        active_kind_q[leg] <= KIND_CONSTANT;
      end
      active_level_q <= '0;
      applied_q      <= '0;
    end else if (carrier_start && first_sample_i) begin
      for (int leg = 0; leg < LEGS; leg++) begin
        active_kind_q[leg] <= KIND_CONSTANT;
      end
      active_level_q <= '0;
      applied_q      <= '0;
    end else if (carrier_start && shadow_ready_q) begin
      active_on_time_q    <= shadow_on_time_q;
      active_share_time_q <= shadow_share_time_q;
      active_kind_q       <= shadow_kind_q;
      active_level_q      <= shadow_level_q;
      applied_q           <= shadow_increment_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_last_q <= 1'b0;
      overrun_q      <= 1'b0;
      trip_q         <= 1'b0;
    end else begin
      overrun_q <= overrun;
      if (!run_i) begin
        overrun_last_q <= 1'b0;
      end else if (carrier_start) begin
        overrun_last_q <= overrun;
      end
      if (trip_set) begin
        trip_q <= 1'b1;
      end else if (clear_trip_i) begin
        trip_q <= 1'b0;
      end
    end
  end

  assign applied_o = applied_q;
  assign overrun_o = overrun_q;
  assign trip_o    = trip_q;

  // ---------------------------------------------------------------------------
  // Carrier and leg levels
  // ---------------------------------------------------------------------------

  logic [15:0]     phase_q;
  logic [15:0]     phase_next;
  logic            started_q;
  logic [LEGS-1:0] level_next_q;
  logic [LEGS-1:0] level_next;
  logic [LEGS-1:0] level_start;
  logic            below_share;
  logic            below_on;
  logic            start_below_share;
  logic            start_below_on;

  assign phase_next = phase_q + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q   <= '0;
      started_q <= 1'b0;
    end else if (!run_i) begin
      phase_q   <= '0;
      started_q <= 1'b0;
    end else if (carrier_start) begin
      phase_q   <= '0;
      started_q <= 1'b1;
    end else if (pad_en) begin
      phase_q   <= phase_next;
    end
  end

  // Levels of the next pad phase settle in the cycle after each phase edge
  assign below_share = phase_next < active_share_time_q;
  assign below_on    = phase_next < active_on_time_q;

  always_comb begin
    for (int leg = 0; leg < LEGS; leg++) begin
      case (active_kind_q[leg])
        KIND_BOTH: level_next[leg] = below_on;
        KIND_A:    level_next[leg] = below_share;
        KIND_B:    level_next[leg] = !below_share && below_on;
        default:   level_next[leg] = active_level_q[leg];
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_next_q <= '0;
    end else begin
      level_next_q <= level_next;
    end
  end

  // Pad phase 0 of the vector that the carrier start applies
  assign start_below_share = shadow_ready_q ? (shadow_share_time_q != 16'd0) : (active_share_time_q != 16'd0);
  assign start_below_on    = shadow_ready_q ? (shadow_on_time_q != 16'd0) : (active_on_time_q != 16'd0);

  always_comb begin
    for (int leg = 0; leg < LEGS; leg++) begin
      logic [1:0] kind;
      logic       level;
      kind  = shadow_ready_q ? shadow_kind_q[leg] : active_kind_q[leg];
      level = shadow_ready_q ? shadow_level_q[leg] : active_level_q[leg];
      case (kind)
        KIND_BOTH: level_start[leg] = start_below_on;
        KIND_A:    level_start[leg] = start_below_share;
        KIND_B:    level_start[leg] = !start_below_share && start_below_on;
        default:   level_start[leg] = level;
      endcase
      if (first_sample_i) begin
        level_start[leg] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dead time and gate registers
  // ---------------------------------------------------------------------------

  logic [LEGS-1:0] level_q;
  logic [3:0]      settle_q [LEGS];
  logic [LEGS-1:0] level_target;
  logic [LEGS-1:0] level_held;
  logic [LEGS-1:0] level_new;
  logic [3:0]      settle_new [LEGS];
  logic [11:0]     gate_new;
  logic [11:0]     gate_q;
  logic            gates_off;

  assign level_target = carrier_start ? level_start : level_next_q;

  // A level changes only once it has lasted the minimum pulse width, which
  // also covers a level that spans a carrier start. The settle count is one
  // less than the pad phases that the level has lasted.
  always_comb begin
    for (int leg = 0; leg < LEGS; leg++) begin
      level_held[leg] = ({1'b0, settle_q[leg]} + 5'd1) >= {1'b0, minpulse_i};
      level_new[leg]  = level_held[leg] ? level_target[leg] : level_q[leg];
    end
  end

  always_comb begin
    for (int leg = 0; leg < LEGS; leg++) begin
      if (level_new[leg] != level_q[leg]) begin
        settle_new[leg] = 4'd0;
      end else if (settle_q[leg] == 4'd15) begin
        settle_new[leg] = 4'd15;
      end else begin
        settle_new[leg] = settle_q[leg] + 4'd1;
      end
      gate_new[2 * leg]     = level_new[leg] && (settle_new[leg] >= deadtime_i);
      gate_new[2 * leg + 1] = !level_new[leg] && (settle_new[leg] >= deadtime_i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q <= '0;
      for (int leg = 0; leg < LEGS; leg++) begin
        settle_q[leg] <= 4'd15;
      end
    end else if (!run_i) begin
      level_q <= '0;
      for (int leg = 0; leg < LEGS; leg++) begin
        settle_q[leg] <= 4'd15;
      end
    end else if (pad_en && (started_q || carrier_start)) begin
      level_q  <= level_new;
      settle_q <= settle_new;
    end
  end

  // The off conditions also wait for the pad phase, so that the gate pads
  // keep their four-cycle timing; each of them is a level that lasts
  assign gates_off = !run_i || trip_q || trip_set || !gate_enable_i || mbist_active_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_q <= '0;
    end else if (pad_en) begin
      gate_q <= (!gates_off && (started_q || carrier_start)) ? gate_new : 12'd0;
    end
  end

  assign gate_o = gate_q;

  // Never both switches of one leg
  for (genvar leg = 0; leg < LEGS; leg++) begin : g_check
    assert property (@(posedge clk) !(gate_q[2 * leg] && gate_q[2 * leg + 1]));
  end

  // ---------------------------------------------------------------------------
  // Carrier sync output
  // ---------------------------------------------------------------------------

  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= 1'b0;
    end else if (pad_en) begin
      sync_q <= carrier_start;
    end
  end

  assign sync_o = sync_q;

endmodule
