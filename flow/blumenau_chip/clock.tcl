# ==============================================================================
# clock.tcl
# Clock tree, then timing repair against the built tree
# ==============================================================================

source flow/common/settings.tcl
source flow/blumenau_chip/setup.tcl
source flow/common/procs.tcl

set_thread_count $thread_count

load_stage 3_place.odb
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at most
# eight sinks.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 \
    -repair_clock_nets

# ------------------------------------------------------------------------------
# Constraints against the tree
# ------------------------------------------------------------------------------

# Port budgets count from the clock at the pad, so the constraints are read
# again with the tree built and the clocks propagated.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

detailed_placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set timing_report $report_dir/cts_timing.txt
report_clock_skew > $timing_report
report_clock_min_period >> $timing_report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded >> $timing_report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $timing_report

write_slack_summary $report_dir/cts_summary.txt "flow/blumenau_chip/clock.tcl, mode $flow_mode"

save_stage 4_cts.odb
