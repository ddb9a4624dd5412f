# ==============================================================================
# route.tcl
# Global and detailed routing on Metal2 to Metal5
# ==============================================================================

source flow/common/settings.tcl
source flow/blumenau_chip/setup.tcl
source flow/common/procs.tcl

set_thread_count $thread_count

set ::clock_tree_built 1
load_stage 4_cts.odb
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Signals stay on Metal2 to Metal5, below the TopMetal grid
set_routing_layers -signal $route_layer_bottom-$signal_layer_top \
    -clock $route_layer_bottom-$signal_layer_top

# Metal2 carries the pin access of every cell, so it is reserved most. Lighter
# upper layers take the long wires and keep detailed routing short.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_antennas

# ------------------------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------------------------

# Filler cells go in before detailed routing, where they route clean
filler_placement $filler_cells
global_connect
check_placement

detailed_route \
    -bottom_routing_layer $route_layer_bottom \
    -top_routing_layer $signal_layer_top \
    -output_drc $report_dir/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# Antenna repair after routing, each round followed by a new detailed route
for {set round 0} {$round < 2} {incr round} {
    if {[check_antennas -report_file $report_dir/antenna_$round.rpt] == 0} {
        break
    }
    remove_fillers
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 10
    filler_placement $filler_cells
    global_connect
    detailed_route \
        -bottom_routing_layer $route_layer_bottom \
        -top_routing_layer $signal_layer_top \
        -output_drc $report_dir/route_drc_$round.rpt \
        -droute_end_iter 64 \
        -verbose 1
}
check_antennas -report_file $report_dir/antenna.rpt

estimate_parasitics -placement
write_slack_summary $report_dir/route_summary.txt "flow/blumenau_chip/route.tcl, mode $flow_mode"
report_design_area >> $report_dir/route_summary.txt

save_stage 5_route.odb
