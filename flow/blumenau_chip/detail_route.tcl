# ==============================================================================
# detail_route.tcl
# Filler cells, detailed routing and antenna rounds
# ==============================================================================

source flow/common/settings.tcl
source flow/blumenau_chip/setup.tcl
source flow/common/procs.tcl

set_thread_count $thread_count

set ::clock_tree_built 1
load_stage 5_1_global.odb
set_dont_use $dont_use_cells

set_routing_layers -signal $route_layer_bottom-$signal_layer_top \
    -clock $route_layer_bottom-$signal_layer_top

# ------------------------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------------------------

# Filler cells go in before detailed routing, where they route clean
filler_placement $filler_cells
global_connect
check_placement

detailed_route \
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
        -output_drc $report_dir/route_drc_$round.rpt \
        -droute_end_iter 64 \
        -verbose 1
}
check_antennas -report_file $report_dir/antenna.rpt

estimate_parasitics -placement
write_slack_summary $report_dir/route_summary.txt "flow/blumenau_chip/detail_route.tcl, mode $flow_mode"
report_design_area >> $report_dir/route_summary.txt

save_stage 5_route.odb
