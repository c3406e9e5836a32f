source flow/common/stage.tcl
source $::env(FLOW_SETTINGS)

# EXTRACTION
# A stage's database is extracted in a session of its own, which saves nothing. Extraction reorders the
# routed wires in memory, and a detailed route in the same session then sees most of the existing
# wiring as broken (a plain extract_parasitics ahead of detailed_route on a small routed block gave
# 5,699 violations where there were none, and a connectivity error).
set stage $::env(EXTRACT_STAGE)
read_db $build/$stage.odb
kit_set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/$stage.spef.partial
file rename -force $build/$stage.spef.partial $build/$stage.spef
