// =============================================================================
// capture.sv
// Per-decision records into ping-pong buffers
// =============================================================================

module capture (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run_i,
  input  logic        capture_enable_i,
  input  logic        decision_valid_i,
  input  logic [23:0] decision_i,
  input  logic [23:0] cost_i,
  input  logic [63:0] x0_i,
  // Records keep the upper angle byte and the lower count byte
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] theta0_i,
  input  logic [15:0] sample_count_i,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        hm_req_i,
  input  logic [7:0]  hm_addr_i,
  output logic        hm_ack_o,
  output logic [63:0] hm_rdata_o,

  input  logic [1:0]  bist_sel_i,
  input  logic        bist_men_i,
  input  logic        bist_wen_i,
  input  logic        bist_ren_i,
  input  logic [7:0]  bist_addr_i,
  input  logic        bist_data_i,
  input  logic        bist_check_i,
  input  logic        bist_expect_i,
  output logic [1:0]  bist_fail_o,

  output logic        buffer_o,
  output logic        full_o,
  output logic        active_o
);

  // ---------------------------------------------------------------------------
  // Record writes
  // ---------------------------------------------------------------------------

  logic       active;
  logic       active_q;
  logic       buffer_q;
  logic [6:0] record_q;
  logic       second_q;
  logic       full_q;
  logic       first_write;

  assign active      = run_i & capture_enable_i;
  assign first_write = active & decision_valid_i;

  // Word 1 goes first, while the decision is on its inputs. Word 0 follows,
  // as x0 holds until the next sample starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      buffer_q <= 1'b0;
      record_q <= 7'd0;
      second_q <= 1'b0;
      full_q   <= 1'b0;
    end else begin
      active_q <= active;
      second_q <= first_write;
      full_q   <= 1'b0;

      if (second_q) begin
        record_q <= record_q + 7'd1;

        if (record_q == 7'd127) begin
          buffer_q <= ~buffer_q;
          full_q   <= 1'b1;
        end
      end

      // A new capture run starts at record 0 of the buffer being filled
      if (!active) begin
        record_q <= 7'd0;
      end
    end
  end

  assert property (@(posedge clk) !decision_valid_i || !second_q);

  logic [63:0] record_word;
  logic [7:0]  write_address;
  logic        write_enable;

  assign record_word   = second_q ? x0_i
                                  : {sample_count_i[7:0], theta0_i[15:8], cost_i, decision_i};
  assign write_address = {record_q, ~second_q};
  assign write_enable  = first_write | second_q;

  // ---------------------------------------------------------------------------
  // Host reads
  // ---------------------------------------------------------------------------

  logic       read_busy_q;
  logic [2:0] read_delay_q;
  logic       read_buffer_q;
  logic       read_start;

  assign read_start = hm_req_i & ~read_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy_q   <= 1'b0;
      read_delay_q  <= 3'd0;
      read_buffer_q <= 1'b0;
    end else begin
      read_delay_q <= {read_delay_q[1:0], read_start};

      if (read_start) begin
        read_busy_q   <= 1'b1;
        read_buffer_q <= ~buffer_q;
      end else if (read_delay_q[2]) begin
        read_busy_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------

  logic [1:0][63:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : g_buf
    logic filling;
    logic reading;

    assign filling = (buffer_q == 1'(b)) & write_enable;
    assign reading = (buffer_q != 1'(b)) & read_start;

    sram_wrap #(
      .WIDTH (64)
    ) u_buf (
      .clk           (clk),
      .rst_n         (rst_n),
      .en_i          (filling | reading),
      .we_i          (filling),
      .addr_i        (filling ? write_address : hm_addr_i),
      .wdata_i       (record_word),
      .rdata_o       (read_data[b]),
      .bist_sel_i    (bist_sel_i[b]),
      .bist_men_i    (bist_men_i),
      .bist_wen_i    (bist_wen_i),
      .bist_ren_i    (bist_ren_i),
      .bist_addr_i   (bist_addr_i),
      .bist_data_i   (bist_data_i),
      .bist_check_i  (bist_check_i),
      .bist_expect_i (bist_expect_i),
      .bist_fail_o   (bist_fail_o[b])
    );
  end

  assign hm_ack_o   = read_delay_q[2];
  assign hm_rdata_o = read_data[read_buffer_q];

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign buffer_o = buffer_q;
  assign full_o   = full_q;
  assign active_o = active_q;

endmodule
