# ==============================================================================
# clock_procs.tcl
# Clock tree construction and measurement procedures
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

proc is_clock_buffer {inst} {
    return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Mean pin position in database units
proc centroid {iterms} {
    set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc timing_pin {iterm} {
    return [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
}

# Nets below a root net, through buffers only
proc buffered_tree_nets {root_net} {
    set nets [list $root_net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_clock_buffer $inst]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    return $nets
}

# Inputs below a root net that are not buffers
proc buffered_tree_sinks {root_net} {
    set sinks {}
    foreach net [buffered_tree_nets $root_net] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_clock_buffer [$iterm getInst]]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc is_leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_clock_buffer [$iterm getInst]]} {
            return 0
        }
    }
    return 1
}

# Every net that carries a clock below a root net
proc clock_network_nets {root_net} {
    set nets [list $root_net]
    set seen [dict create [$root_net getName] 1]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![is_clock_buffer $inst] && ![regexp {_(inv|mux2|slgcp)_} $master]} {
                continue
            }
            foreach output [$inst getITerms] {
                set net [$output getNet]
                if {[$output isOutputSignal] && $net ne "NULL" && ![dict exists $seen [$net getName]]} {
                    dict set seen [$net getName] 1
                    lappend nets $net
                }
            }
        }
    }
    return $nets
}

# The gate, mux, inverter or pad above a sink's buffers
proc clock_branch {iterm} {
    while {1} {
        set inst [[[$iterm getNet] getFirstOutput] getInst]
        if {![is_clock_buffer $inst]} {
            return $inst
        }
        set iterm [$inst findITerm A]
    }
}

proc clock_sink_kind {iterm branch} {
    global macro_masters lockup_latch_cell
    set master [[[$iterm getInst] getMaster] getName]
    set branch_master [[$branch getMaster] getName]
    if {$master in $macro_masters} {
        return sram
    }
    if {$master eq $lockup_latch_cell} {
        return latch
    }
    if {[regexp {_inv_} $branch_master]} {
        return inverted
    }
    if {[regexp {_slgcp_} $branch_master]} {
        return gated
    }
    switch -glob -- [plain_name $branch] {
        *u_sck_mux* {return spi}
        *u_tck_mux* {return tap}
        u_pad_clk   {return register}
    }
    return pad
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# A point in database units moved up or down out of any macro and its halo,
# whichever way is shorter
proc outside_macros {x y halo} {
    set margin [to_dbu $halo]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set bottom [expr {[$box yMin] - $margin}]
        set top    [expr {[$box yMax] + $margin}]
        if {$x < [$box xMin] - $margin || $x > [$box xMax] + $margin || $y < $bottom || $y > $top} {
            continue
        }
        set core [[ord::get_db_block] getCoreArea]
        if {($y - $bottom < $top - $y && $bottom > [$core yMin]) || $top >= [$core yMax]} {
            set y [expr {$bottom - [to_dbu 1.0]}]
        } else {
            set y [expr {$top + [to_dbu 1.0]}]
        }
    }
    return [list $x $y]
}

# Points in microns from one end to the other, at most spacing apart
proc trunk_points {from to spacing halo} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set count [expr {max(1, int(ceil($length / $spacing)))}]
    set points {}
    for {set index 0} {$index <= $count} {incr index} {
        set share [expr {double($index) / $count}]
        set point [outside_macros [expr {round($x0 + $share * ($x1 - $x0))}] \
            [expr {round($y0 + $share * ($y1 - $y0))}] $halo]
        lappend points [lmap value $point {to_microns $value}]
    }
    return $points
}

# The tree builder skips a net whose driver is a buffer that a timing tool
# inserted (CTS-0105), so buffers placed by hand are marked as netlist cells.
proc mark_as_netlist {instances} {
    foreach inst $instances {
        [sta::sta_to_db_inst $inst] setSourceType NETLIST
    }
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# Timing pins of the macros' clocks
proc macro_clock_pins {} {
    global macro_masters
    set pins {}
    foreach master $macro_masters {
        foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin lib_pin_name] in {A_CLK A_BIST_CLK}} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}

