# ==============================================================================
# async.sdc
# Asynchronous inputs into synchronizers and resets
# ==============================================================================

set clk_async [get_ports {enc_a enc_b enc_z gate_enable gate_fault_n[*] rst_n}]
set tap_async [get_ports jtag_trst_n]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {enc_* gate_enable gate_fault_n[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n test_mode jtag_trst_n}]

set_input_delay -clock clk        0.0 $clk_async
set_input_delay -clock $tap_clock 0.0 $tap_async

# These inputs have no phase relation to any clock and enter through two-flop
# synchronizers or reset synchronizers. The wire to the first stage is bounded
# to one clk period instead of a cycle check.
set_max_delay 7.5 -ignore_clock_latency -from [concat $clk_async $tap_async]
# No hold relation exists for an asynchronous input.
set_false_path -hold -from [concat $clk_async $tap_async]
