# ==============================================================================
# adc.sdc
# ADC data bus and control strobes
# ==============================================================================

set adc_inputs  [get_ports {adc_data[*]}]
set adc_outputs [get_ports {adc_convst adc_rd_n[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $adc_inputs
set_load $board_load $adc_outputs

set_input_delay  -clock clk -max 12.0 $adc_inputs
set_input_delay  -clock clk -min 0.0  $adc_inputs
set_output_delay -clock clk -max 15.0 $adc_outputs
set_output_delay -clock clk -min 0.0  $adc_outputs

if {!$scan_clocking} {
    # The ADC data registers load only in the cycle of the divide-by-four pad
    # phase, so the bus has four cycles. The testbench asserts that they change
    # only in that cycle.
    set_multicycle_path -setup 4 -from $adc_inputs
    # Hold stays at the launch edge of the four-cycle window.
    set_multicycle_path -hold 3 -from $adc_inputs

    # The convert and read strobe registers load on the same pad phase.
    set_multicycle_path -setup 4 -to $adc_outputs
    # Hold stays at the launch edge of the four-cycle window.
    set_multicycle_path -hold 3 -to $adc_outputs
}
