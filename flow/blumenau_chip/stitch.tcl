# ==============================================================================
# stitch.tcl
# Scan chains stitched in placement order with lockup latches
# ==============================================================================

source flow/common/settings.tcl
source flow/blumenau_chip/setup.tcl
source flow/common/procs.tcl

set_thread_count $thread_count

load_stage 3_2_place.odb
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------------------

# Net driver as an instance terminal, or the port name for a top-level input
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
    }
    error "net [plain_name $net] has no driver"
}

# The clock tree that a clock pin hangs on and its polarity there. A tree
# ends at a clock mux or at the clock pad. Clock gates, buffers and inverters
# belong to the tree above them.
proc clock_root {clock_pin} {
    set inverted 0
    set net [$clock_pin getNet]
    while 1 {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return [list $driver $inverted]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isPad]} {
            return [list [plain_name $inst] $inverted]
        }
        switch -glob $master {
            sg13g2_mux2_* {
                return [list [plain_name $inst] $inverted]
            }
            sg13g2_slgcp_* {
                set net [[$inst findITerm CLK] getNet]
            }
            sg13g2_inv_* {
                set inverted [expr {!$inverted}]
                set net [[$inst findITerm A] getNet]
            }
            sg13g2_buf_* {
                set net [[$inst findITerm A] getNet]
            }
            default {
                error "unexpected $master [plain_name $inst] on a clock path"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Chains run in serpentine bands of this height, in um
set scan_band_height 40.0

set core [$block getCoreArea]
set core_y0 [$core yMin]
set band_height [to_dbu $scan_band_height]

set flops {}
set domain_of [dict create]
set domain_size [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set name [plain_name $inst]
    if {$name eq $scan_mode_register} {
        continue
    }
    set domain [clock_root [$inst findITerm CLK]]
    dict set domain_of $name $domain
    dict incr domain_size $domain
    lassign [$inst getLocation] x y
    set band [expr {($y - $core_y0) / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $key $name $inst]
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# One serpentine over the core, band by band from the south. The flops of
# every smaller clock tree are kept together where the serpentine first meets
# them, so that each such tree costs two crossings.
set serpentine [lsort -integer -index 1 $flops]
set serpentine [lsort -integer -index 0 $serpentine]

set main_domain [lindex [lsort -integer -decreasing -stride 2 -index 1 $domain_size] 0]
set members [dict create]
foreach entry $serpentine {
    dict lappend members [dict get $domain_of [lindex $entry 2]] [lindex $entry 3]
}

set order {}
set placed_domains [list $main_domain]
foreach entry $serpentine {
    set domain [dict get $domain_of [lindex $entry 2]]
    if {$domain eq $main_domain} {
        lappend order [lindex $entry 3]
    } elseif {$domain ni $placed_domains} {
        lappend placed_domains $domain
        lappend order {*}[dict get $members $domain]
    }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Lengths differ by at most one. A chain never ends on the first stage of a
# synchronizer, since its output would then reach a pad in test mode.
set flop_count [llength $order]
set base_length [expr {$flop_count / $scan_chain_count}]
set longer [expr {$flop_count % $scan_chain_count}]

set synchronizer_first_stage *.meta_q*

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$base_length + ($chain < $longer)}]
    set members_of_chain [lrange $order $start [expr {$start + $length - 1}]]
    set last [lindex $members_of_chain end]
    if {[string match $synchronizer_first_stage [plain_name $last]]} {
        set members_of_chain [lreplace $members_of_chain end-1 end \
            $last [lindex $members_of_chain end-1]]
    }
    lappend chains $members_of_chain
    incr start $length
}

# A lockup latch (open while the launching clock pin is low) holds the
# launched bit for half a cycle, so a later capture clock still takes the old
# bit. A falling-edge launch into a rising-edge capture already has that half
# cycle and needs none.
proc needs_lockup {from_domain to_domain} {
    if {$from_domain eq $to_domain} {
        return 0
    }
    lassign $from_domain from_root from_inverted
    lassign $to_domain to_root to_inverted
    return [expr {!($from_inverted && !$to_inverted)}]
}

# Nor does a lockup latch take its input from the first stage of a
# synchronizer, since that stage must feed its second stage alone (a scan data
# pin of the next flop is no load in function mode, a latch input is). Such a
# stage changes place with the flop before it, of its own clock.
proc synchronizer_stage {inst} {
    global synchronizer_first_stage
    return [string match $synchronizer_first_stage [plain_name $inst]]
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members_of_chain [lindex $chains $chain]
    for {set k 0} {$k < [llength $members_of_chain] - 1} {incr k} {
        set here [lindex $members_of_chain $k]
        set next [lindex $members_of_chain [expr {$k + 1}]]
        set domain [dict get $domain_of [plain_name $here]]
        if {![synchronizer_stage $here]
            || ![needs_lockup $domain [dict get $domain_of [plain_name $next]]]} {
            continue
        }
        set before [lindex $members_of_chain [expr {$k - 1}]]
        if {$k == 0 || [synchronizer_stage $before]
            || [dict get $domain_of [plain_name $before]] ne $domain} {
            error "chain $chain: [plain_name $here] would feed a lockup latch"
        }
        set members_of_chain [lreplace $members_of_chain [expr {$k - 1}] $k $here $before]
        puts "stitch: chain $chain, [plain_name $here] moved one place ahead of a lockup latch"
    }
    lset chains $chain $members_of_chain
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc tie_cell_beside {inst cell name} {
    lassign $cell master_name pin
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set tie [odb::dbInst_create $block $master $name]
    lassign [$inst getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm $pin] connect $net
    return $net
}

set scan_in_port    {adc_data[%d]}
set scan_out_port   {gate_out[%d]}
set scan_end_buffer {^u_core\.g_scan_out\[%d\]\.u_buf\.u_cell$}

set latch_master [[ord::get_db] findMaster $lockup_latch_cell]
set latch_count 0
set definitions {}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_in  [format $scan_in_port $chain]
    set scan_out [format $scan_out_port $chain]
    set net [[[pad_instance $scan_in] findITerm p2c] getNet]
    set elements {}
    set previous ""
    foreach inst [lindex $chains $chain] {
        if {$previous ne ""} {
            set from [dict get $domain_of [plain_name $previous]]
            set to   [dict get $domain_of [plain_name $inst]]
            if {[needs_lockup $from $to]} {
                set name "scan_lockup_$latch_count"
                set latch [odb::dbInst_create $block $latch_master $name]
                lassign [$previous getLocation] x0 y0
                lassign [$inst getLocation] x1 y1
                $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
                $latch setPlacementStatus PLACED
                [$latch findITerm D] connect $net
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm RESET_B] connect [tie_cell_beside $latch $tie_high_cell "${name}_tie"]
                set net [output_net $latch Q]
                lappend elements [list latch $name]
                incr latch_count
            }
        }
        [$inst findITerm SCD] connect $net
        lappend elements [list flop [plain_name $inst]]
        set net [output_net $inst Q]
        set previous $inst
    }

    # The chain-end buffer leaves its tie cell for the last element
    set end_buffer [find_instances [format $scan_end_buffer $chain]]
    if {[llength $end_buffer] != 1} {
        error "expected one chain-end buffer for chain $chain, found [llength $end_buffer]"
    }
    set end_input [$end_buffer findITerm A]
    set tie_net [$end_input getNet]
    $end_input disconnect
    $end_input connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    lappend definitions [list $chain $scan_in $scan_out $elements]
}

# ------------------------------------------------------------------------------
# Legal placement and repair
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Chain definitions
# ------------------------------------------------------------------------------

set channel [open $report_dir/scan_chains.txt w]
puts $channel "# Generated by flow/blumenau_chip/stitch.tcl"
foreach definition $definitions {
    lassign $definition chain scan_in scan_out elements
    set flop_total  [llength [lsearch -all -index 0 $elements flop]]
    set latch_total [llength [lsearch -all -index 0 $elements latch]]
    puts $channel "chain $chain in $scan_in out $scan_out flops $flop_total latches $latch_total"
}
foreach definition $definitions {
    lassign $definition chain scan_in scan_out elements
    set position 0
    foreach element $elements {
        puts $channel "element $chain $position [lindex $element 0] [lindex $element 1]"
        incr position
    }
}
close $channel

set channel [open $report_dir/scan_domains.txt w]
puts $channel "# Generated by flow/blumenau_chip/stitch.tcl"
puts $channel [format "%-40s %-8s %s" root inverted flops]
dict for {domain size} $domain_size {
    puts $channel [format "%-40s %-8s %d" {*}$domain $size]
}
puts $channel "lockup_latches $latch_count"
close $channel

# ------------------------------------------------------------------------------
# Flow checks
# ------------------------------------------------------------------------------

# Every supply shape must reach the grid, and no endpoint may be left
# unconstrained.
check_power_grid -net VDD
check_power_grid -net VSS

sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]

set findings {}
foreach line [split $setup_text \n] {
    if {[regexp {^\s+\S} $line]} {
        lappend findings [string trim $line]
    }
}
set channel [open $report_dir/place_checks.txt w]
puts $channel "# Generated by flow/blumenau_chip/stitch.tcl from check_setup, mode $flow_mode"
puts $channel "findings [llength $findings]"
puts $channel $setup_text
close $channel
if {[llength $findings]} {
    error "check_setup reports [llength $findings] pins, see $report_dir/place_checks.txt"
}

set timing_report $report_dir/stitch_timing.txt
report_checks -corner slow -path_delay max -group_path_count 10 > $timing_report
report_checks -corner fast -path_delay min -group_path_count 5 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
write_slack_summary $report_dir/stitch_summary.txt "flow/blumenau_chip/stitch.tcl, mode $flow_mode"
report_design_area >> $report_dir/stitch_summary.txt

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# Tie cells made at the floorplan can take the name of an existing net, which
# a Verilog netlist cannot hold. Such instances get a suffix.
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
    }
}

save_stage 3_place.odb
