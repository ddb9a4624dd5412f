# ==============================================================================
# clock_route.tcl
# Clock wire layers, rule and estimate
# ==============================================================================

# The clock nets between tree cells route on Metal4 and Metal5 at twice the
# minimum width and spacing. Leaf nets, which reach register and macro clock
# pins, route with the signals.
set clock_layer_bottom Metal4
set clock_layer_top    Metal5
set clock_rule_name    clock_wide

# ------------------------------------------------------------------------------
# Estimate
# ------------------------------------------------------------------------------

# The tree is built and balanced on the clock wire model, which takes the mean
# of the two layers' values with the resistance halved for the double width
# and the capacitance kept, since the wider spacing takes off about what the
# width adds. Each corner gets the flow's metal scaling.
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
    set resistance  [expr {([tcl::mathop::+ {*}$resistances] / 2.0) / 2.0 * $wire_res_scale}]
    set capacitance [expr {[tcl::mathop::+ {*}$capacitances] / 2.0}]
    dict for {corner cap_scale} $wire_cap_scale {
        set_wire_rc -clock -corner $corner -resistance $resistance \
            -capacitance [expr {$capacitance * $cap_scale}]
    }
}

# ------------------------------------------------------------------------------
# Routing rule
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
    foreach root $roots {
        lappend nets {*}[clock_network_nets $root]
    }
    return [lsort -unique $nets]
}

# A net is a branch when every load is a tree cell's clock input. Antenna
# diodes do not count: one that global routing put on a branch took the wide
# rule off the net, whose 750 um then routed at minimum width, and shift hold
# missed by up to 0.23 ns at the fast corner behind it (run 11).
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

# Clock nets are typed as clocks, so that the router gives the branch nets
# the clock layers, and each branch net gets the wide rule. Returns the
# number of branch nets.
proc apply_clock_route_rules {} {
    global route_layer_bottom signal_layer_top clock_layer_bottom clock_layer_top clock_rule_name
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]

    set_routing_layers -signal $route_layer_bottom-$signal_layer_top \
        -clock $clock_layer_bottom-$clock_layer_top

    set rule [$block findNonDefaultRule $clock_rule_name]
    if {$rule eq "NULL"} {
        set widths {}
        set spacings {}
        foreach name [list $clock_layer_bottom $clock_layer_top] {
            set layer [$tech findLayer $name]
            lappend widths $name [to_microns [expr {2 * [$layer getWidth]}]]
            lappend spacings $name [to_microns [expr {2 * [$layer getSpacing]}]]
        }
        create_ndr -name $clock_rule_name -width $widths -spacing $spacings
        set rule [$block findNonDefaultRule $clock_rule_name]
    }

    set branches 0
    foreach net [clock_tree_nets] {
        $net setSigType CLOCK
        if {[is_branch_net $net]} {
            $net setNonDefaultRule $rule
            incr branches
        } else {
            $net setNonDefaultRule NULL
        }
    }
    return $branches
}
