# ==============================================================================
# jtag.sdc
# TAP access with test_mode high
# ==============================================================================

set clk_period    7.5
set scan_clocking 0

source constraints/clocks.sdc

# The tester holds test_mode high for TAP access.
set_case_analysis 1 [get_ports test_mode]
# Without the SCAN_MODE instruction the scan-mode bit stays clear, so the clock
# muxes and test multiplexers stay on their functional inputs.
set_case_analysis 0 [get_pins u_core.u_tap.scan_mode_q/Q]

source constraints/adc.sdc
source constraints/gate.sdc
source constraints/status.sdc
source constraints/spi.sdc
source constraints/tap.sdc
source constraints/async.sdc
source constraints/crossings.sdc
