# ==============================================================================
# cell_areas.tcl
# Core, standard-cell, macro and hold buffer areas
# ==============================================================================

source flow/common/procs.tcl

read_db $::env(AREA_ODB)
set block [ord::get_db_block]

proc master_area {master} {
    return [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
    [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] x0 y0 x1 y1
puts [format "core_um2 %.3f" [expr {[to_microns [expr {$x1 - $x0}]] * [to_microns [expr {$y1 - $y0}]]}]]

# ------------------------------------------------------------------------------
# Instances by class
# ------------------------------------------------------------------------------

# Fillers and decaps are left out of the cell area. repair_timing -hold names
# each buffer it inserts hold followed by a number, and no other step of the
# flow uses that prefix.
set cell_area  0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [plain_name $inst]
    set type   [$master getType]
    if {[$master isPad] || $type eq "COVER" || [string match PAD* $type]} {
        continue
    }
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
        continue
    }
    if {$type eq "CORE_SPACER" || [string match sg13g2_fill* [$master getName]] \
        || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {^hold[0-9]+$} $name]} {
        puts [format "hold %s %s %.3f" $name [$master getName] $area]
    }
}

puts [format "cells %d %.3f" $cell_count $cell_area]
puts [format "macros %d %.3f" $macro_count $macro_area]
puts "areas done"
