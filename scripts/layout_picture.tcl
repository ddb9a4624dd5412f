# ==============================================================================
# layout_picture.tcl
# DEF and PNG picture of one stage's database
# ==============================================================================

source flow/common/settings.tcl
source flow/blumenau_chip/setup.tcl

set stage $::env(PICTURE_STAGE)
read_db $build_dir/$stage.odb
write_def $build_dir/$stage.def

set lef_arguments {}
foreach lef [concat [list $tech_lef $cell_lef $pad_lef $bondpad_lef] \
    [lmap master $macro_masters {string cat $kit_ref/sg13g2_sram/lef/$master.lef}]] {
    lappend lef_arguments --lef $lef
}

exec $::env(PYTHON_EXE) scripts/layout_picture.py $build_dir/$stage.def \
    $report_dir/$stage.png {*}$lef_arguments >@ stdout 2>@ stderr
