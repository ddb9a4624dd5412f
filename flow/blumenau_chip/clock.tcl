# ==============================================================================
# clock.tcl
# Clock tree, then timing repair against the built tree
# ==============================================================================

source flow/common/settings.tcl
source flow/blumenau_chip/setup.tcl
source flow/common/procs.tcl
source flow/common/clock_procs.tcl
source flow/common/clock_route.tcl

set_thread_count $thread_count

load_stage 3_place.odb
set_dont_use $dont_use_cells
clock_wire_model

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder gives macros a branch of their own, which clocked the tables
# about 1.5 ns ahead of their registers. Their clock pins leave the clock net
# here and are hung on the register tree once it is built.
set macro_clock_iterms [lmap pin [macro_clock_pins] {sta::sta_to_db_pin $pin}]
foreach iterm $macro_clock_iterms {
    $iterm disconnect
}

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Root buffer and trunks
# ------------------------------------------------------------------------------

# On Metal4 and Metal5 an 800 um trunk stage adds under 0.05 ns of wire delay
set trunk_spacing 800

# clk runs from a root buffer in the first free row under its pad down to the
# core centre. Each inserted buffer takes over all loads of the pad net.
set clock_pad_pin [[pad_instance clk] findITerm p2c]
set clock_net [get_nets [plain_name [$clock_pad_pin getNet]]]
lassign [$clock_pad_pin getAvgXY] found pad_x pad_y
set root_point [outside_macros $pad_x [$core yMax] $macro_halo]
set centre_point [outside_macros [expr {([$core xMin] + [$core xMax]) / 2}] \
    [expr {([$core yMin] + [$core yMax]) / 2}] $macro_halo]
set trunk_points [trunk_points $root_point $centre_point $trunk_spacing $macro_halo]

set trunk_buffers [list [insert_buffer -buffer_cell $clock_root_buffer -net $clock_net \
    -location [lindex $trunk_points 0] -buffer_name clock_root]]
foreach point [lrange $trunk_points 1 end] {
    lappend trunk_buffers [insert_buffer -buffer_cell $clock_root_buffer -net $clock_net \
        -location $point -buffer_name clock_trunk]
}

# The test clock pads drive only their mux and the scan-mode bit, but from
# the north edge to the east column
foreach port {spi_sck jtag_tck} {
    set pad_pin [[pad_instance $port] findITerm p2c]
    set port_net [get_nets [plain_name [$pad_pin getNet]]]
    set loads [lmap pin [get_pins -of_objects $port_net -filter "direction == input"] {
        sta::sta_to_db_pin $pin
    }]
    lassign [centroid $loads] load_x load_y
    lassign [$pad_pin getAvgXY] found pad_x pad_y
    set points [trunk_points [outside_macros $pad_x [$core yMax] $macro_halo] \
        [outside_macros $load_x $load_y $macro_halo] $trunk_spacing $macro_halo]
    foreach point $points {
        lappend trunk_buffers [insert_buffer -buffer_cell $clock_root_buffer -net $port_net \
            -location $point -buffer_name clock_$port]
    }
}

# ------------------------------------------------------------------------------
# Branches at the core centre
# ------------------------------------------------------------------------------

# The last trunk buffer drives the four clock gates, the clk inputs of the two
# test clock muxes and one quadrant buffer for each quarter of the core. A
# single register tree over the whole core took 9 to 10 levels, against 5 to 6
# for a lane's gated tree, so the ungated registers are split by quadrant and
# each quadrant buffer stands at the middle of its registers.
set branch_pins {}
set quadrant_pins [dict create]
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in {sg13g2_slgcp_1 sg13g2_mux2_1}} {
        lappend branch_pins [sta::sta_to_db_pin $pin]
        continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set quadrant [expr {($pin_x >= $core_middle_x ? 1 : 0) + ($pin_y >= $core_middle_y ? 2 : 0)}]
    dict lappend quadrant_pins $quadrant $pin
}
set quadrant_buffers {}
foreach quadrant [lsort [dict keys $quadrant_pins]] {
    set pins [dict get $quadrant_pins $quadrant]
    lassign [centroid [lmap pin $pins {sta::sta_to_db_pin $pin}]] middle_x middle_y
    set point [lmap value [outside_macros $middle_x $middle_y $macro_halo] {to_microns $value}]
    lappend quadrant_buffers [insert_buffer -buffer_cell $clock_root_buffer -net $clock_net \
        -load_pins $pins -location $point -buffer_name clock_quadrant]
    puts [format "quadrant %d: %d clock pins, buffer at %.1f %.1f um" $quadrant [llength $pins] {*}$point]
}
lappend trunk_buffers {*}$quadrant_buffers

