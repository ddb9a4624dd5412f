// =============================================================================
// selector.sv
// Reduction of lane minima and winner re-read
// =============================================================================

module selector #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       lane_done_i,
  input  logic [LANES-1:0][23:0] lane_cost_i,
  input  logic [LANES-1:0][11:0] lane_index_i,
  input  logic [LANES-1:0]       lane_scoring_i,
  input  logic [LANES-1:0]       lane_reread_valid_i,
  input  logic [LANES-1:0][63:0] lane_reread_data_i,
  output logic [LANES-1:0]       lane_reread_o,
  output logic [5:0]             reread_c1_o,
  output logic                   win_valid_o,
  output logic [5:0]             win_c1_o,
  output logic [5:0]             win_c2_o,
  output logic [23:0]            win_cost_o,
  output logic [63:0]            win_increment_o,
  output logic [15:0]            eval_cycles_o
);

  localparam int LEVELS = $clog2(LANES);

  typedef struct packed {
    logic [23:0] cost;
    logic [11:0] index;
    logic [2:0]  lane;
  } entry_t;

  // Lower cost wins, and a tie goes to the lower sequence index
  function automatic entry_t better(input entry_t first, input entry_t second);
    return ({second.cost, second.index} < {first.cost, first.index}) ? second : first;
  endfunction

  // ---------------------------------------------------------------------------
  // Evaluation window
  // ---------------------------------------------------------------------------

  // Lane 0 has the most groups and scores in every cycle of the sweep, so the
  // window is the run of cycles with any lane scoring.
  logic             scoring;
  logic             scoring_q;
  logic             window_start;
  logic [15:0]      count_q;
  logic [15:0]      eval_cycles_q;
  logic [LANES-1:0] done_q;
  logic             collecting_q;
  logic             reduce;

  assign scoring      = |lane_scoring_i;
  assign window_start = scoring & ~scoring_q;
  assign reduce       = collecting_q & (&(done_q | lane_done_i));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scoring_q     <= 1'b0;
      count_q       <= 16'd0;
      eval_cycles_q <= 16'd0;
      done_q        <= '0;
      collecting_q  <= 1'b0;
    end else begin
      scoring_q <= scoring;

      if (window_start) begin
        count_q <= 16'd1;
      end else if (scoring) begin
        count_q <= count_q + 16'd1;
      end

      if (window_start) begin
        done_q       <= '0;
        collecting_q <= 1'b1;
      end else begin
        done_q <= done_q | lane_done_i;
        if (reduce) begin
          collecting_q  <= 1'b0;
          eval_cycles_q <= count_q;
        end
      end
    end
  end

  assign eval_cycles_o = eval_cycles_q;

  // ---------------------------------------------------------------------------
  // Reduction tree
  // ---------------------------------------------------------------------------

  // The lane minima hold from their done strobes until the next broadcast, so
  // the tree registers load in every cycle and a valid bit follows the levels.
  entry_t           leaves [LANES];
  logic [LEVELS:1]  level_valid_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_leaf
    assign leaves[lane] = '{cost: lane_cost_i[lane], index: lane_index_i[lane], lane: 3'(lane)};
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int INPUTS  = (LANES + (1 << (level - 1)) - 1) >> (level - 1);
    localparam int OUTPUTS = (INPUTS + 1) / 2;

    entry_t node_q [OUTPUTS];

    for (genvar node = 0; node < OUTPUTS; node++) begin : g_node
      entry_t left;
      entry_t right;
      entry_t winner;

      if (level == 1) begin : g_leaves
        assign left = leaves[2 * node];
        if (2 * node + 1 < INPUTS) begin : g_pair
          assign right = leaves[2 * node + 1];
        end else begin : g_single
          assign right = left;
        end
      end else begin : g_inner
        assign left = g_level[level - 1].node_q[2 * node];
        if (2 * node + 1 < INPUTS) begin : g_pair
          assign right = g_level[level - 1].node_q[2 * node + 1];
        end else begin : g_single
          assign right = left;
        end
      end

      assign winner = better(left, right);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          node_q[node] <= '0;
        end else begin
          node_q[node] <= winner;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid_q <= '0;
    end else if (window_start) begin
      level_valid_q <= '0;
    end else begin
      level_valid_q <= LEVELS'({level_valid_q, reduce});
    end
  end

  entry_t winner;

  assign winner = g_level[LEVELS].node_q[0];

  // ---------------------------------------------------------------------------
  // Winner re-read
  // ---------------------------------------------------------------------------

  logic             reread;
  logic             waiting_q;
  logic [LANES-1:0] winner_lane;
  logic             returned;
  logic             win_valid_q;
  logic [63:0]      increment_q;

  assign reread = level_valid_q[LEVELS];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      winner_lane[lane] = (winner.lane == 3'(lane));
    end
  end

  assign lane_reread_o = reread ? winner_lane : '0;
  assign reread_c1_o   = winner.index[11:6];
  assign returned      = waiting_q & (|(lane_reread_valid_i & winner_lane));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q   <= 1'b0;
      win_valid_q <= 1'b0;
      increment_q <= '0;
    end else begin
      win_valid_q <= returned;
      if (window_start) begin
        waiting_q <= 1'b0;
      end else if (reread) begin
        waiting_q <= 1'b1;
      end else if (returned) begin
        waiting_q <= 1'b0;
      end
      if (returned) begin
        increment_q <= lane_reread_data_i[winner.lane];
      end
    end
  end

  // The winner fields come straight from the last tree level. They change
  // only when the lanes score the next sample, long after the valid strobe.
  assign win_valid_o     = win_valid_q;
  assign win_c1_o        = winner.index[11:6];
  assign win_c2_o        = winner.index[5:0];
  assign win_cost_o      = winner.cost;
  assign win_increment_o = increment_q;

endmodule
