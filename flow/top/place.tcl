source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/top/settings.tcl

# DATABASE AND VIEWS
# The partition's timing view is read ahead of the database, so that the partitions link to it.
read_liberty $abstract_dir/l1d_part_slow.lib
stage_open 3_pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use [get_lib_cells $::env(TOP_DONT_USE)]

# The flow leaves scan_en free, so that its tree is buffered and the shift paths are repaired.
# Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# SCAN FLOPS
set swapped [scan_swap_flops scan_en]
puts "scan: $swapped flops swapped to SDFH"
global_connect

# TIE CELLS AND SYNTHESIS BUFFERS
# Synthesis gives one tie cell of each kind for the whole block, and its fanout buffers are chains that
# repair rebuilds better from the placement.
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$pin
}
remove_buffers

# GLOBAL PLACEMENT
# The placer keeps none of its trial buffers, so that every net is still whole at the notch split.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# REGIONS
# The top's rows lie in the margins, the channel between the columns, the spine west of the notch and
# the two strips. Their edges are read from the placed partitions.
proc box_um {inst} {
    global block dbu
    set box [[$block findInst $inst] getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
lassign [box_um u_part0] north_west_x0 spine_top north_west_x1 north_top
lassign [box_um u_part1] north_east_x0 - - -
lassign [box_um u_part2] - south_bottom - spine_bottom
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set notch_bottom [expr {$spine_bottom + $strip}]
set notch_top [expr {$spine_top - $strip}]

set full_regions [list [list 0 $spine_bottom $spine_west $spine_top]]
set small_regions [list \
    [list 0 $core_bottom $die_width $south_bottom] \
    [list 0 $north_top $die_width $core_top] \
    [list $north_west_x1 $south_bottom $north_east_x0 $spine_bottom] \
    [list $north_west_x1 $spine_top $north_east_x0 $north_top] \
    [list $spine_west $spine_bottom $die_width $notch_bottom] \
    [list $spine_west $notch_top $die_width $spine_top]]

# SPARES
proc region_points {regions pitch} {
    set points {}
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
        set rows [expr {int(ceil(($y1 - $y0) / $pitch))}]
        lappend points {*}[spare_grid $region $columns $rows]
    }
    return $points
}

proc group_area {cells} {
    set area 0.0
    foreach {role name} $cells {
        set master [[ord::get_db] findMaster $name]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    return $area
}

set wanted [expr {$spare_share / 100 * [spare_cell_area]}]
set full_area [group_area $spare_full_cells]
set small_area [group_area $spare_small_cells]
set pitch $spare_pitch
while {$pitch > 5 && [llength [region_points $full_regions $pitch]] * $full_area
       + [llength [region_points $small_regions $pitch]] * $small_area < $wanted} {
    set pitch [expr {$pitch - 0.5}]
}
puts [format "spares: grid pitch %.1f um" $pitch]

set full_points [region_points $full_regions $pitch]
foreach pattern $spare_near {
    set members [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern*]
    if {[llength $members] == 0} {
        error "spares: no instance matches $pattern"
    }
    set sum_x 0
    set sum_y 0
    foreach name $members {
        lassign [[$block findInst $name] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lappend full_points [list [expr {$sum_x / [llength $members] / double($dbu)}] [expr {$sum_y / [llength $members] / double($dbu)}]]
}
set small_points [region_points $small_regions $pitch]

# The register files' channel gets small groups of its own, since its rows are too narrow for the grid.
lappend small_points {*}[spare_channel_points $spare_channel_pitch $spare_channel_width]
set spares [concat [place_spares $full_points $spare_full_cells clk scan_en] \
                [place_spares $small_points $spare_small_cells clk scan_en]]
set spare_area 0
foreach inst $spares {
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}
puts [format "spares: %d full and %d small groups, %.1f um2, %.2f %% of the cell area" \
    [llength $full_points] [llength $small_points] [expr {$spare_area / $dbu / $dbu}] \
    [expr {100 * $spare_area / [spare_cell_area]}]]
global_connect

# SCAN CHAINS
foreach chain [scan_stitch $scan_chains] {
    lassign $chain root bit length
    puts "scan: chain $bit on $root has $length flops"
}
global_connect

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
global_connect

# NOTCH CROSSINGS
# A net with pins on both sides of the notch gets a Steiner tree straight through it, where no layer
# has a track. On each side that does not hold the driver, the loads east of the spine get their own
# buffer at the west end of their strip, so each branch runs along its strip.
proc notch_side {iterm} {
    global dbu spine_west notch_bottom notch_top
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x <= $spine_west} { return west }
    if {$y > $notch_top} { return north }
    if {$y < $notch_bottom} { return south }
    return west
}

# The buffers stand in columns at the west end of each strip, one row apart, so that they do not
# crowd the strip's mouth.
proc strip_entry {side index} {
    global spine_west strip notch_bottom notch_top
    set row 0.27
    set per_column [expr {int(($strip - 2) / $row)}]
    set x [expr {$spine_west + 1 + ($index / $per_column) * 1.5}]
    set bottom [expr {$side eq "north" ? $notch_top + 1 : $notch_bottom - $strip + 1}]
    return [list $x [expr {$bottom + ($index % $per_column) * $row}]]
}

proc split_at_notch {net} {
    global split
    set driver west
    set loads [dict create north {} south {} west {}]
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "clk"} { return 0 }
        if {[$iterm isOutputSignal]} {
            set driver [notch_side $iterm]
        } elseif {[$iterm isInputSignal]} {
            dict lappend loads [notch_side $iterm] [sta::find_pin [$iterm getName]]
        }
    }
    set touched [list $driver]
    foreach side {north south} {
        if {[llength [dict get $loads $side]]} { lappend touched $side }
    }
    if {"north" ni $touched || "south" ni $touched} { return 0 }

    # insert_buffer takes the net only with several loads, and it needs the new names, or it stops on
    # a single load pin.
    foreach side {north south} {
        set pins [dict get $loads $side]
        if {$side eq $driver || [llength $pins] == 0} continue
        set options [list -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -location [strip_entry $side $split] \
                         -buffer_name notch_${side}_$split -net_name notch_${side}_$split]
        if {[llength $pins] > 1} { lappend options -net [sta::find_net [$net getName]] }
        insert_buffer {*}$options
    }
    return 1
}

set split 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    incr split [split_at_notch $net]
}
puts "notch: $split nets split into a north and a south branch"

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT AND TIMING REPAIR
# A repair buffer that lands over a partition may be 80 um from the nearest free site; the placer's
# default reach (500 sites, 100 rows) left one unplaced (DPL-0036, run top_route_4).
detailed_placement -max_displacement {1500 300}
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal
detailed_placement
check_placement -verbose

# Repair adds buffers after the last connection of supply pins.
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_cell_usage
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

stage_save 4_place
