# ==============================================================================
# antenna.tcl
# Antenna rounds after the repair round
# ==============================================================================

source flow/common/settings.tcl
source flow/blumenau_chip/setup.tcl
source flow/common/procs.tcl

set_thread_count $thread_count

set ::clock_tree_built 1
load_stage 5_4_shift.odb
set_dont_use $dont_use_cells

set_routing_layers -signal $route_layer_bottom-$signal_layer_top \
    -clock $route_layer_bottom-$signal_layer_top

# The nets routed again in the repair round get diodes where they break the
# ratio, and each round is followed by a new detailed route.
for {set round 0} {$round < 2} {incr round} {
    if {[check_antennas -report_file $report_dir/eco_antenna_$round.rpt] == 0} {
        break
    }
    remove_fillers
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 10
    filler_placement $filler_cells
    global_connect
    detailed_route \
        -output_drc $report_dir/eco_drc_$round.rpt \
        -droute_end_iter 64 \
        -verbose 1
}
check_antennas -report_file $report_dir/eco_antenna.rpt
check_placement

save_stage 5_5_antenna.odb