# Hangs a macro's clock pins on a buffer of their own, a copy of the nearest
# leaf buffer of the tree and fed from the same net. The pins then see as
# many buffers as the registers around them.
proc hang_macro_clock {macro pin_names tree_nets halo} {
    lassign [[$macro findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y

    set best {}
    foreach net $tree_nets {
        if {![is_leaf_net $net]} {
            continue
        }
        set leaf [[$net getFirstOutput] getInst]
        set parent [[$leaf findITerm A] getNet]
        if {[load_count $parent] >= 8} {
            continue
        }
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $leaf $parent]
        }
    }
    if {![llength $best]} {
        error "no leaf of the tree can take [plain_name $macro]"
    }
    lassign $best distance leaf parent

    # Just outside the halo, off the edge that holds the pin
    set box [$macro getBBox]
    set margin [to_dbu $halo]
    set edge [to_dbu 1.0]
    set x $pin_x
    set y $pin_y
    if {$pin_y - [$box yMin] < $edge} {
        set y [expr {[$box yMin] - $margin}]
    } elseif {[$box yMax] - $pin_y < $edge} {
        set y [expr {[$box yMax] + $margin}]
    } elseif {$pin_x - [$box xMin] < $edge} {
        set x [expr {[$box xMin] - $margin}]
    } else {
        set x [expr {[$box xMax] + $margin}]
    }

    set load_pins {}
    foreach name $pin_names {
        set pin [timing_pin [$macro findITerm $name]]
        connect_pin [get_nets [plain_name $parent]] $pin
        lappend load_pins $pin
    }

    # insert_buffer refuses to start while a net edited outside the resizer
    # has stale parasitics (EST-0104)
    estimate_parasitics -placement
    return [insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins $load_pins \
        -location [list [to_microns $x] [to_microns $y]] -buffer_name clock_macro]
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Late clock arrival in ns at a pin's rising edge for one corner, as
# {clock latency}, with the clock's falling edge time taken off where the
# pin is behind an inverter
proc clock_arrival {pin corner} {
    # Asking for the property brings the arrivals at the pin up to date
    get_property $pin arrival_max_rise

    set found {}
    set pattern "^\\d+ $corner \\^max (\\S+) (\\^|v) \\(clock prop\\)"
    set vertex [lindex [$pin vertices] 0]
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
        set path [$iterator next]
        if {![regexp $pattern [$path tag] -> clock edge]} {
            continue
        }
        set latency [expr {[$path arrival] * 1e9}]
        if {$edge eq "v"} {
            set latency [expr {$latency - [get_property [get_clocks $clock] period] / 2.0}]
        }
        if {![llength $found] || $latency > [lindex $found 1]} {
            set found [list $clock $latency]
        }
    }
    $iterator finish
    return $found
}

proc arrival_midrange {pins corner} {
    set values [lmap pin $pins {lindex [clock_arrival $pin $corner] 1}]
    return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

# Delay from a branch cell's clock input to the middle of its sinks' arrivals.
# A test clock mux passes clk only in scan mode, so its branch is measured
# from the input that carries the clock of its sinks now.
proc branch_delay {clock_pin corner} {
    set inst [$clock_pin getInst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    set sinks [lmap iterm [buffered_tree_sinks $output] {timing_pin $iterm}]
    set sink_clock [lindex [clock_arrival [lindex $sinks 0] $corner] 0]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [clock_arrival [timing_pin $iterm] $corner] clock latency
        if {$clock eq $sink_clock} {
            return [expr {[arrival_midrange $sinks $corner] - $latency}]
        }
    }
    error "no input of [plain_name $inst] carries $sink_clock"
}

proc branch_midrange {clock_pin corner} {
    set arrival [lindex [clock_arrival [timing_pin $clock_pin] $corner] 1]
    return [expr {$arrival + [branch_delay $clock_pin $corner]}]
}

# Buffers in front of a branch cell's clock input until the middle of its
# sinks' arrivals meets the target
proc balance_branch {clock_pin target corner buffer_cell} {
    set branch_delay [branch_delay $clock_pin $corner]
    set pin [timing_pin $clock_pin]
    lassign [[$clock_pin getInst] getLocation] x y
    set location [list [to_microns $x] [to_microns $y]]
    set step 0.1
    set count 0
    while {1} {
        set arrival [lindex [clock_arrival $pin $corner] 1]
        set shortfall [expr {$target - $arrival - $branch_delay}]
        if {$shortfall < $step / 2.0} {
            break
        }
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location \
            -buffer_name clock_delay
        set step [expr {[lindex [clock_arrival $pin $corner] 1] - $arrival}]
        incr count
    }
    return $count
}

# Buffers in front of each leaf buffer below the root nets whose sinks arrive
# more than the window ahead of the latest of them, until its earliest sink
# enters the window or its latest sink would pass the latest of all
proc pad_early_leaves {root_nets window corner buffer_cell} {
    set leaves {}
    foreach root $root_nets {
        foreach net [buffered_tree_nets $root] {
            set driver [[$net getFirstOutput] getInst]
            if {![is_clock_buffer $driver]} {
                continue
            }
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![is_clock_buffer [$iterm getInst]]} {
                    lappend sinks [timing_pin $iterm]
                }
            }
            if {[llength $sinks]} {
                lappend leaves [list $driver $sinks]
            }
        }
    }
    set latest 0.0
    foreach leaf $leaves {
        foreach pin [lindex $leaf 1] {
            set latest [expr {max($latest, [lindex [clock_arrival $pin $corner] 1])}]
        }
    }

    set padded 0
    set inserted 0
    foreach leaf $leaves {
        lassign $leaf driver sinks
        set input [timing_pin [$driver findITerm A]]
        lassign [$driver getLocation] x y
        set location [list [to_microns $x] [to_microns $y]]
        set count 0
        set step 0.08
        while {1} {
            set arrivals [lmap pin $sinks {lindex [clock_arrival $pin $corner] 1}]
            set early [expr {$latest - $window - [tcl::mathfunc::min {*}$arrivals]}]
            set room  [expr {$latest - [tcl::mathfunc::max {*}$arrivals]}]
            if {$early <= 0.0 || $room < $step || $count >= 8} {
                break
            }
            insert_buffer -buffer_cell $buffer_cell -load_pins $input -location $location \
                -buffer_name clock_pad
            set step [expr {[tcl::mathfunc::max {*}[lmap pin $sinks {lindex [clock_arrival $pin $corner] 1}]] \
                - [tcl::mathfunc::max {*}$arrivals]}]
            incr count
        }
        if {$count} {
            incr padded
            incr inserted $count
        }
    }
    return [list [llength $leaves] $padded $inserted $latest]
}

