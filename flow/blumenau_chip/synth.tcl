# ==============================================================================
# synth.tcl
# Yosys synthesis of the chip to the slow corner
# ==============================================================================

source flow/common/settings.tcl
source flow/blumenau_chip/setup.tcl

yosys -import

# ------------------------------------------------------------------------------
# Cell views and RTL
# ------------------------------------------------------------------------------

set slow_libs [dict get $corner_libs slow]
set cell_lib  [lindex $slow_libs 0]

foreach lib $slow_libs {
    read_liberty -lib $lib
}

# One parsing thread, since more number the wires differently from run to run
read_slang -j 1 -D SYNTHESIS --keep-hierarchy --top $design_top {*}$rtl_files
hierarchy -check -top $design_top

# ------------------------------------------------------------------------------
# Unit boundaries
# ------------------------------------------------------------------------------

# Every unit of the core, each lane included, is mapped as a module of its own,
# so no register is merged across lanes and each cell keeps its unit's path.
set core_module [string trim [tee -q -s result.string select -list-mod {mpc_core$*}]]
set unit_modules [split [string trim [tee -q -s result.string select -list-mod $core_module %M]] \n]
foreach module $unit_modules {
    setattr -mod -set keep_hierarchy 1 $module
}

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

synth -top $design_top -flatten -booth -noabc
chformal -remove
delete {t:$print}

# Registers are named after their output wire, so the constraints can find them
yosys rename -wire -move-to-cell {t:$_*DFF*} {t:$_DLATCH*}

opt -purge

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# One choice pass and delay mapping. On the trial netlist it left 1.2 ns of
# slack without wires where the built-in script missed by 0.8 ns, for 27% more
# cells.
set abc_script "+strash;dch,-f;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"

set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel

abc -script $abc_script -D $clock_period_ps \
    -liberty $cell_lib -constr $constraint_file {*}$dont_use_args

setundef -zero
splitnets
# splitnets deletes the split wires in the order of their addresses in memory,
# which changes with the heap layout (and so with the folder the run is in),
# and the module's wire order follows it; rename -enumerate below numbers the
# private objects in that order. Sorting the objects by name makes the order,
# and so the netlist, the same in every run.
sort
opt_clean -purge

# ------------------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------------------

# Private names would lose the unit's path in the flat netlist
foreach module $unit_modules {
    yosys rename -enumerate -pattern _%_ $module
    setattr -mod -unset keep_hierarchy $module
}
flatten
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell

tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}[concat {*}[lmap lib $slow_libs {list -liberty $lib}]]

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

set unit_cells  [dict create]
set unit_flops  [dict create]
set unit_area   [dict create]
set unit_macros [dict create]
set used_types [split [string trim [tee -q -s result.string select -list-mod =$design_top/* %M]] \n]
foreach type $used_types {
    set area [rtlil::get_attr -mod -string $type area]
    set flop [regexp {^sg13g2_(s?df|dl)} $type]
    set macro [expr {$type in $macro_masters}]
    foreach entry [split [string trim [tee -q -s result.string select -list $design_top/t:$type]] \n] {
        set name [string range $entry [string length $design_top/] end]
        if {[string match sg13g2_IOPad* $type]} {
            set unit pads
        } elseif {![regexp {^u_core\.(g_lane\[\d+\]\.u_lane|u_[a-z]+)\.} $name -> unit]} {
            set unit u_core
        }
        foreach table {unit_cells unit_flops unit_area unit_macros} {
            if {![dict exists [set $table] $unit]} {
                dict set $table $unit 0
            }
        }
        if {$macro} {
            dict incr unit_macros $unit
            continue
        }
        dict incr unit_cells $unit
        dict incr unit_flops $unit $flop
        dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    }
}

set channel [open $report_dir/synth_cells_by_unit.txt w]
puts $channel "# Generated by flow/blumenau_chip/synth.tcl, slow corner Liberty areas"
puts $channel [format "%-20s %8s %8s %14s %7s" unit cells flops cell_area_um2 macros]
set total_cells 0
set total_flops 0
set total_area  0.0
foreach unit [lsort -dictionary [dict keys $unit_cells]] {
    puts $channel [format "%-20s %8d %8d %14.1f %7d" $unit [dict get $unit_cells $unit] \
        [dict get $unit_flops $unit] [dict get $unit_area $unit] [dict get $unit_macros $unit]]
    if {$unit ne "pads"} {
        incr total_cells [dict get $unit_cells $unit]
        incr total_flops [dict get $unit_flops $unit]
        set total_area [expr {$total_area + [dict get $unit_area $unit]}]
    }
}
puts $channel [format "%-20s %8d %8d %14.1f" "core" $total_cells $total_flops $total_area]
close $channel

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
