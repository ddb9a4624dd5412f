# ==============================================================================
# eco.tcl
# Timing repair round on the routed database
# ==============================================================================

source flow/common/settings.tcl
source flow/blumenau_chip/setup.tcl
source flow/common/procs.tcl

set_thread_count $thread_count

set ::clock_tree_built 1
load_stage 5_route.odb
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Repair against routed parasitics
# ------------------------------------------------------------------------------

# Only new and resized cells may move
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

remove_fillers
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# ------------------------------------------------------------------------------
# Route the changes
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -droute_end_iter 64

save_stage 5_route_eco.odb
