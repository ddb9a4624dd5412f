# ==============================================================================
# floorplan.tcl
# Die, pad ring, macros and lane bands
# ==============================================================================

source flow/common/settings.tcl
source flow/blumenau_chip/setup.tcl
source flow/common/procs.tcl

set_thread_count $thread_count

read_timing_views
read_db $build_dir/2_1_scan.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Areas from the netlist
# ------------------------------------------------------------------------------

proc master_area {inst} {
    set master [$inst getMaster]
    return [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

set cell_area  0.0
set macro_area 0.0
set lane_area  [dict create]
set west_area  0.0
foreach inst [$block getInsts] {
    if {[regexp $lane_pattern [plain_name $inst] -> lane]} {
        dict set lane_area $lane 0.0
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master getType] eq "COVER"} {
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $inst]}]
        continue
    }
    set area [master_area $inst]
    set cell_area [expr {$cell_area + $area}]
    set name [plain_name $inst]
    if {[regexp $lane_pattern $name -> lane]} {
        dict set lane_area $lane [expr {[dict get $lane_area $lane] + $area}]
    } elseif {[regexp {^u_core\.(u_adc|u_frontend|u_enc)\.} $name]} {
        set west_area [expr {$west_area + $area}]
    }
}
set lane_count [dict size $lane_area]
set lane_largest [tcl::mathfunc::max {*}[dict values $lane_area]]

# ------------------------------------------------------------------------------
# Macro groups
# ------------------------------------------------------------------------------

set capture_macros   [find_macros $capture_pattern]
set candidate_macros [find_macros $candidate_pattern]
set coefficient      [find_macros $coefficient_pattern]
set sincos           [find_macros $sincos_pattern]
set duty_table       [find_macros $duty_pattern]

if {[llength $candidate_macros] != $lane_count} {
    error "[llength $candidate_macros] candidate tables for $lane_count lanes"
}

set wide_master  [[lindex $candidate_macros 0] getMaster]
set wide_width   [to_microns [$wide_master getWidth]]
set macro_height [to_microns [$wide_master getHeight]]
set table_length [to_microns [[[lindex $coefficient 0] getMaster] getWidth]]

# ------------------------------------------------------------------------------
# Core and die size
# ------------------------------------------------------------------------------

