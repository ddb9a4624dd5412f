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
# wires gave -1.84 ns, so this round repairs against an extraction, made by
# flow/blumenau_chip/extract.tcl in a session of its own. The kit's
# extraction rules hold one nominal model. The slow corner's wires are about
# 11% more resistive, which cost up to 0.6 ns on the longest paths, so setup
# is repaired with a margin.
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
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin $hold_margin

# Legalizing moves few old cells, and their nets are found below like the
# new ones
detailed_placement
check_placement -verbose

# Wires of every net whose pins changed or moved are routed again, found
# both by net and by instance
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    if {[dict exists $places $name] && [dict get $places $name] eq $place} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set touched [$net getName] 1
        }
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $touched $name] && [dict exists $signatures $name] &&
        [dict get $signatures $name] eq [net_signature $net]} {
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
save_stage 5_3_eco_placed.odb

detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
check_antennas -report_file $report_dir/eco_antenna.rpt

save_stage 5_3_eco.odb
