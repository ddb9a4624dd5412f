// =============================================================================
// sram_wrap.sv
// Registered single-port SRAM macro with BIST collar
// =============================================================================

module sram_wrap #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             en_i,
  input  logic             we_i,
  input  logic [7:0]       addr_i,
  input  logic [WIDTH-1:0] wdata_i,
  output logic [WIDTH-1:0] rdata_o,

  input  logic             bist_sel_i,
  input  logic             bist_men_i,
  input  logic             bist_wen_i,
  input  logic             bist_ren_i,
  input  logic [7:0]       bist_addr_i,
  input  logic             bist_data_i,
  input  logic             bist_check_i,
  input  logic             bist_expect_i,
  output logic             bist_fail_o
);

  // ---------------------------------------------------------------------------
  // Macro pin registers
  // ---------------------------------------------------------------------------

  logic             memory_enable_q;
  logic             write_enable_q;
  logic             read_enable_q;
  logic [7:0]       address_q;
  logic [WIDTH-1:0] write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable_q <= 1'b0;
      write_enable_q  <= 1'b0;
      read_enable_q   <= 1'b0;
      address_q       <= '0;
      write_data_q    <= '0;
    end else begin
      memory_enable_q <= en_i;
      write_enable_q  <= en_i & we_i;
      read_enable_q   <= en_i & ~we_i;
      address_q       <= addr_i;
      write_data_q    <= wdata_i;
    end
  end

  // BIST pin registers
  logic       bist_enable_q;
  logic       bist_memory_enable_q;
  logic       bist_write_enable_q;
  logic       bist_read_enable_q;
  logic [7:0] bist_address_q;
  logic       bist_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q        <= 1'b0;
      bist_memory_enable_q <= 1'b0;
      bist_write_enable_q  <= 1'b0;
      bist_read_enable_q   <= 1'b0;
      bist_address_q       <= '0;
      bist_data_q          <= 1'b0;
    end else begin
      bist_enable_q        <= bist_sel_i;
      bist_memory_enable_q <= bist_men_i;
      bist_write_enable_q  <= bist_wen_i;
      bist_read_enable_q   <= bist_ren_i;
      bist_address_q       <= bist_addr_i;
      bist_data_q          <= bist_data_i;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] macro_data;

  if (WIDTH == 64) begin : g_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (memory_enable_q),
      .A_WEN       (write_enable_q),
      .A_REN       (read_enable_q),
      .A_ADDR      (address_q),
      .A_DIN       (write_data_q),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_data),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_enable_q),
      .A_BIST_MEN  (bist_memory_enable_q),
      .A_BIST_WEN  (bist_write_enable_q),
      .A_BIST_REN  (bist_read_enable_q),
      .A_BIST_ADDR (bist_address_q),
      .A_BIST_DIN  ({64{bist_data_q}}),
      .A_BIST_BM   ({64{1'b1}})
    );
  end else begin : g_macro
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (memory_enable_q),
      .A_WEN       (write_enable_q),
      .A_REN       (read_enable_q),
      .A_ADDR      (address_q),
      .A_DIN       (write_data_q),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_data),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_enable_q),
      .A_BIST_MEN  (bist_memory_enable_q),
      .A_BIST_WEN  (bist_write_enable_q),
      .A_BIST_REN  (bist_read_enable_q),
      .A_BIST_ADDR (bist_address_q),
      .A_BIST_DIN  ({32{bist_data_q}}),
      .A_BIST_BM   ({32{1'b1}})
    );
  end

  // ---------------------------------------------------------------------------
  // Read data and compare
  // ---------------------------------------------------------------------------

  // The macro output arrives late in the cycle, so it goes straight into a
  // register with nothing in front. It holds between reads because the macro
  // output does.
  logic [WIDTH-1:0] read_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= macro_data;
    end
  end

  assign rdata_o = read_data_q;

  logic fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else begin
      fail_q <= bist_check_i & (read_data_q != {WIDTH{bist_expect_i}});
    end
  end

  assign bist_fail_o = fail_q;

endmodule