# Each branch gets a driver of its own at the trunk end. Driven as one star
# from the last trunk buffer, the branch wires loaded it with 0.9 pF, and the
# first buffer of each branch took 0.7 to 1.1 ns on the estimate.
set branch_inputs [concat $branch_pins [lmap buffer $quadrant_buffers {
    [sta::sta_to_db_inst $buffer] findITerm A
}]]
foreach iterm $branch_inputs {
    lappend trunk_buffers [insert_buffer -buffer_cell $clock_root_buffer -net $clock_net \
        -load_pins [timing_pin $iterm] -location [lindex $trunk_points end] -buffer_name clock_branch]
}

# Ten branch drivers break the kit's fanout limit of eight on the last trunk
# buffer, so they are split between two more buffers there.
set trunk_end [sta::sta_to_db_inst [lindex $trunk_buffers [expr {[llength $trunk_points] - 1}]]]
limit_clock_fanout [[$trunk_end findITerm X] getNet] 8
mark_as_netlist $trunk_buffers

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# One tree below each quadrant buffer, one below each clock gate and one
# below each test clock mux. Leaf buffers drive at most eight sinks within
# 100 um, the kit's fanout limit. Buffers stand at most 400 um apart on the
# branches, which on the estimate gave the latest sink at 2.604 ns against
# 2.726 ns at 200 um, with no leaf padded in either.
set register_nets [lmap buffer $quadrant_buffers {
    [[sta::sta_to_db_inst $buffer] findITerm X] getNet
}]
set tree_roots $register_nets
foreach iterm $branch_pins {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
            lappend tree_roots [$output getNet]
        }
    }
}

# Dummy loads would break the fanout limit
set leaf_buffer sg13g2_buf_8
clock_tree_synthesis \
    -clk_nets [join [lmap net $tree_roots {$net getName}]] \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_buffer $leaf_buffer \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 \
    -distance_between_buffers 400 \
    -dont_use_dummy_load

estimate_parasitics -placement

foreach root $tree_roots {
    foreach net [buffered_tree_nets $root] {
        gather_branch_sinks $net $leaf_buffer
        limit_clock_fanout $net 8
    }
}

# ------------------------------------------------------------------------------
# Falling-edge TAP registers
# ------------------------------------------------------------------------------

