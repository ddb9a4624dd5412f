# ==============================================================================
# parasitics.tcl
# Extraction of the routed database with the flow's rules
# ==============================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

set_thread_count $::env(CHECK_THREADS)

read_db $::env(EXTRACT_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_flow/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