# Root nets of the register tree of clk: the quadrant buffers' outputs and
# the lane clock gates' outputs
proc register_tree_roots {} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match clock_quadrant* [$inst getName]] && [is_clock_buffer $inst]} {
            lappend roots [[$inst findITerm X] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            lappend roots [[$inst findITerm GCLK] getNet]
        }
    }
    if {[llength $roots] != 8} {
        error "[llength $roots] register tree roots found, 8 expected"
    }
    return $roots
}

# Clock inputs of the branch cells below the trunk of clk: the quadrant
# buffers, the lane clock gates and the test clock muxes
proc clk_branch_pins {} {
    set clk_nets [dict create]
    foreach net [clock_network_nets [[[pad_instance clk] findITerm p2c] getNet]] {
        dict set clk_nets [$net getName] 1
    }
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match clock_quadrant* [$inst getName]] && [is_clock_buffer $inst]} {
            set names A
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set names CLK
        } elseif {[string match sg13g2_mux2_* $master]} {
            set names {A0 A1}
        } else {
            continue
        }
        foreach name $names {
            set net [[$inst findITerm $name] getNet]
            if {$net ne "NULL" && [dict exists $clk_nets [$net getName]]} {
                lappend pins [$inst findITerm $name]
            }
        }
    }
    if {[llength $pins] != 10} {
        error "[llength $pins] branch clock pins found below clk, 10 expected"
    }
    return $pins
}

# Moves sinks that the tree builder left on a branch net, up to hundreds of
# um from its buffer, behind a leaf buffer of their own, so that they sit as
# deep as the sinks of the leaves beside them
proc gather_branch_sinks {net buffer_cell} {
    set sinks {}
    set branches 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_clock_buffer [$iterm getInst]]} {
            incr branches
        } else {
            lappend sinks $iterm
        }
    }
    if {!$branches || ![llength $sinks]} {
        return 0
    }

    # Sinks left on one branch can lie far apart. A single gather buffer at
    # their centroid gave 195 ps of clock slew at the typical corner (run 08),
    # so each group within 100 um and of at most eight sinks gets its own.
    foreach group [split_by_extent $sinks [to_dbu 100] 8] {
        lassign [centroid $group] x y
        insert_buffer -buffer_cell $buffer_cell -load_pins [lmap iterm $group {timing_pin $iterm}] \
            -location [list [to_microns $x] [to_microns $y]] -buffer_name clock_gather
    }
    return [llength $sinks]
}

