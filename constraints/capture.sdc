# ==============================================================================
# capture.sdc
# Stuck-at capture at the 25 MHz test clock
# ==============================================================================

set clk_period    40.0
set scan_clocking 1

source constraints/clocks.sdc
source constraints/test.sdc

# Scan enable (adc_data[8]) is held low for the capture cycles.
set_case_analysis 0 [get_ports {adc_data[8]}]

source constraints/adc.sdc
source constraints/gate.sdc
source constraints/status.sdc
source constraints/spi.sdc
source constraints/tap.sdc
source constraints/async.sdc
