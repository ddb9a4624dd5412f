# ==============================================================================
# settings.tcl
# Kit views, layers and cell lists for every stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set kit_ref     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_tech    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech
set kit_flow    $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef    $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef    $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set pad_lef     $kit_ref/sg13g2_io/lef/sg13g2_io.lef

# The kit ships the bond pad only with the flow's platform.
set bondpad_lef $kit_flow/lef/bondpad_70x70.lef
set bondpad     bondpad_70x70

set macro_masters {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

set corner_names {slow typ fast}

dict set corner_libs slow [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
dict set corner_libs typ [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
dict set corner_libs fast [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]

# SRAM views exist at -55 C for the fast corner only
dict set macro_corner slow slow_1p08V_125C
dict set macro_corner typ  typ_1p20V_25C
dict set macro_corner fast fast_1p32V_m55C

foreach corner $corner_names {
    foreach master $macro_masters {
        dict lappend corner_libs $corner \
            $kit_ref/sg13g2_sram/lib/${master}_[dict get $macro_corner $corner].lib
    }
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set tie_high_cell {sg13g2_tiehi L_HI}
set tie_low_cell  {sg13g2_tielo L_LO}
set buffer_cell   {sg13g2_buf_1 A X}

# Pads stay out of mapping, or ABC takes input pads for buffers.
# sg13g2_slgcp_1 is left usable because the clock_gate wrapper instantiates it.
set dont_use_cells {
    sg13g2_IOPad*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_antennanp
}

set filler_cells    {sg13g2_fill_1 sg13g2_fill_2}
set io_filler_cells {
    sg13g2_Filler10000
    sg13g2_Filler4000
    sg13g2_Filler2000
    sg13g2_Filler1000
    sg13g2_Filler400
    sg13g2_Filler200
}

set lockup_latch_cell sg13g2_dllrq_1
set antenna_cell      sg13g2_antennanp

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set signal_layer_bottom Metal1
set signal_layer_top    Metal5
set route_layer_bottom  Metal2
set grid_layers         {TopMetal1 TopMetal2}
