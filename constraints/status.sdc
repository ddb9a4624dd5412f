# ==============================================================================
# status.sdc
# Status outputs to the host
# ==============================================================================

# No budget is specified for these pads, so they take the gate outputs' 15 ns.
set status_outputs [get_ports {status_*}]

set_load $board_load $status_outputs

set_output_delay -clock clk -max 15.0 $status_outputs
set_output_delay -clock clk -min 0.0  $status_outputs

if {!$scan_clocking} {
    # The status registers load only in the cycle of the divide-by-four pad
    # phase (the specification, section 9.2), so the outputs have four cycles.
    set_multicycle_path -setup 4 -to $status_outputs
    # Hold stays at the launch edge of the four-cycle window.
    set_multicycle_path -hold 3 -to $status_outputs
}
