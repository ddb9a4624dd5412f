# ==============================================================================
# test.sdc
# Scan mode held for shift and capture
# ==============================================================================

# Scan mode is test_mode ANDed with the scan-mode bit. Both are held high for
# the whole scan test, which puts every clock domain on clk.
set_case_analysis 1 [get_ports test_mode]
# The scan-mode bit is set through the TAP before shift begins and is kept out
# of the chains.
set_case_analysis 1 [get_pins u_core.u_tap.scan_mode_q/Q]
