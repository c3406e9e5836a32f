source flow/common/stage.tcl
source flow/common/clock_tree.tcl
source flow/common/scan.tcl
source flow/common/figures.tcl
source $::env(FLOW_SETTINGS)

stage_open_corners 4_place

# CLOCK TREE
# Memory macros come off the clock nets first, and are hung back once the register tree stands. A
# hardened block stays on, since its view gives the tree builder the latency inside it.
set detached [clock_detach_macros $macro_clock_pins]
puts "clock: [llength $detached] macro clock pins taken off the tree"
set spares [clock_detach_spares]
puts "clock: [llength $spares] spare flops taken off the tree"
set_wire_rc -clock -layer $clock_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets -dont_use_dummy_load
# The tree builder works on the die's bounding box and leaves some of its buffers in the top's notch until
# they are legalized; the moves below read the buffers' places, so they are legalized first (a trunk from
# a buffer left in the notch crossed it, first top tree with trunks).
clock_leave_keepouts $balanced_clocks
detailed_placement

# CONSTRAINTS WITH THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
stage_read_constraints func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BLOCKED AREAS
# A clock pin across the top's notch from its driver moves to a tree net on its own side.
foreach port $balanced_clocks {
    clock_route_around $port
}
estimate_parasitics -placement

# MACROS
foreach {port groups} $macro_clock_groups {
    clock_attach_macros [clock_pins_of $detached $port] $port $macro_clock_lead $groups $macro_clock_buffer
}

# SPARE FLOPS
foreach port [lsort -unique [lmap item $spares {lindex $item 2}]] {
    clock_attach_spares $spares $port
}

# FAR SINKS
clock_split_far_sinks $balanced_clocks $clock_cluster_diameter $clock_cluster_size [lindex $clock_buffers 0]
estimate_parasitics -placement

# BRANCHES
foreach port $balanced_clocks {
    clock_balance_branches $port $branch_skew_limit $block_latency $branch_move_leaves
}

# BALANCE
if {[llength $balanced_clocks] > 1} {
    clock_balance $balanced_clocks $balance_buffer
}
# Buffers that the moves leave without load stay: removing them stopped the stage, in the database alone
# at repair_design (ORD-2018) and through the timer with a crash (run l1d_part_route_7). They are
# counted.
clock_count_orphans $balanced_clocks
clock_report_latency
clock_report_spread
clock_report_macro_lead $detached
clock_report_blocks $block_latency

# SCAN ORDER
scan_reorder_by_leaf [concat {*}[dict values $scan_chains]]
scan_check_driven

# TIMING REPAIR
# The constraints are read again, since the port budgets count from the registers' mean arrival, which
# the moves and buffers above changed.
stage_read_constraints func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
# Buffer removal stays off, so that every port keeps the buffer that placement gave it.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal

# The kit's delay cells fall under the dont_use pattern for small drives. They are freed for hold repair
# alone, where one of them replaces a string of buffers. Hold repair leaves each path at least
# hold_setup_margin of setup slack.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
set_dont_use [get_lib_cells $hold_cells]
global_connect
clock_leave_keepouts $balanced_clocks
detailed_placement
check_placement -verbose
clock_check_crossings $balanced_clocks
stage_save 5_cts

# REPORTS
estimate_parasitics -placement
set figures [dict merge [layout_figures] [stage_timing_figures]]
write_figures $build/cts.rpt $figures
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end -scenes fast
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