# The core is the larger of the utilization target and the macro stacks. The
# capture row needs both buffers with a channel at each end and between them.
# The centre column needs the capture logic strip and one candidate table with
# its logic band per lane, each band at the lane density.
set band_width    [expr {$wide_width + $macro_channel}]
set band_height   [expr {$lane_largest / ($lane_density * $band_width)}]
set area_side     [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
set row_side      [expr {2 * $wide_width + 3 * $macro_channel}]
set stack_side    [expr {$macro_height + $capture_strip \
    + $lane_count * ($macro_height + 2 * $macro_halo + $band_height)}]
set core_side     [snap_up [tcl::mathfunc::max $area_side $row_side $stack_side] \
    $row_height]

# 21 pads on the west and east sides, at least a 5 um filler between pads
set pad_sides   [list $pads_west $pads_north $pads_east $pads_south]
set pad_most    [tcl::mathfunc::max {*}[lmap side $pad_sides {llength $side}]]
set pad_span    [expr {$pad_most * ($pad_width + 5.0)}]
set ring_side   [expr {$pad_span + 2 * ($io_offset + $pad_depth)}]
set die_side    [snap_up [tcl::mathfunc::max $ring_side \
    [expr {$core_side + 2 * ($io_offset + $pad_depth + $core_ring_gap)}]] 1.0]

set core_x0 [snap_down [expr {($die_side - $core_side) / 2}] $site_width]
set core_y0 [snap_down [expr {($die_side - $core_side) / 2}] $row_height]
set core_x1 [expr {$core_x0 + [snap_down $core_side $site_width]}]
set core_y1 [expr {$core_y0 + [snap_down $core_side $row_height]}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, largest lane %.0f um2" \
    $cell_area $macro_area $lane_largest]
puts [format "floorplan: core sides by area %.1f, capture row %.1f, stacks %.1f um" \
    $area_side $row_side $stack_side]
puts [format "floorplan: core %.1f um, die %.1f um" $core_side $die_side]

initialize_floorplan \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site CoreSite

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

# The rules are kept in the database, and every later stage runs global_connect
# after it adds cells.
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

# ------------------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------------------

make_io_sites \
    -horizontal_site sg13g2_ioSite \
    -vertical_site   sg13g2_ioSite \
    -corner_site     sg13g2_cornerSite \
    -offset          $io_offset

# Pads spread evenly between the corners. The centre pad of a side is placed
# at the middle of the die, and the pads on either side of it spread over
# their half.
proc spread_pads {row names first last} {
    global pad_width
    set pitch [expr {($last - $first) / [llength $names]}]
    set index 0
    foreach name $names {
        set left [expr {round($first + ($index + 0.5) * $pitch - $pad_width / 2)}]
        place_pad -row $row -location $left [[pad_instance $name] getName]
        incr index
    }
}

set side_first [expr {$io_offset + $pad_depth}]
set side_last  [expr {$die_side - $io_offset - $pad_depth}]
set die_middle [expr {round($die_side / 2)}]

spread_pads IO_WEST  $pads_west  $side_first $side_last
spread_pads IO_EAST  $pads_east  $side_first $side_last
spread_pads IO_SOUTH $pads_south $side_first $side_last

set centre_index [lsearch -exact $pads_north $centre_pad]
place_pad -row IO_NORTH -location [expr {$die_middle - $pad_width / 2}] \
    [[pad_instance $centre_pad] getName]
spread_pads IO_NORTH [lrange $pads_north 0 [expr {$centre_index - 1}]] \
    $side_first [expr {$die_middle - $pad_width / 2}]
spread_pads IO_NORTH [lrange $pads_north [expr {$centre_index + 1}] end] \
    [expr {$die_middle + $pad_width / 2}] $side_last

place_corners sg13g2_Corner

# Fillers close every gap, so no two supply pads abut
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_filler_cells
}
connect_by_abutment
global_connect

place_bondpad -bond $bondpad -offset {5.0 -70.0} [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

# Every pad written out by side, in order
set channel [open $report_dir/pad_order.txt w]
puts $channel "# Generated by flow/blumenau_chip/floorplan.tcl"
foreach side {west north east south} names $pad_sides {
    foreach name $names {
        set inst [pad_instance $name]
        set box [$inst getBBox]
        puts $channel [format "%-6s %-16s %-26s %-22s %9.2f %9.2f" $side $name \
            [plain_name $inst] [[$inst getMaster] getName] \
            [to_microns [$box xMin]] [to_microns [$box yMin]]]
    }
}
close $channel

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Origins snap to the site and row grid, downwards unless a channel below must
# keep its full width
proc place_macro_at {inst x y orientation {rounding snap_down}} {
    global site_width row_height core_x0 core_y0
    set x [expr {$core_x0 + [snap_down [expr {$x - $core_x0}] $site_width]}]
    set y [expr {$core_y0 + [$rounding [expr {$y - $core_y0}] $row_height]}]
    $inst setOrient $orientation
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
}

# Capture buffers along the south edge, pins facing north onto the capture
# logic, with channels at both ends for the south pads
set capture_top [expr {$core_y0 + $macro_height}]
place_macro_at [lindex $capture_macros 0] \
    [expr {$core_x0 + $macro_channel}] $core_y0 MX
place_macro_at [lindex $capture_macros 1] \
    [expr {$core_x1 - $macro_channel - $wide_width}] $core_y0 MX

# Side columns share the width left by the centre column, in proportion to
# the logic each holds
set side_width  [expr {$core_x1 - $core_x0 - $band_width}]
set side_area   [expr {$cell_area - [::tcl::mathop::+ {*}[dict values $lane_area]]}]
set west_share  [expr {$west_area / $side_area}]
set west_share  [expr {min(max($west_share, 0.3), 0.5)}]
set centre_x0   [expr {$core_x0 + $side_width * $west_share}]
set centre_x1   [expr {$centre_x0 + $band_width}]

# Candidate tables stacked in the centre column from the north edge, each
# with its pins facing down onto its lane band
set lane_bottom [expr {$capture_top + $capture_strip}]
set lane_pitch  [expr {($core_y1 - $lane_bottom) / $lane_count}]
set lane_boxes  {}
set index 0
foreach inst $candidate_macros {
    set top [expr {$core_y1 - $index * $lane_pitch}]
    place_macro_at $inst [expr {$centre_x0 + $macro_channel / 2}] \
        [expr {$top - $macro_height}] R0
    lappend lane_boxes [list $centre_x0 [expr {$top - $lane_pitch}] \
        $centre_x1 [expr {$top - $macro_height - $macro_halo}]]
    incr index
}

# Coefficient and sine/cosine tables turned along the west edge from the
# north corner, pins facing east onto the front end
place_macro_at [lindex $coefficient 0] $core_x0 [expr {$core_y1 - $table_length}] R90
place_macro_at [lindex $sincos 0] $core_x0 \
    [expr {$core_y1 - 2 * $table_length - $macro_channel}] R90

# Duty table turned along the east edge above the capture row, pins facing
# west onto the duty solver
place_macro_at [lindex $duty_table 0] [expr {$core_x1 - $macro_height}] \
    [expr {$capture_top + $macro_channel}] R270 snap_up

# ------------------------------------------------------------------------------
# Halos and channels
# ------------------------------------------------------------------------------

# The keep-out around each macro is the halo cut out of the rows. Hard
# blockages would do the same, but the placer then miscounts the free area of
# the lane bands and diverges.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages keep logic out of the channel mouths that the south pads and
# the west tables' neighbours route through
proc block_channel {x0 y0 x1 y1} {
    if {$x1 - $x0 > 1.0 && $y1 - $y0 > 1.0} {
        create_blockage -soft -region [list $x0 $y0 $x1 $y1]
    }
}
set capture_left  [[lindex $capture_macros 0] getBBox]
set capture_right [[lindex $capture_macros 1] getBBox]
block_channel $core_x0 $core_y0 [to_microns [$capture_left xMin]] $capture_top
block_channel [to_microns [$capture_left xMax]] $core_y0 \
    [to_microns [$capture_right xMin]] $capture_top
block_channel [to_microns [$capture_right xMax]] $core_y0 $core_x1 $capture_top

set coefficient_box [[lindex $coefficient 0] getBBox]
set sincos_box      [[lindex $sincos 0] getBBox]
block_channel $core_x0 [to_microns [$sincos_box yMax]] \
    [to_microns [$sincos_box xMax]] [to_microns [$coefficient_box yMin]]

# ------------------------------------------------------------------------------
# Lane bands
# ------------------------------------------------------------------------------

# Each lane's cells are held to the band under its candidate table. Cells of
# other units may share a band, so the fence is inclusive.
set channel [open $report_dir/lane_bands.txt w]
puts $channel "# Generated by flow/blumenau_chip/floorplan.tcl"
puts $channel [format "%-6s %9s %9s %9s %9s %12s %8s" lane x0 y0 x1 y1 cell_um2 density]
foreach lane [lsort -integer [dict keys $lane_area]] box $lane_boxes {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    set group [odb::dbGroup_create $region lane_$lane]
    foreach inst [find_instances "^u_core\\.g_lane\\\[$lane\\\]\\.u_lane\\."] {
        if {![[$inst getMaster] isBlock]} {
            $group addInst $inst
        }
    }
    set density [expr {[dict get $lane_area $lane] / (($x1 - $x0) * ($y1 - $y0))}]
    puts $channel [format "%-6s %9.2f %9.2f %9.2f %9.2f %12.0f %8.3f" \
        $lane $x0 $y0 $x1 $y1 [dict get $lane_area $lane] $density]
}
close $channel

# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind, so every load gets its own
repair_tie_fanout -separation 5.0 [join $tie_low_cell /]
repair_tie_fanout -separation 5.0 [join $tie_high_cell /]

save_stage 2_2_floorplan.odb
