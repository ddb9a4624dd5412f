# ==============================================================================
# func.sdc
# Functional mode at 133 MHz
# ==============================================================================

set clk_period    7.5
set scan_clocking 0

source constraints/clocks.sdc

# The board ties test_mode low in operation, which keeps every test
# multiplexer and both clock muxes on their functional inputs.
set_case_analysis 0 [get_ports test_mode]

source constraints/adc.sdc
source constraints/gate.sdc
source constraints/status.sdc
source constraints/spi.sdc
source constraints/tap.sdc
source constraints/async.sdc
source constraints/crossings.sdc
