# ==============================================================================
# clocks.sdc
# Clocks, uncertainty and derates of every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 50.0 [get_ports jtag_tck]

# In scan mode the SPI and TAP logic runs from clk through the clock muxes
if {$scan_clocking} {
    set spi_clock clk
    set tap_clock clk
} else {
    create_clock -name sck -period 40.0 [get_ports spi_sck]
    set spi_clock sck
    set tap_clock tck
}

# The timer traces clocks through a mux whatever case analysis holds on its
# select, so the branch that each mode deselects is cut at the clock muxes.
set clock_muxes [get_cells {u_core.u_crg.u_sck_mux.u_cell u_core.u_crg.u_tck_mux.u_cell}]
if {$scan_clocking} {
    # Scan mode selects clk on both muxes, so the pad clocks stop there.
    set_disable_timing -from A0 -to X $clock_muxes
} else {
    # Outside scan mode both muxes select their pad clock, so clk stops there.
    set_disable_timing -from A1 -to X $clock_muxes
}

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.05  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk spi_sck jtag_tck}]

# ------------------------------------------------------------------------------
# Variation and limits
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ------------------------------------------------------------------------------
# Board
# ------------------------------------------------------------------------------

# Output pad load in pF, kept inside the output pads' Liberty limit of 2.1 pF
set board_load 2.0
