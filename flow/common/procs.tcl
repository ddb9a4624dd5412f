# ==============================================================================
# procs.tcl
# OpenROAD procedures shared by the stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Views and databases
# ------------------------------------------------------------------------------

proc read_physical_views {} {
    global tech_lef cell_lef pad_lef bondpad_lef kit_ref macro_masters
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $pad_lef
    read_lef $bondpad_lef
    foreach master $macro_masters {
        read_lef $kit_ref/sg13g2_sram/lef/$master.lef
    }
}

# Slow for setup, fast for hold
proc read_timing_views {} {
    global corner_libs
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# A constraint that names nothing stops the stage
proc load_stage {database} {
    global build_dir flow_sdc kit_flow
    read_timing_views
    read_db $build_dir/$database
    sta::redirect_string_begin
    read_sdc $flow_sdc
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {[regexp {STA-\d+\][^\n]* not found} $messages]} {
        error "$flow_sdc names objects that do not exist"
    }
    scale_wire_rc $kit_flow/setRC.tcl
}

# The kit's wire model with its metal values scaled for each corner. Via
# resistances stay.
proc scale_wire_rc {file} {
    global wire_cap_scale wire_res_scale
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    dict for {corner cap_scale} $wire_cap_scale {
        foreach line $lines {
            if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} {
                continue
            }
            set scale [dict create -resistance $wire_res_scale -capacitance $cap_scale]
            if {[lsearch $line -via] >= 0} {
                set scale [dict create]
            }
            set command [list [lindex $line 0] -corner $corner]
            foreach word [lrange $line 1 end] {
                set option [lindex $command end]
                if {[dict exists $scale $option]} {
                    set word [expr {$word * [dict get $scale $option]}]
                }
                lappend command $word
            }
            {*}$command
        }
    }
}

proc save_stage {database} {
    global build_dir
    write_db $build_dir/$database
}

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# The database keeps a backslash before each bracket of a flattened name
proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc find_instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

# Macros of the given masters whose path matches, sorted by path
proc find_macros {pattern} {
    global macro_masters
    set found {}
    foreach inst [find_instances $pattern] {
        if {[[$inst getMaster] getName] in $macro_masters} {
            lappend found [list [plain_name $inst] $inst]
        }
    }
    if {![llength $found]} {
        error "no macro matches $pattern"
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Pad instance for a port name, or the instance itself for a supply pad
proc pad_instance {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "pad" && [[[$iterm getInst] getMaster] isPad]} {
                return [$iterm getInst]
            }
        }
        error "port $name reaches no pad"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no pad named $name"
    }
    return $inst
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Worst and total slack in ns, setup at the slow corner and hold at the fast
proc write_slack_summary {path title} {
    set channel [open $path w]
    puts $channel "# Generated by $title"
    foreach {label corner side} {setup slow max hold fast min} {
        set worst [sta::worst_slack -$side -corner $corner]
        set total [sta::total_negative_slack -$side -corner $corner]
        puts $channel [format "%-6s %-5s wns_ns %9.3f tns_ns %11.3f" $label $corner $worst $total]
    }
    close $channel
}
