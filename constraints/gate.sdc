# ==============================================================================
# gate.sdc
# Gate driver outputs
# ==============================================================================

set gate_outputs [get_ports {gate_out[*]}]

set_load $board_load $gate_outputs

set_output_delay -clock clk -max 15.0 $gate_outputs
set_output_delay -clock clk -min 0.0  $gate_outputs

if {!$scan_clocking} {
    # The gate registers load only in the cycle of the divide-by-four pad
    # phase, so the outputs have four cycles. The testbench asserts that they
    # change only in that cycle.
    set_multicycle_path -setup 4 -to $gate_outputs
    # Hold stays at the launch edge of the four-cycle window.
    set_multicycle_path -hold 3 -to $gate_outputs
}
