source flow/common/stage.tcl
source flow/common/figures.tcl
source $::env(FLOW_SETTINGS)

stage_open_corners 5_cts
set ::clock_tree_built 1
stage_read_constraints func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# The kit's delay cells fall under the dont_use pattern for small drives. They are freed for hold repair
# alone, where one of them replaces a string of buffers.
proc grt_repair_timing {} {
    global setup_margin hold_margin hold_setup_margin hold_cells
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
    set_dont_use [get_lib_cells $hold_cells]
    # A delay cell that hold repair puts ahead of a long wire drives it too slowly (an HB4xp67 drove
    # 54 fF at 1,052 ps of slew into a data macro, first partition run with moved clock branches).
    repair_design
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_args [list -congestion_report_file $build/reports/congestion.rpt -congestion_iterations 100 -verbose]

# At the top, timing is repaired on placement parasitics ahead of one global route. With routed
# parasitics each buffer that repair inserts reroutes its long nets: hold repair took more than an hour
# there, and setup repair had not finished 329 endpoints in 20 minutes. Detailed placement inside an
# incremental global route also crashed there twice (GRT addDirtyNet). What this leaves is closed by
# the ECO on the routed database.
if {[info exists ::env(GRT_REPAIR_PARASITICS)] && $::env(GRT_REPAIR_PARASITICS) eq "placement"} {
    # REPAIR ON PLACEMENT PARASITICS
    estimate_parasitics -placement
    repair_design
    grt_repair_timing
    detailed_placement

    # GLOBAL ROUTE
    global_route {*}$route_args
} else {
    # GLOBAL ROUTE
    global_route {*}$route_args

    # REPAIR ON ROUTED PARASITICS
    estimate_parasitics -global_routing
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    grt_repair_timing
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
}

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
stage_save 6_grt

# REPORTS
estimate_parasitics -global_routing
set figures [dict merge [layout_figures] [stage_timing_figures]]
write_figures $build/grt.rpt $figures
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end -scenes fast
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
