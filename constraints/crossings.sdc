# ==============================================================================
# crossings.sdc
# Crossings between clk and the host clocks
# ==============================================================================

# SPI words cross into clk by a toggle handshake with held data, and the TAP
# starts and reads the MBIST through synchronized levels with held data. Each
# crossing is bounded to one clk period so that the held data settles before
# the synchronized qualifier.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks {sck tck}]
# Same handshakes in the other direction
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks {sck tck}] -to [get_clocks clk]

# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks {sck tck}]
# Same for the other direction
set_false_path -hold -from [get_clocks {sck tck}] -to [get_clocks clk]

# spi_cs_n also enters a clk synchronizer to end a frame on the clk side. Its
# sck input delay means nothing there, so that path is bounded to one clk
# period after the 18 ns input delay.
set_max_delay 25.5 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
