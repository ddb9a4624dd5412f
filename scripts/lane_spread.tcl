# ==============================================================================
# lane_spread.tcl
# Where each lane's cells stand against its band, on a placed database
# ==============================================================================
#
# The lane fences hold only during global placement (flow/blumenau_chip/place.tcl
# removes them before legal placement). This report gives, for each lane, its
# band from the floorplan report, the y range of its cells between the 10th and
# 90th percentile, and the share of its cells inside the band. It reads the
# database named by CHECK_ODB and writes to standard output.

source flow/common/settings.tcl
source flow/blumenau_chip/setup.tcl
source flow/common/procs.tcl

set database $::env(CHECK_ODB)
set band_file $report_dir/lane_bands.txt
foreach file [list $database $band_file] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}

set bands [dict create]
set channel [open $band_file r]
while {[gets $channel line] >= 0} {
    if {[regexp {^(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s} $line -> lane x0 y0 x1 y1]} {
        dict set bands $lane [list $x0 $y0 $x1 $y1]
    }
}
close $channel
if {[dict size $bands] == 0} {
    puts "FAIL no lane band read from $band_file"
    exit 1
}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ys     [dict create]
set inside [dict create]
foreach inst [$block getInsts] {
    if {![regexp $lane_pattern [plain_name $inst] -> lane]} {
        continue
    }
    if {![dict exists $bands $lane]} {
        puts "FAIL lane $lane has no band"
        exit 1
    }
    lassign [dict get $bands $lane] x0 y0 x1 y1
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    dict lappend ys $lane $y
    dict incr inside $lane [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}
if {[dict size $ys] != [dict size $bands]} {
    puts "FAIL cells found for [dict size $ys] lanes of [dict size $bands]"
    exit 1
}

proc percentile {sorted fraction} {
    set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
    return [lindex $sorted $index]
}

puts "# lane_spread.tcl on $database"
puts [format "%-5s %10s %10s %8s %10s %10s %8s" lane band_y0 band_y1 cells y_p10 y_p90 in_band]
foreach lane [lsort -integer [dict keys $ys]] {
    set sorted [lsort -real [dict get $ys $lane]]
    lassign [dict get $bands $lane] x0 y0 x1 y1
    puts [format "%-5s %10.1f %10.1f %8d %10.1f %10.1f %7.1f%%" $lane $y0 $y1 [llength $sorted] \
        [percentile $sorted 0.1] [percentile $sorted 0.9] \
        [expr {100.0 * [dict get $inside $lane] / [llength $sorted]}]]
}
