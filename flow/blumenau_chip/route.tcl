# ==============================================================================
# route.tcl
# Global routing on Metal2 to Metal5 with repair
# ==============================================================================

source flow/common/settings.tcl
source flow/blumenau_chip/setup.tcl
source flow/common/procs.tcl
source flow/common/clock_procs.tcl
source flow/common/clock_route.tcl

set_thread_count $thread_count

set ::clock_tree_built 1
load_stage 4_cts.odb
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Signals stay on Metal2 to Metal5, below the TopMetal grid, and the clock
# branch nets on Metal4 and Metal5
puts "route: [apply_clock_route_rules] clock branch nets on the clock layers"

# Metal2 carries the pin access of every cell, so it is reserved most. Lighter
# upper layers take the long wires and keep detailed routing short. With the
# repair buffers of the tighter transition limit, 0.65 on Metal2 and 0.50 on
# Metal3 still overflowed after 42 extra iterations; 0.55 and 0.40 converged
# after 12.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Branch balance on the global route
# ------------------------------------------------------------------------------

# The tree stage balances the ten branches below the trunk (four quadrant
# buffers, four lane clock gates, two test clock muxes) on the placement
# estimate. Their long nets from the trunk's end detour once routed on the
# clock layers: without the wide rule (run 20), the lane gates' clock inputs
# arrived 0.04 to 0.31 ns later routed than estimated there, and the quadrant
# buffers' between -0.02 and +0.20 ns, so the repair round padded 727 of 956
# leaves with 2,008 buffers. The global route's parasitics were 0.32 ns
# above the routed delays at the leaf buffers' inputs, almost evenly (0.064 ns
# standard deviation), so the branches are balanced again here on them, each
# to the latest, with buffers in front of its clock input.
# With those parasitics, insert_buffer legalizes each new buffer, and the
# legalizer stopped on a floating point exception until a legal placement had
# set it up in the session (run 20); the placement is legal already.
detailed_placement
global_route -start_incremental
set branch_pins [clk_branch_pins]
set target [tcl::mathfunc::max {*}[lmap iterm $branch_pins {branch_midrange $iterm slow}]]
foreach iterm $branch_pins {
    set count [balance_branch $iterm $target slow sg13g2_buf_4]
    puts [format "route: %s/%s delayed by %d buffers, sinks centred at %.3f ns for %.3f" \
        [plain_name [$iterm getInst]] [[$iterm getMTerm] getName] $count \
        [branch_midrange $iterm slow] $target]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_antennas

estimate_parasitics -global_routing
write_slack_summary $report_dir/global_route_summary.txt "flow/blumenau_chip/route.tcl, mode $flow_mode"

save_stage 5_1_global.odb
