# ==============================================================================
# mbist.sdc
# Memory BIST run at 133 MHz
# ==============================================================================

set clk_period    7.5
set scan_clocking 0

source constraints/clocks.sdc

# MBIST runs with test_mode low, so the test multiplexers and both clock muxes
# stay on their functional inputs.
set_case_analysis 0 [get_ports test_mode]
# The MBIST enable is held for the whole run, which puts every macro on its
# BIST port.
set_case_analysis 1 [get_pins u_core.u_mbist.active_q/Q]

source constraints/adc.sdc
source constraints/gate.sdc
source constraints/status.sdc
source constraints/spi.sdc
source constraints/tap.sdc
source constraints/async.sdc
source constraints/crossings.sdc
