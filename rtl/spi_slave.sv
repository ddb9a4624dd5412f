// =============================================================================
// spi_slave.sv
// SPI mode 0 frame logic with handshake into clk
// =============================================================================

module spi_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sck,
  input  logic        sck_rst_n,
  input  logic        frame_rst_n,
  input  logic        spi_cs_n_i,
  input  logic        spi_mosi_i,
  output logic        spi_miso_o,
  output logic        spi_miso_oe_o,

  output logic        request_o,
  output logic        request_write_o,
  output logic [15:0] request_address_o,
  output logic [63:0] request_data_o,
  input  logic        response_valid_i,
  input  logic [63:0] response_data_i
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  typedef enum logic [2:0] {
    FIELD_COMMAND,
    FIELD_ADDRESS,
    FIELD_TURNAROUND,
    FIELD_DATA,
    FIELD_IGNORE
  } field_t;

  // ===========================================================================
  // SCK domain
  // ===========================================================================

  field_t      field_q;
  logic [5:0]  count_q;
  logic [63:0] shift_q;
  logic        write_q;
  logic        reading_q;
  logic        first_word_q;
  logic [63:0] read_data_q;

  logic [63:0] shift_next;
  logic        field_end;
  logic        command_done;
  logic        address_done;
  logic        word_done;
  logic        read_load;
  logic        command_valid;

  assign shift_next    = {shift_q[62:0], spi_mosi_i};
  assign field_end     = (field_q == FIELD_COMMAND) ? (count_q == 6'd7)
                       : (field_q == FIELD_DATA)    ? (count_q == 6'd63)
                       : (count_q == 6'd15);
  assign command_valid = (shift_next[7:0] == COMMAND_WRITE) | (shift_next[7:0] == COMMAND_READ);
  assign command_done  = (field_q == FIELD_COMMAND) & field_end;
  assign address_done  = (field_q == FIELD_ADDRESS) & field_end;
  assign word_done     = (field_q == FIELD_DATA) & field_end & write_q;
  assign read_load     = field_end & ~write_q
                       & ((field_q == FIELD_TURNAROUND) | (field_q == FIELD_DATA));

  // Frame fields
  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      field_q      <= FIELD_COMMAND;
      count_q      <= 6'd0;
      write_q      <= 1'b0;
      reading_q    <= 1'b0;
      first_word_q <= 1'b1;
    end else begin
      count_q <= count_q + 6'd1;

      if (field_end) begin
        count_q <= 6'd0;
      end

      if (command_done) begin
        write_q <= (shift_next[7:0] == COMMAND_WRITE);
        field_q <= command_valid ? FIELD_ADDRESS : FIELD_IGNORE;
      end

      if (address_done) begin
        field_q <= write_q ? FIELD_DATA : FIELD_TURNAROUND;
      end

      if (read_load) begin
        field_q   <= FIELD_DATA;
        reading_q <= 1'b1;
      end

      if (word_done) begin
        first_word_q <= 1'b0;
      end
    end
  end

  // Shift register, also the read output register
  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_q <= '0;
    end else if (read_load) begin
      shift_q <= read_data_q;
    end else begin
      shift_q <= shift_next;
    end
  end

  assign spi_miso_o    = shift_q[63] & reading_q;
  assign spi_miso_oe_o = ~spi_cs_n_i;

  // ---------------------------------------------------------------------------
  // Held request
  // ---------------------------------------------------------------------------

  // These registers see rst_n only, never the end of a frame. Clearing the
  // toggle with the frame would look like a new request to clk.
  logic        toggle_q;
  logic        held_write_q;
  logic [15:0] held_address_q;
  logic [63:0] held_data_q;

  logic [15:0] next_address;

  assign next_address = {held_address_q[15:8], held_address_q[7:0] + 8'd1};

  always_ff @(posedge sck or negedge sck_rst_n) begin
    if (!sck_rst_n) begin
      toggle_q       <= 1'b0;
      held_write_q   <= 1'b0;
      held_address_q <= '0;
      held_data_q    <= '0;
    end else begin
      if (address_done) begin
        held_write_q   <= write_q;
        held_address_q <= shift_next[15:0];
        toggle_q       <= toggle_q ^ ~write_q;
      end

      if (word_done) begin
        held_data_q <= shift_next;
        toggle_q    <= ~toggle_q;

        if (!first_word_q) begin
          held_address_q <= next_address;
        end
      end

      // Prefetch of the word after the one being loaded
      if (read_load) begin
        held_address_q <= next_address;
        toggle_q       <= ~toggle_q;
      end
    end
  end

  // ===========================================================================
  // CLK domain
  // ===========================================================================

  logic toggle_sync;
  logic chip_select_high;

  sync_2ff u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d_i   (toggle_q),
    .q_o   (toggle_sync)
  );

  // The select synchronizer and the armed flag run on through rst_n, so that
  // at the release they know whether a frame was open across the reset. A
  // frame that starts right after the release is then accepted.
  sync_2ff u_select_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d_i   (spi_cs_n_i),
    .q_o   (chip_select_high)
  );

  // After rst_n the rest of an open frame is ignored. Two cycles of spi_cs_n
  // high are required, so a toggle from that frame that resolves one cycle
  // late in its synchronizer is still ignored.
  logic toggle_seen_q;
  logic select_high_q;
  logic armed_q;
  logic request_q;

  always_ff @(posedge clk) begin
    select_high_q <= chip_select_high;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= select_high_q & chip_select_high;
    end else begin
      armed_q <= armed_q | (select_high_q & chip_select_high);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen_q <= 1'b0;
      request_q     <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_sync;
      request_q     <= armed_q & (toggle_sync ^ toggle_seen_q);
    end
  end

  assign request_o         = request_q;
  assign request_write_o   = held_write_q;
  assign request_address_o = held_address_q;
  assign request_data_o    = held_data_q;

  // Read word, held for the SCK domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else if (response_valid_i) begin
      read_data_q <= response_data_i;
    end
  end

endmodule
