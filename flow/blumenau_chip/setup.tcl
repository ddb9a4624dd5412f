# ==============================================================================
# setup.tcl
# Design settings of the chip for every stage
# ==============================================================================

set design_top   blumenau_chip
set build_dir    $::env(BUILD_DIR)
set report_dir   $build_dir/reports
set thread_count $::env(NUM_CORES)

file mkdir $report_dir

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The file list of design.json wins once that file exists.
if {[file exists design.json]} {
    set rtl_files [exec python3 -c \
        "import json; print(' '.join(json.load(open('design.json'))\['files'\]))"]
} else {
    set rtl_files {
        rtl/blumenau_chip.sv
        rtl/mpc_core.sv
        rtl/crg.sv
        rtl/adc_if.sv
        rtl/frontend.sv
        rtl/mpc_lane.sv
        rtl/selector.sv
        rtl/duty_solver.sv
        rtl/pwm.sv
        rtl/enc_if.sv
        rtl/spi_slave.sv
        rtl/host_regs.sv
        rtl/capture.sv
        rtl/mbist_ctrl.sv
        rtl/jtag_tap.sv
        rtl/sram_wrap.sv
        rtl/clock_gate.sv
        rtl/clock_mux.sv
        rtl/sync_2ff.sv
        rtl/reset_sync.sv
    }
}
if {[info exists ::env(RTL_FILES)]} {
    set rtl_files $::env(RTL_FILES)
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set clock_period_ps  7500
set abc_driver_cell  sg13g2_buf_4
set abc_load_ff      6.0

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set core_utilization  0.53
set macro_channel     40.0
set macro_halo        10.0
set lane_density      0.65
set capture_strip     60.0

# Die edge to pad row is the seal ring offset and the bond pad, 70 um each
set io_offset         140.0
set pad_depth         180.0
set pad_width         80.0

# Pad row to core edge, room for the core ring
set core_ring_gap     50.0

set manufacturing_grid 0.005
set site_width         0.48
set row_height         3.78

# Pads in placement order, west and east bottom to top, north and south
# west to east. Signal pads are named by their port, supply pads by instance.
set pads_west {
    adc_convst adc_rd_n[0] adc_rd_n[1]
    adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4]
    u_pad_vdd_west
    adc_data[5] adc_data[6] adc_data[7] adc_data[8] adc_data[9] adc_data[10]
    u_pad_vss_west
    adc_data[11] adc_data[12] adc_data[13] adc_data[14] adc_data[15]
}
set pads_north {
    spi_sck spi_cs_n spi_mosi spi_miso
    u_pad_vdd_north_0 u_pad_iovdd_north u_pad_vss_north_0
    clk
    u_pad_vdd_north_1 u_pad_iovss_north u_pad_vss_north_1
    jtag_tck jtag_tms jtag_tdi jtag_tdo jtag_trst_n
}
set pads_east {
    u_pad_iovdd_east_0
    gate_fault_n[0] gate_fault_n[1] gate_enable
    u_pad_iovss_east_0
    gate_out[0] gate_out[1] gate_out[2]
    u_pad_vdd_east
    gate_out[3] gate_out[4] gate_out[5] gate_out[6]
    u_pad_vss_east
    gate_out[7] gate_out[8] gate_out[9]
    u_pad_iovdd_east_1
    gate_out[10] gate_out[11]
    u_pad_iovss_east_1
}
set pads_south {
    enc_a enc_b enc_z
    u_pad_vdd_south_0 rst_n u_pad_vss_south_0
    u_pad_iovdd_south_0 test_mode u_pad_iovss_south_0
    status_irq_n u_pad_vdd_south_1 status_run u_pad_vss_south_1
    status_trip u_pad_iovdd_south_1 status_sync u_pad_iovss_south_1
    status_capture
}

# The clock pad sits at the centre of its side
set centre_pad clk

# ------------------------------------------------------------------------------
# Macros and lanes, by instance path
# ------------------------------------------------------------------------------

set lane_pattern        {^u_core\.g_lane\[(\d+)\]\.u_lane\.}
set candidate_pattern   {^u_core\.g_lane\[\d+\]\.u_lane\.u_cand\.(.*\.)?u_macro$}
set capture_pattern     {^u_core\.u_capture\.g_buf\[\d+\]\.u_buf\.(.*\.)?u_macro$}
set coefficient_pattern {^u_core\.u_frontend\.u_coef\.(.*\.)?u_macro$}
set sincos_pattern      {^u_core\.u_frontend\.u_sincos\.(.*\.)?u_macro$}
set duty_pattern        {^u_core\.u_duty\.u_table\.(.*\.)?u_macro$}

# ------------------------------------------------------------------------------
# Scan and placement
# ------------------------------------------------------------------------------

set scan_chain_count   8
set scan_mode_register u_core.u_tap.scan_mode_q
set place_density    0.60
set place_padding    1
set lane_fences      0

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

set clock_root_buffer sg13g2_buf_16
set clock_buffers     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set hold_margin       0.05
set setup_margin      0.10

# Shift hold is repaired on the placement estimate, against a tree whose
# routed insertion came out later than estimated, so it keeps a wider margin.
set shift_hold_margin 0.15

# ------------------------------------------------------------------------------
# Wire parasitics
# ------------------------------------------------------------------------------

# The kit's wire model undercounts long routed nets against the extraction
# that sign-off reads. On the routed run 05 database, nets estimated above
# 0.1 pF extracted 1.46 times their estimate (median), and nets under 5 fF
# matched. That comparison was at the slow corner, whose extraction holds 1.12
# times the nominal capacitance, and the fast one 0.88 times. Metal
# capacitance and resistance are scaled for every estimate.
set wire_cap_scale {slow 1.40 fast 1.10}
set wire_res_scale 1.20

# Layer adjustment on Metal2 to Metal5 for global routing
set route_adjustment  0.3

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set flow_mode    flow
set flow_sdc     constraints/$flow_mode.sdc
