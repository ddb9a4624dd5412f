# ==============================================================================
# finish.tcl
# Final database, netlist, DEF and GDS
# ==============================================================================

source flow/common/settings.tcl
source flow/blumenau_chip/setup.tcl
source flow/common/procs.tcl

set_thread_count $thread_count

set ::clock_tree_built 1
load_stage 5_route.odb

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_verilog $build_dir/6_final.v
write_def $build_dir/6_final.def
save_stage 6_final.odb

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

set lef_arguments {}
foreach lef [concat [list $tech_lef $cell_lef $pad_lef $bondpad_lef] \
    [lmap master $macro_masters {string cat $kit_ref/sg13g2_sram/lef/$master.lef}]] {
    lappend lef_arguments --lef $lef
}
set gds_arguments {}
foreach gds [concat [list $kit_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $kit_ref/sg13g2_io/gds/sg13g2_io.gds $kit_flow/gds/bondpad_70x70.gds] \
    [lmap master $macro_masters {string cat $kit_ref/sg13g2_sram/gds/$master.gds}]] {
    lappend gds_arguments --gds $gds
}

exec $::env(PYTHON_EXE) scripts/def_to_gds.py $build_dir/6_final.def $build_dir/6_final.gds \
    {*}$lef_arguments {*}$gds_arguments >@ stdout 2>@ stderr
