source flow/common/stage.tcl
source flow/common/figures.tcl
source flow/common/clock_tree.tcl
source $::env(FLOW_SETTINGS)

# FINAL_FROM names the stage before, the ECO's or the corner-spacing repair's.
stage_open_corners [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "7_eco"}]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
stage_save 8_final

# HAND-OFF
write_def $build/8_final.def
write_verilog -remove_cells $fill_cells $build/8_final.v

# PARASITICS
# The kit has one set of extraction rules, used at both corners. Each corner reads the SPEF on its own,
# since a single read leaves the fast corner's hold off.
kit_set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/8_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/8_final.spef
}

# REPORTS
# The constraints are read again once the parasitics are in, so that the port budgets count from the
# registers' mean arrival on the extracted tree.
set ::clock_tree_built 1
stage_read_constraints func
set_propagated_clock [all_clocks]
set figures [dict merge [layout_figures] [stage_timing_figures] [clock_wire_figures]]
write_figures $build/final.rpt $figures
clock_report_spread
clock_report_blocks $block_latency
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end -scenes fast
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
