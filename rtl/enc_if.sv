// =============================================================================
// enc_if.sv
// Quadrature decoder with position and electrical angle
// =============================================================================

module enc_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enc_a_i,
  input  logic        enc_b_i,
  input  logic        enc_z_i,
  input  logic        z_enable_i,
  input  logic        direction_i,
  input  logic [15:0] angle_step_i,
  input  logic [15:0] angle_offset_i,
  output logic [15:0] angle_o,
  output logic [15:0] position_o,
  output logic        enc_error_o
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic a_sync;
  logic b_sync;
  logic z_sync;

  sync_2ff u_sync_a (
    .clk   (clk),
    .rst_n (rst_n),
    .d_i   (enc_a_i),
    .q_o   (a_sync)
  );

  sync_2ff u_sync_b (
    .clk   (clk),
    .rst_n (rst_n),
    .d_i   (enc_b_i),
    .q_o   (b_sync)
  );

  sync_2ff u_sync_z (
    .clk   (clk),
    .rst_n (rst_n),
    .d_i   (enc_z_i),
    .q_o   (z_sync)
  );

  // ---------------------------------------------------------------------------
  // Transition detection
  // ---------------------------------------------------------------------------

  logic       a_last_q;
  logic       b_last_q;
  logic       z_last_q;
  logic [1:0] settle_q;
  logic       settled;
  logic       a_moved;
  logic       b_moved;
  logic       step;
  logic       up;
  logic       index;

  // The synchronizers leave reset with zeros, so the first three cycles after
  // reset only load the previous state and never count
  assign settled = settle_q == 2'd3;
  assign a_moved = a_sync != a_last_q;
  assign b_moved = b_sync != b_last_q;
  assign step    = settled && (a_moved != b_moved);
  assign up      = (a_sync ^ b_last_q) ^ direction_i;
  assign index   = settled && z_enable_i && z_sync && !z_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_last_q <= 1'b0;
      b_last_q <= 1'b0;
      z_last_q <= 1'b0;
      settle_q <= '0;
    end else begin
      a_last_q <= a_sync;
      b_last_q <= b_sync;
      z_last_q <= z_sync;
      if (!settled) begin
        settle_q <= settle_q + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Position, angle and error
  // ---------------------------------------------------------------------------

  logic [15:0] position_q;
  logic [15:0] angle_q;
  logic        error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
      angle_q    <= '0;
      error_q    <= 1'b0;
    end else begin
      error_q <= settled && a_moved && b_moved;
      if (step) begin
        position_q <= up ? position_q + 16'd1 : position_q - 16'd1;
      end
      if (index) begin
        angle_q <= angle_offset_i;
      end else if (step) begin
        angle_q <= up ? angle_q + angle_step_i : angle_q - angle_step_i;
      end
    end
  end

  assign angle_o     = angle_q;
  assign position_o  = position_q;
  assign enc_error_o = error_q;

endmodule