# The input pad passes a falling edge about 0.6 ns later than a rising one at
# the slow corner, and in shift and capture the TAP's two falling-edge
# registers take the falling edge of clk through the test clock mux. Their
# inverter is therefore driven from the root of the mux's tree, three buffer
# stages ahead of the leaves.
foreach root $tree_roots {
    set driver [[$root getFirstOutput] getInst]
    if {![string match sg13g2_mux2_* [[$driver getMaster] getName]]} {
        continue
    }
    foreach net [buffered_tree_nets $root] {
        if {$net eq $root} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
                $iterm disconnect
                $iterm connect $root
                puts "[plain_name [$iterm getInst]] moved to [plain_name $root]"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Macros on the register tree
# ------------------------------------------------------------------------------

set register_tree {}
foreach net $register_nets {
    lappend register_tree {*}[buffered_tree_nets $net]
}
# The macros go in order of name. Sorting the instance handles themselves
# sorted them by memory address, which differs between runs: run 17 hung
# the nine macros in another order than runs 18 and 19, so the buffers and
# nets took other names and numbers, detailed route's track assignment came
# out otherwise from there on, and the repair round met another routing.
set macros [dict create]
foreach iterm $macro_clock_iterms {
    dict set macros [plain_name [$iterm getInst]] [$iterm getInst]
}
foreach name [lsort [dict keys $macros]] {
    hang_macro_clock [dict get $macros $name] {A_CLK A_BIST_CLK} $register_tree $macro_halo
}

detailed_placement

# ------------------------------------------------------------------------------
# Constraints against the tree
# ------------------------------------------------------------------------------

# Port budgets count from the clock at the pad, so the constraints are read
# again with the tree built and the clocks propagated.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------

# The register tree, each clock gate and each test clock mux get buffers in
# front of their clock pin until the middle of their sinks' arrivals meets
# that of the latest of them.
foreach buffer $quadrant_buffers {
    lappend branch_pins [[sta::sta_to_db_inst $buffer] findITerm A]
}
set target [tcl::mathfunc::max {*}[lmap iterm $branch_pins {branch_midrange $iterm slow}]]
set delay_buffer sg13g2_buf_4
foreach iterm $branch_pins {
    set count [balance_branch $iterm $target slow $delay_buffer]
    puts [format "%s/%s delayed by %d buffers, sinks centred at %.3f ns for %.3f" \
        [plain_name [$iterm getInst]] [[$iterm getMTerm] getName] $count \
        [branch_midrange $iterm slow] $target]
}

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Leaf balance
# ------------------------------------------------------------------------------

# The tree builder spreads the leaves of one tree over about 0.35 ns, and the
# gated trees over more. Each leaf whose sinks arrive over 0.25 ns ahead of
# the latest sink of clk gets delay buffers in front of it.
set clk_roots $register_nets
foreach iterm $branch_pins {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend clk_roots [[$inst findITerm GCLK] getNet]
    }
}
lassign [pad_early_leaves $clk_roots 0.25 slow $delay_buffer] leaves padded inserted latest
puts [format "%d of %d leaves padded with %d buffers, latest sink at %.3f ns" \
    $padded $leaves $inserted $latest]

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set clock_ports {clk spi_sck jtag_tck}
write_clock_arrivals $report_dir/cts_clock_$flow_mode.txt \
    "flow/blumenau_chip/clock.tcl, mode $flow_mode" slow $clock_ports

set timing_report $report_dir/cts_timing.txt
report_clock_min_period > $timing_report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded >> $timing_report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

write_slack_summary $report_dir/cts_summary.txt "flow/blumenau_chip/clock.tcl, mode $flow_mode"

save_stage 4_1_cts.odb

# ------------------------------------------------------------------------------
# Hold in shift
# ------------------------------------------------------------------------------

# Shift mode puts the SPI and TAP registers on clk through the test clock
# muxes, and its constraints cannot share a session with the flow's. Hold is
# repaired in a second session on data paths only, so that the tree keeps its
# insertion delay. That session reads its commands from standard input, where
# an error does not stop it, so each error is caught and ends it.
flush stdout
exec openroad -no_init -no_splash -threads $thread_count << {
    if {[catch {
        source flow/common/settings.tcl
        source flow/blumenau_chip/setup.tcl
        source flow/common/procs.tcl
        source flow/common/clock_procs.tcl

        set_thread_count $thread_count

        set ::clock_tree_built 1
        set flow_mode shift
        set flow_sdc  constraints/$flow_mode.sdc
        load_stage 4_1_cts.odb
        set_dont_use $dont_use_cells
        estimate_parasitics -placement

        repair_timing -hold -hold_margin $shift_hold_margin
        detailed_placement
        check_placement -verbose
        global_connect

        estimate_parasitics -placement
        write_clock_arrivals $report_dir/cts_clock_$flow_mode.txt \
            "flow/blumenau_chip/clock.tcl, mode $flow_mode" slow {clk spi_sck jtag_tck}
        write_slack_summary $report_dir/cts_summary_$flow_mode.txt \
            "flow/blumenau_chip/clock.tcl, mode $flow_mode"

        save_stage 4_cts.odb
    } message]} {
        puts stderr $message
        exit 1
    }
} >@ stdout 2>@ stderr
