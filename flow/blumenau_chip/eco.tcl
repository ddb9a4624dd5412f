# ==============================================================================
# eco.tcl
# Repair round on the routed database with extracted parasitics
# ==============================================================================

source flow/common/settings.tcl
source flow/blumenau_chip/setup.tcl
source flow/common/procs.tcl

set_thread_count $thread_count

set ::clock_tree_built 1
load_stage 5_route.odb
set_dont_use $dont_use_cells

set block [ord::get_db_block]

set_routing_layers -signal $route_layer_bottom-$signal_layer_top \
    -clock $route_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------

# The placement estimate read 0.27 ns of setup slack where the extracted
# wires gave -1.84 ns, so this round repairs against an extraction. The kit's
# extraction rules hold one nominal model, and the slow corner's wires are
# about 11% more resistive, which the margins below cover.
set via_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef -corner slow $build_dir/5_route.spef
read_spef -corner fast $build_dir/5_route.spef

write_slack_summary $report_dir/eco_before.txt "flow/blumenau_chip/eco.tcl before repair, mode $flow_mode"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Connections and places before the round, to find the nets that change
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/$x/$y"
    }
    return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signatures [$net getName] [net_signature $net]
    }
}

# Only new and resized cells may move
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin $hold_margin
detailed_placement

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Wires of every net whose pins changed or moved are routed again
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Route the changes
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement

detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
check_antennas -report_file $report_dir/eco_antenna.rpt

save_stage 5_3_eco.odb
