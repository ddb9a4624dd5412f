# ==============================================================================
# views.tcl
# Hand-off views of the routed chip
# ==============================================================================

source flow/common/settings.tcl
source flow/blumenau_chip/setup.tcl
source flow/common/procs.tcl

set_thread_count $thread_count

# One corner a session, since a timing model written with several corners
# loaded takes the slow corner's delays at every corner.
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $build_dir/6_final.odb
read_sdc constraints/func.sdc

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The platform's extraction rules hold one nominal model, so every corner's
# timing model is written on the same parasitics.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_flow/rcx_patterns.rules
write_spef $view_dir/$design_top.spef
read_spef $view_dir/$design_top.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

write_timing_model -library_name ${design_top}_$corner $view_dir/$design_top.$corner.lib

# ------------------------------------------------------------------------------
# Corner-free views
# ------------------------------------------------------------------------------

if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
    write_sdc -no_timestamp $view_dir/$design_top.sdc
    write_verilog $view_dir/$design_top.v
}
