# ==============================================================================
# eco.tcl
# Repair round on the routed database with extracted parasitics
# ==============================================================================

source flow/common/settings.tcl
source flow/blumenau_chip/setup.tcl
source flow/common/procs.tcl
source flow/common/clock_procs.tcl
source flow/common/clock_route.tcl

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

apply_clock_route_rules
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

# ------------------------------------------------------------------------------
# Leaf balance on the routed arrivals
# ------------------------------------------------------------------------------

# The leaves padded on the estimate spread again once routed, so the
# functional round pads every leaf whose sinks arrive more than the window
# ahead of the latest sink of clk, now on the extracted wires. On run 17's
# database the leaf buffers' inputs arrived 0.104 ns earlier routed than
# estimated at the tree stage, with a spread of 0.105 ns (one standard
# deviation), while the leaf stages below them matched within 0.009 ns.
# Padding the leaves on the global route's parasitics instead was tried in run
# 20 and not kept: they put lane 0's tree up to 0.75 ns later than the tree
# stage's estimate, and padding every leaf to that would have added 1,953
# buffers and raised the latest sink to 3.46 ns. The global route stage
# balances the ten branches instead, and this round padded 887 leaves with
# 1,396 buffers after it (run 22), against 727 with 2,008 without it (run 20).
if {$eco_mode eq "flow"} {
    set leaf_window 0.25
    set clk_roots [register_tree_roots]
    lassign [pad_early_leaves $clk_roots $leaf_window slow sg13g2_buf_4] leaves padded inserted latest
    puts [format "eco: %d of %d leaves padded with %d buffers, latest sink at %.3f ns" \
        $padded $leaves $inserted $latest]
}

# ------------------------------------------------------------------------------
# Register clock pin slew
# ------------------------------------------------------------------------------

# The tree builder can leave a few registers on a tree net far from its
# driver: five SPI registers sat 1.1 mm from their buffer and read 151 ps of
# slew at the typical corner against 150 ps (run 12). The shift round reads
# the routed slew of every register clock pin, and the pins of one net whose
# slew passes 0.17 ns at the slow corner (about 134 ps typical, since the slow
# corner read 0.192 ns there) get a leaf buffer of their own at their middle.
if {$eco_mode eq "shift"} {
    set clock_slew_target 0.17
    set slow_sinks [dict create]
    # Latch clock pins (GATE_N) count too: a scan lockup latch read 184.54 ps
    # typical on its GATE_N pin in run 15.
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */GATE_N]] {
        if {![regexp {^sg13g2_(sdf|df|dl)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $clock_slew_target} {
            dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    dict for {net pins} $slow_sinks {
        set xs {}
        set ys {}
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
            -location [list [to_microns $x] [to_microns $y]] \
            -buffer_name clock_slew -net_name clock_slew
        puts "eco: leaf buffer for [llength $pins] clock pins of $net"
    }
}

# ------------------------------------------------------------------------------
# Diodes at the macro inputs
# ------------------------------------------------------------------------------

# Location just outside a macro's halo, in front of one of its pins
proc front_of_pin {iterm} {
    global macro_halo
    set box [[$iterm getInst] getBBox]
    set reach [to_dbu [expr {$macro_halo + 2.0}]]
    lassign [$iterm getAvgXY] found x y
    set sides [list \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $reach}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $reach}]] \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $reach}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $reach}] $y]]
    return [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
}

# The SRAM abstracts end at the pins, and the macros' own wiring from a pin to
# its gate, about 40 um inside, is not in them, so neither the router nor
# sign-off's antenna check counts it. The stricter antenna deck found these
# gates up to a ratio of 251 against 200 on run 09's GDS, so each net into a
# macro gets a diode just outside the halo, in front of its first pin there.
# A diode at every pin doubled the loads of the BIST data and mask nets, and
# their fanout repair left setup at -1.05 ns into A_BIST_DIN (run 10).
if {$eco_mode eq "flow"} {
    set diodes 0
    set protected [dict create]
    set diode_master [[ord::get_db] findMaster $antenna_cell]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $macro_masters} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
                [[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK} ||
                [dict exists $protected "[$inst getName] [$net getName]"]} {
                continue
            }
            dict set protected "[$inst getName] [$net getName]" 1
            set nearest [front_of_pin $iterm]
            set diode [odb::dbInst_create $block $diode_master macro_diode_$diodes]
            $diode setLocation {*}$nearest
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr diodes
        }
    }
    global_connect
    puts "eco: $diodes diodes at macro inputs"
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# A net rerouted here can come out longer than its incremental estimate.
# At a margin of 20% one repair buffer (sg13g2_buf_1) ended at 328 fF
# against its 300 fF limit once extracted (run 09), so the margin is 40%.
# The smallest buffer is kept out of both rounds: its 300 fF limit left no
# room for a rerouted net (418.7 fF on run 10's final database). The shift
# round repairs too, on the functional round's routed wires: there, eight
# table data inputs routed 1.7 to 2.9 mm around their macro for under
# 0.3 mm of distance and came out at up to 1.554 ns of slew (run 11).
set_dont_use sg13g2_buf_1
repair_design -slew_margin 20 -cap_margin 40

# The resizer left those eight inputs as they were, so each macro input
# whose routed slew passes 0.40 ns gets a buffer in front of its pin. The long
# wire then ends at a cell input, and the pin sees a short net. The target is
# two thirds of the macros' 0.595 ns limit at the slow corner, since their
# limit at the fast corner is 0.38 ns and a slew that the driver sets falls
# less there (0.484 ns slow, 0.380 ns fast at a sine/cosine table input).
set macro_slew_target 0.40
set buffered 0
foreach master $macro_masters {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *]] {
        if {[get_property $pin direction] ne "input" ||
            [get_property $pin lib_pin_name] in {A_CLK A_BIST_CLK}} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $macro_slew_target} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [front_of_pin $iterm] x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
            -location [list [to_microns $x] [to_microns $y]] \
            -buffer_name macro_input -net_name macro_input
        puts [format "eco: buffer in front of %s at %.3f ns" [get_full_name $pin] $slew]
        incr buffered
    }
}
puts "eco: $buffered macro inputs buffered"

if {$eco_mode eq "shift"} {
    repair_timing -hold -hold_margin $hold_margin

    # Scan data inputs that the repair leaves short get a delay cell each.
    # The resizer stopped at -0.18 ns on such pins in run 11 with no move
    # tried, and a delay in front of SCD lengthens only shift paths.
    set delayed 0
    for {set round 0} {$round < 4} {incr round} {
        set pins {}
        foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 10000 \
                          -endpoint_path_count 1 -slack_max [expr {$hold_margin / 2.0}]] {
            set pin [get_property $path endpoint]
            if {[get_property $pin lib_pin_name] eq "SCD"} {
                lappend pins $pin
            }
        }
        if {[llength $pins] == 0} {
            break
        }
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
                -location [list [to_microns $x] [to_microns $y]] \
                -buffer_name scan_delay -net_name scan_delay
            incr delayed
        }
    }
    puts "eco: $delayed delay cells at scan data inputs"
} else {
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
puts "eco: [apply_clock_route_rules] clock branch nets"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Route the changes
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement

# A detailed route takes about 20 minutes even for a few nets, so a round
# that changed nothing keeps the routing as it stands
if {$rerouted} {
    detailed_route \
        -output_drc $report_dir/${eco_output}_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
} else {
    puts "eco: no net changed, so the routing stands"
}
check_antennas -report_file $report_dir/${eco_output}_antenna.rpt

save_stage $eco_output.odb
