// =============================================================================
// encoder_driver.sv
// Quadrature encoder with index pulse
// =============================================================================

`timescale 1ns/1ps

module encoder_driver (
  output logic enc_a,
  output logic enc_b,
  output logic enc_z
);

  // quadrature position 0 to 3 is (A, B) = 00, 10, 11, 01, so counting up
  // has A leading B
  int position = 0;

  // transitions made, up positive
  int moved = 0;

  initial begin
    enc_a = 0;
    enc_b = 0;
    enc_z = 0;
  end

  function automatic void show();
    enc_a = (position == 1 || position == 2);
    enc_b = (position == 2 || position == 3);
  endfunction

  task automatic step(input int direction, input real spacing_ns);
    position = (position + (direction > 0 ? 1 : 3)) % 4;
    moved += (direction > 0) ? 1 : -1;
    show();
    #(spacing_ns);
  endtask

  // count transitions, signed, one each spacing_ns
  task automatic move(input int count, input real spacing_ns);
    for (int index = 0; index < (count < 0 ? -count : count); index++)
      step(count, spacing_ns);
  endtask

  // Both inputs at once, which the decoder must ignore
  task automatic jump(input real spacing_ns);
    position = (position + 2) % 4;
    show();
    #(spacing_ns);
  endtask

  task automatic index_pulse(input real width_ns);
    enc_z = 1;
    #(width_ns);
    enc_z = 0;
    #(width_ns);
  endtask

  // back to (A, B) = 00 by the shorter way
  task automatic home(input real spacing_ns);
    while (position != 0)
      step(position >= 2 ? 1 : -1, spacing_ns);
  endtask

endmodule