# Halves a set of pins along its longer side until each part spans at most
# the extent and holds at most the count
proc split_by_extent {iterms extent count} {
    set pending [list $iterms]
    set groups {}
    while {[llength $pending]} {
        set group [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set points [lmap iterm $group {
            lassign [$iterm getAvgXY] found x y
            list $iterm $x $y
        }]
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $group] == 1 || (max($width, $height) <= $extent && [llength $group] <= $count)} {
            lappend groups $group
            continue
        }
        set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
        set middle [expr {[llength $sorted] / 2}]
        lappend pending [lmap point [lrange $sorted 0 [expr {$middle - 1}]] {lindex $point 0}] \
            [lmap point [lrange $sorted $middle end] {lindex $point 0}]
    }
    return $groups
}

# Splits the loads of a clock net that exceed the fanout limit into groups
# of at most that many, each behind a copy of the net's driver, so that every
# load gains the same stage. The tree builder leaves up to 32 loads on the
# root of a small tree.
proc limit_clock_fanout {net limit} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] <= $limit} {
        return 0
    }
    if {[llength $loads] > $limit * $limit} {
        error "[plain_name $net] has [llength $loads] loads, too many for one split"
    }
    set master [[[[$net getFirstOutput] getInst] getMaster] getName]
    set groups [list $loads]
    while {[llength [lindex $groups 0]] > $limit} {
        set halves {}
        foreach group $groups {
            set xs [lmap load $group {lindex $load 1}]
            set ys [lmap load $group {lindex $load 2}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set sorted [lsort -integer -index $axis $group]
            set middle [expr {([llength $sorted] + 1) / 2}]
            lappend halves [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
        }
        set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $halves]
    }
    foreach group $groups {
        lassign [centroid [lmap load $group {lindex $load 0}]] x y
        insert_buffer -buffer_cell $master -load_pins [lmap load $group {timing_pin [lindex $load 0]}] \
            -location [list [to_microns $x] [to_microns $y]] -buffer_name clock_split
    }
    return [llength $groups]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Arrivals by sink kind at one corner, the skew over the rising-edge sinks of
# clk, the worst clock-pin slew, and the buffers and fanout of the clock nets
proc write_clock_arrivals {path title corner clock_ports} {
    global macro_masters
    set arrivals [dict create]
    set slews    [dict create]
    set sinks [macro_clock_pins]
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
            lappend sinks $pin
        }
    }
    foreach pin $sinks {
        set iterm [sta::sta_to_db_pin $pin]
        set kind [clock_sink_kind $iterm [clock_branch $iterm]]
        lassign [clock_arrival $pin $corner] clock latency
        if {$clock eq ""} {
            error "no clock arrives at [get_full_name $pin]"
        }
        dict lappend arrivals $kind [list $clock $latency]
        dict lappend slews $kind [get_property $pin slew_max]
    }

    set channel [open $path w]
    puts $channel "# Generated by $title"
    puts $channel "# Late clock arrival in ns from the clock port at the $corner corner"
    puts $channel "# Worst clock-pin slew in ps over the corners loaded"
    puts $channel [format "%-9s %-11s %6s %9s %9s %9s" kind clock sinks min max slew]
    set skew_arrivals {}
    foreach kind [lsort [dict keys $arrivals]] {
        set entries [dict get $arrivals $kind]
        set clocks [lsort -unique [lmap entry $entries {lindex $entry 0}]]
        set values [lmap entry $entries {lindex $entry 1}]
        puts $channel [format "%-9s %-11s %6d %9.3f %9.3f %9.1f" $kind [join $clocks ,] \
            [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {1000.0 * [tcl::mathfunc::max {*}[dict get $slews $kind]]}]]
        foreach entry $entries {
            if {[lindex $entry 0] eq "clk" && $kind ne "inverted"} {
                lappend skew_arrivals [lindex $entry 1]
            }
        }
    }
    set skew [expr {[tcl::mathfunc::max {*}$skew_arrivals] - [tcl::mathfunc::min {*}$skew_arrivals]}]
    puts $channel [format "skew_ns %.3f over %d rising-edge sinks of clk" $skew [llength $skew_arrivals]]

    set buffers 0
    set area 0.0
    set fanout 0
    foreach port $clock_ports {
        foreach net [clock_network_nets [[[pad_instance $port] findITerm p2c] getNet]] {
            set fanout [expr {max($fanout, [load_count $net])}]
            set inst [[$net getFirstOutput] getInst]
            if {[is_clock_buffer $inst]} {
                incr buffers
                set master [$inst getMaster]
                set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
            }
        }
    }
    puts $channel [format "clock_buffers %d area_um2 %.0f largest_fanout %d" $buffers $area $fanout]
    close $channel
}
