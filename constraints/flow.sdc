# ==============================================================================
# flow.sdc
# Functional timing with the test inputs free, for repair in the flow
# ==============================================================================

set clk_period    7.5
set scan_clocking 0

source constraints/clocks.sdc

# test_mode and the scan enable are left free here, unlike in func, so that
# repair buffers the scan enable net and fixes hold on the shift paths inside
# clk. Sign-off holds them by case analysis in each mode.

# ------------------------------------------------------------------------------
# Scan-mode paths between clocks
# ------------------------------------------------------------------------------

# The scan-mode bit is set through the TAP before a scan test and then held,
# and every sign-off mode fixes it by case analysis. Its paths into clk and
# sck are not timed here, or repair would chase a crossing that never
# switches in operation.
set_false_path -from [get_pins u_core.u_tap.scan_mode_q/CLK] -to [get_clocks {clk sck}]
# Scan enable reaches the SPI and TAP registers only in scan mode, where they
# run from clk and the shift mode times it.
set_false_path -from [get_ports {adc_data[8]}] -to [get_clocks {sck tck}]

source constraints/adc.sdc
source constraints/gate.sdc
source constraints/status.sdc
source constraints/spi.sdc
source constraints/tap.sdc
source constraints/async.sdc
source constraints/crossings.sdc

# ------------------------------------------------------------------------------
# Test mode pin
# ------------------------------------------------------------------------------

# The board ties test_mode, and a tester sets it before any test starts, so
# it never switches while a path from it is sampled. Every sign-off mode holds
# it by case analysis.
set_input_delay -clock clk 0.0 [get_ports test_mode]
set_false_path -from [get_ports test_mode]


# ------------------------------------------------------------------------------
# Repair limits
# ------------------------------------------------------------------------------

# The kit's transition limit of 2.5 ns lets repair leave long nets on small
# drivers, and each such stage cost over 1 ns at the slow corner in run 05.
# The flow repairs to a tighter limit, which sign-off does not apply.
set_max_transition 0.75 [current_design]
