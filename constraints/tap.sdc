# ==============================================================================
# tap.sdc
# JTAG test access port pads
# ==============================================================================

set tap_inputs [get_ports {jtag_tdi jtag_tms}]
set tap_output [get_ports jtag_tdo]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $tap_inputs
set_load $board_load $tap_output

set_input_delay -clock $tap_clock -max 20.0 $tap_inputs
set_input_delay -clock $tap_clock -min 0.0  $tap_inputs

# TDO changes on the falling edge and the tester strobes it at the next falling
# edge, one period later.
set_output_delay -clock $tap_clock -clock_fall -max 25.0 $tap_output
set_output_delay -clock $tap_clock -clock_fall -min 0.0  $tap_output
