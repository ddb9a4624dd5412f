# ==============================================================================
# spi.sdc
# SPI slave pads
# ==============================================================================

set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set spi_output [get_ports spi_miso]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $spi_inputs
set_load $board_load $spi_output

set_input_delay -clock $spi_clock -max 18.0 $spi_inputs
set_input_delay -clock $spi_clock -min 0.0  $spi_inputs

# MISO is launched on the rising edge before the one that samples it, so the
# default full-period check applies and the minimum delay covers the master's
# hold.
set_output_delay -clock $spi_clock -max 20.0 $spi_output
set_output_delay -clock $spi_clock -min 0.0  $spi_output

# In scan mode the spi_sck pad feeds only the deselected mux input, and it is
# timed against the test clock like the other pads.
if {$scan_clocking} {
    set_input_delay -clock clk 0.0 [get_ports spi_sck]
}

# spi_cs_n drives the MISO output enable through the pads alone. The master
# samples MISO first at the 41st rising edge of a read frame, 40 periods after
# spi_cs_n falls, and the bench's SPI master samples no earlier, so this path
# has at least two periods.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to $spi_output
# Hold stays at the launch edge.
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -to $spi_output
