source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/figures.tcl
source flow/common/ports.tcl
source flow/part/settings.tcl

stage_open 3_pdn

# SCAN FLOPS
set swapped [scan_swap_flops scan_en]
puts "scan: $swapped flops swapped to SDFH"
global_connect

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SPARES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set region [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
set points [spare_grid $region {*}$spare_grid]
set near_points [lmap pattern $spare_near {spare_centroid $pattern}]
set channel_points [spare_channel_points $spare_channel_pitch $spare_channel_width]
set store_points [lmap pattern $spare_store {spare_centroid $pattern}]
set spares [concat [place_spares $points $spare_cells clk scan_en] \
                [place_spares $near_points $spare_near_cells clk scan_en] \
                [place_spares $channel_points $spare_channel_cells clk scan_en] \
                [place_spares $store_points $spare_store_cells clk scan_en]]
set spare_area 0
foreach inst $spares {
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}
puts [format "spares: %d groups, %.1f um2, %.2f %% of the cell area" \
    [expr {[llength $points] + [llength $near_points] + [llength $channel_points] + [llength $store_points]}] \
    [expr {$spare_area / $dbu / $dbu}] [expr {100 * $spare_area / [spare_cell_area]}]]

# Every later global_connect names each dont_touch spare, which is already connected.
suppress_message ODB 383

# SCAN CHAINS
foreach chain [scan_stitch $scan_chains] {
    lassign $chain root bit length
    puts "scan: chain $bit on $root has $length flops"
}
global_connect

# PORT BUFFERS
# Every port gets a buffer of its own beside its pin, which later repair keeps.
set bare_ports [port_bare_list]
port_buffer $bare_ports $port_buffer_cell
puts "ports: [llength $bare_ports] ports buffered"

# REPAIR
estimate_parasitics -placement
repair_design
global_connect

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set figures [layout_figures]
dict set figures wns_ps [expr {min(0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
dict set figures tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
dict set figures worst_slack_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]
write_figures $build/place.rpt $figures
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1

stage_save 4_place
