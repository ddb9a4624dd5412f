# ==============================================================================
# antenna_procs.tcl
# Diodes for the antenna violations that the repair rounds leave
# ==============================================================================

# Net and gate pin of each pin over the ratio in a check_antennas report, in
# the order of the report
proc violating_pins {report} {
    set pins {}
    set net ""
    set pin ""
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *VIOLATED* $line]} {
            if {$pin eq ""} {
                error "$report: a violation outside a pin's section, on net $net"
            }
            if {[lsearch -exact $pins [list $net $pin]] < 0} {
                lappend pins [list $net $pin]
            }
        }
    }
    close $channel
    return $pins
}

# Each pin that the report names over the ratio gets a diode of its own beside
# its cell. The new diodes are legalized, and their nets and the nets of every
# cell that legalization moves are routed again. Returns the number of diodes.
proc diode_remaining_antennas {report} {
    global antenna_cell filler_cells report_dir
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster $antenna_cell]
    set pins [violating_pins $report]
    if {![llength $pins]} {
        error "$report names no pin over the ratio"
    }

    remove_fillers
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] "[$inst getLocation] [$inst getOrient]"
    }
    global_route -start_incremental

    set count 0
    foreach entry $pins {
        lassign $entry net_name pin_name
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
            error "$report names $pin_name on $net_name, which the database does not hold"
        }
        set diode [odb::dbInst_create $block $diode_master antenna_left_$count]
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr count
    }
    detailed_placement

    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] &&
            [dict get $places $name] eq "[$inst getLocation] [$inst getOrient]"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "antenna: $count diodes beside gates left over the ratio, [dict size $nets] nets routed again"
    global_connect
    global_route -end_incremental

    filler_placement $filler_cells
    global_connect
    detailed_route \
        -output_drc $report_dir/eco_drc_left.rpt \
        -droute_end_iter 64 \
        -verbose 1
    return $count
}
