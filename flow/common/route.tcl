source flow/common/stage.tcl
source $::env(FLOW_SETTINGS)

stage_open_corners 6_grt

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set route_args [list -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 1 -or_seed 1 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# A diode moves cells and wires, so each round of repair is routed again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 20
    detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/route_antennas.rpt
stage_save 7_route
