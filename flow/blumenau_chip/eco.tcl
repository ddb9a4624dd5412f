# ==============================================================================
# eco.tcl
# Repair round on the routed database with extracted parasitics
# ==============================================================================

source flow/common/settings.tcl
source flow/blumenau_chip/setup.tcl
source flow/common/procs.tcl

set_thread_count $thread_count

# The functional round repairs slew, capacitance, setup and hold in the
# flow's constraints. The shift round repairs hold alone in shift mode, whose
# constraints cannot share a session with the flow's.
set eco_mode   $::env(ECO_MODE)
set eco_input  $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
if {$eco_mode eq "shift"} {
    set flow_mode shift
    set flow_sdc  constraints/$flow_mode.sdc
}

set ::clock_tree_built 1
load_stage $eco_input.odb
set_dont_use $dont_use_cells

set block [ord::get_db_block]

set_routing_layers -signal $route_layer_bottom-$signal_layer_top \
    -clock $route_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------

# On a routed database the resizer keeps the annotated parasitics of each net
# until it changes the net, and estimates the changed ones from incremental
# global routing, with the scaled wire model.

# The extraction is nominal. Sign-off scales its capacitance by 1.12 at the
# slow corner and by 0.88 at the fast one, through the SPEF's unit line, and
# so does this round.
foreach {corner unit} {slow 1.12 fast 0.88} {
    set input [open $build_dir/$eco_input.spef]
    set output [open $build_dir/$eco_input.$corner.spef w]
    while {[gets $input line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            set line "*C_UNIT $unit PF"
        }
        puts $output $line
    }
    close $input
    close $output
    read_spef -corner $corner $build_dir/$eco_input.$corner.spef
    file delete $build_dir/$eco_input.$corner.spef
}

write_slack_summary $report_dir/${eco_output}_before.txt \
    "flow/blumenau_chip/eco.tcl before repair, mode $flow_mode"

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
if {$eco_mode eq "shift"} {
    repair_timing -hold -hold_margin $hold_margin
} else {
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
}

write_slack_summary $report_dir/${eco_output}_repaired.txt \
    "flow/blumenau_chip/eco.tcl after repair with changed nets estimated, mode $flow_mode"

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

detailed_route \
    -output_drc $report_dir/${eco_output}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
check_antennas -report_file $report_dir/${eco_output}_antenna.rpt

save_stage $eco_output.odb
