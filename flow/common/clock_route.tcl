# ==============================================================================
# clock_route.tcl
# Clock wire layers and estimate
# ==============================================================================

# The clock nets between tree cells route on Metal4 and Metal5 at the
# default width and spacing. Leaf nets, which reach register and macro clock
# pins, route with the signals.
#
# Until run 19 the branch nets had a non-default rule at twice the width and
# spacing. The repair rounds could not keep its wires: the detailed router
# refused routed wires of wide-rule nets that it had not routed in the same
# session (DRT-0206, run 10), so each round routed every branch net again, and
# the incremental global route of those nets stopped on FastRoute's 3D maze
# (GRT-0183, heap underflow) in runs 18 and 19. Without the rule a round
# routes only the nets that it changed.
set clock_layer_bottom Metal4
set clock_layer_top    Metal5

# ------------------------------------------------------------------------------
# Estimate
# ------------------------------------------------------------------------------

# The tree is built on the clock wire model, the mean of the two clock
# layers' values. Each corner gets the flow's metal scaling.
proc clock_wire_model {} {
    global kit_flow wire_cap_scale wire_res_scale clock_layer_bottom clock_layer_top
    set channel [open $kit_flow/setRC.tcl]
    set text [read $channel]
    close $channel
    set resistances {}
    set capacitances {}
    foreach layer [list $clock_layer_bottom $clock_layer_top] {
        if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $text \
                -> resistance capacitance]} {
            error "the kit's wire model gives no values for $layer"
        }
        lappend resistances $resistance
        lappend capacitances $capacitance
    }
    set resistance  [expr {[tcl::mathop::+ {*}$resistances] / 2.0 * $wire_res_scale}]
    set capacitance [expr {[tcl::mathop::+ {*}$capacitances] / 2.0}]
    dict for {corner cap_scale} $wire_cap_scale {
        set_wire_rc -clock -corner $corner -resistance $resistance \
            -capacitance [expr {$capacitance * $cap_scale}]
    }
}

# ------------------------------------------------------------------------------
# Clock net type
# ------------------------------------------------------------------------------

# Nets below the clock pads, through buffers, inverters, gates and muxes
proc clock_tree_nets {} {
    set roots {}
    foreach port {clk spi_sck jtag_tck} {
        set net [[[pad_instance $port] findITerm p2c] getNet]
        if {$net ne "NULL"} {
            lappend roots $net
        }
    }
    set nets {}
    set seen [dict create]
    foreach root $roots {
        foreach net [clock_network_nets $root] {
            if {![dict exists $seen [$net getName]]} {
                dict set seen [$net getName] 1
                lappend nets $net
            }
        }
    }
    return $nets
}

# A net is a branch when every load is a tree cell's clock input. Antenna
# diodes do not count.
proc is_branch_net {net} {
    global antenna_cell
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {$master eq $antenna_cell} {
            continue
        }
        incr loads
        if {![regexp {^sg13g2_(buf_\d+|inv_\d+|mux2_\d+|slgcp_\d+)$} $master]} {
            return 0
        }
    }
    return [expr {$loads > 0}]
}

# Clock nets are typed as clocks, so that the global router gives the branch
# nets the clock layers; leaf nets take the signal layers. No net keeps a
# non-default rule. Returns the number of branch nets.
proc apply_clock_route_rules {} {
    global route_layer_bottom signal_layer_top clock_layer_bottom clock_layer_top

    set_routing_layers -signal $route_layer_bottom-$signal_layer_top \
        -clock $clock_layer_bottom-$clock_layer_top

    set branches 0
    foreach net [clock_tree_nets] {
        $net setSigType CLOCK
        $net setNonDefaultRule NULL
        if {[is_branch_net $net]} {
            incr branches
        }
    }
    return $branches
}
