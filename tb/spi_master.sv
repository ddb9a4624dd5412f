// =============================================================================
// spi_master.sv
// SPI mode 0 host at 25 MHz
// =============================================================================

`timescale 1ns/1ps

// Requests posted in the host package are served one at a time by the process
// at the end of this module.
module spi_master (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  wire  miso
);

  import bench_host_pkg::*;

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  real half_period_ns = 20.0;

  // rising edges in the open frame, numbered from 1
  int edge_count = 0;

  initial begin
    sck = 0;
    cs_n = 1;
    mosi = 0;
  end

  // ---------------------------------------------------------------------------
  // Frame steps
  // ---------------------------------------------------------------------------

  task automatic open_frame();
    cs_n = 0;
    edge_count = 0;
    #(half_period_ns);
  endtask

  // One sck period. MOSI is set while sck is low, and MISO is taken just
  // before the rising edge, which is where the chip launches the next bit.
  task automatic clock_bit(input bit out_bit, output bit in_bit);
    mosi = out_bit;
    #(half_period_ns);
    in_bit = miso;
    sck = 1;
    edge_count++;
    #(half_period_ns);
    sck = 0;
  endtask

  task automatic send_bits(input logic [63:0] value, input int size);
    bit in_bit;
    for (int position = size - 1; position >= 0; position--) begin
      clock_bit(value[position], in_bit);
      if (in_bit !== 1'b0)
        bench_pkg::fail($sformatf("spi_miso is not low outside read data at edge %0d", edge_count));
    end
  endtask

  task automatic receive_bits(output logic [63:0] value);
    bit in_bit;
    value = 0;
    for (int position = 63; position >= 0; position--) begin
      clock_bit(1'b0, in_bit);
      value[position] = in_bit;
    end
  endtask

  task automatic close_frame(input real high_time_ns);
    #(half_period_ns);
    cs_n = 1;
    mosi = 0;
    #(high_time_ns / 2.0);
    if (miso !== 1'b1)
      bench_pkg::fail("spi_miso is driven while spi_cs_n is high");
    #(high_time_ns / 2.0);
  endtask

  // ---------------------------------------------------------------------------
  // Request server
  // ---------------------------------------------------------------------------

  initial begin
    logic [63:0] value;
    forever begin
      wait (spi_requested > spi_completed);
      case (spi_operation)
        SPI_WRITE: begin
          open_frame();
          send_bits(64'(COMMAND_WRITE), 8);
          send_bits(64'(spi_address), 16);
          foreach (spi_words[index])
            send_bits(spi_words[index], 64);
          close_frame(spi_high_ns);
        end
        SPI_READ: begin
          open_frame();
          send_bits(64'(COMMAND_READ), 8);
          send_bits(64'(spi_address), 16);
          send_bits(64'(0), 16);
          spi_words = {};
          repeat (spi_count) begin
            receive_bits(value);
            spi_words.push_back(value);
          end
          close_frame(spi_high_ns);
        end
        SPI_OPEN:
          open_frame();
        SPI_SEND:
          send_bits(spi_words[0], spi_count);
        SPI_CLOSE:
          close_frame(spi_high_ns);
        default:
          bench_pkg::fail("unknown SPI request");
      endcase
      spi_completed++;
    end
  end

endmodule
