# ==============================================================================
# antenna.tcl
# Antenna rounds after the repair round
# ==============================================================================

source flow/common/settings.tcl
source flow/blumenau_chip/setup.tcl
source flow/common/procs.tcl
source flow/common/clock_procs.tcl
source flow/common/clock_route.tcl
source flow/common/antenna_procs.tcl

set_thread_count $thread_count

set ::clock_tree_built 1
load_stage 5_4_shift.odb
set_dont_use $dont_use_cells

apply_clock_route_rules
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The nets routed again in the repair rounds get diodes where they break the
# ratio, and each antenna round is followed by a new detailed route. With a
# margin of 10% the route after the first round made a new violation on one
# net (run 08), so diodes go in at 30% below the limit, as in global routing.
# Run 22 needed three rounds (21, 2 and 2 nets, then none), all that the loop
# allowed then, so it allows five; a round that finds no violation ends it.
for {set round 0} {$round < 5} {incr round} {
    if {[check_antennas -report_file $report_dir/eco_antenna_$round.rpt] == 0} {
        break
    }
    remove_fillers
    repair_antennas $antenna_cell -iterations 1 -ratio_margin 30

    filler_placement $filler_cells
    global_connect
    detailed_route \
        -output_drc $report_dir/eco_drc_$round.rpt \
        -droute_end_iter 64 \
        -verbose 1
}
# repair_antennas can leave one net as it was round after round: in run 21 net
# net28458 kept a ratio of 213.17 against 200 on Metal2 at one gate through
# its last two rounds, and sign-off's antenna check failed on it. What the
# rounds leave gets a diode beside each gate over the ratio.
if {[check_antennas -report_file $report_dir/eco_antenna_left.rpt] > 0} {
    diode_remaining_antennas $report_dir/eco_antenna_left.rpt
}
check_antennas -report_file $report_dir/eco_antenna.rpt
check_placement

save_stage 5_5_antenna.odb
