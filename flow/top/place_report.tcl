source flow/common/stage.tcl
source flow/top/settings.tcl

read_liberty $abstract_dir/l1d_part_slow.lib
stage_open 4_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports
set summary [open $build/reports/place_summary.txt w]

proc note {text} {
    global summary
    puts $text
    puts $summary $text
}

proc um2 {box} {
    global dbu
    return [expr {[$box dx] * double([$box dy]) / $dbu / $dbu}]
}

# CELLS AND AREA
# The top's own cells are its placed standard cells without taps and end caps, as sign-off counts them.
# Utilization is cells, taps and macros, the partitions included, over the core.
set cells 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set macro_area 0.0
set slvt 0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
        if {[string match spare_* [$inst getName]]} {
            incr spares
            set spare_area [expr {$spare_area + $area}]
        }
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [um2 [$row getBBox]]}]
}
set core [$block getCoreArea]
set notch_area [expr {([$core xMax] / double($dbu) - $spine_west) * $notch_height}]
set core_area [expr {[um2 $core] - $notch_area}]

note [format "cells: %d own cells, %.1f um2, and %d taps and end caps, %.1f um2" $cells $cell_area $taps $tap_area]
note [format "cells: %d spare cells, %.1f um2, %.2f %% of the cell area" $spares $spare_area [expr {100 * $spare_area / $cell_area}]]
note [format "cells: %d SLVT, %.1f %% of the own cells" $slvt [expr {100.0 * $slvt / $cells}]]
note [format "utilization: %.1f %% of the core (%.0f um2), partitions and macros included" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] $core_area]
note [format "utilization: %.1f %% of the top's own rows (%.0f um2)" [expr {100 * ($cell_area + $tap_area) / $row_area}] $row_area]

# TIMING AT SS
estimate_parasitics -placement
note [format "timing: worst setup slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# GLOBAL ROUTE
# One global route measures the congestion in the strips beside the notch, and is not kept. M2 in the
# strips is held back for the repeaters' cells, so the links take M4 and M6 there. The router writes
# the congestion file only where it finds congestion.
set die_x [expr {[[$block getDieArea] xMax] / double($dbu)}]
set notch_bottom [expr {[[[$block findInst u_part2] getBBox] yMax] / double($dbu) + $strip}]
set notch_top [expr {[[[$block findInst u_part0] getBBox] yMin] / double($dbu) - $strip}]
set regions [list \
    north_strip [list $spine_west $notch_top $die_x [expr {$notch_top + $strip}]] \
    south_strip [list $spine_west [expr {$notch_bottom - $strip}] $die_x $notch_bottom] \
    notch [list $spine_west $notch_bottom $die_x $notch_top]]

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
foreach name {north_strip south_strip} {
    set_global_routing_region_adjustment [dict get $regions $name] -layer M2 -adjustment $strip_m2_adjustment
}
file delete $build/reports/place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $build/reports/place_congestion.rpt

set overflow [dict create north_strip 0 south_strip 0 notch 0 elsewhere 0]
set report [open [expr {[file exists $build/reports/place_congestion.rpt] ? "$build/reports/place_congestion.rpt" : "/dev/null"}]]
while {[gets $report line] >= 0} {
    if {[regexp {overflow:(\d+)} $line -> count]} {
        set amount $count
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set where elsewhere
        dict for {name box} $regions {
            lassign $box bx0 by0 bx1 by1
            if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} { set where $name }
        }
        dict incr overflow $where $amount
    }
}
close $report
dict for {name amount} $overflow {
    note "global route: overflow $amount in the $name"
}

# STRIP WIRING
# Nets whose route crosses the middle of each strip, by layer, against the tracks in the strip's height.
set middle [expr {round(($spine_west + $die_x) / 2 * $dbu)}]
foreach {name box} [list north_strip [dict get $regions north_strip] south_strip [dict get $regions south_strip]] {
    lassign $box - y0 - y1
    set crossing [dict create]
    foreach net [$block getNets] {
        set layers {}
        foreach guide [$net getGuides] {
            set rect [$guide getBox]
            if {[$rect xMin] <= $middle && [$rect xMax] > $middle
                && [$rect yMin] >= $y0 * $dbu && [$rect yMax] <= $y1 * $dbu} {
                lappend layers [[$guide getLayer] getName]
            }
        }
        foreach layer [lsort -unique $layers] { dict incr crossing $layer }
    }
    set counts {}
    foreach layer {M2 M3 M4 M5 M6 M7} {
        set used [expr {[dict exists $crossing $layer] ? [dict get $crossing $layer] : 0}]
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
            set tracks 0
            for {set pattern 0} {$pattern < [$grid getNumGridPatternsY]} {incr pattern} {
                set pitch [lindex [$grid getGridPatternY $pattern] 2]
                incr tracks [expr {int(($y1 - $y0) * $dbu / $pitch)}]
            }
            lappend counts "$layer $used of $tracks"
        } elseif {$used} {
            lappend counts "$layer $used"
        }
    }
    note [format "global route: %s at x = %.1f, nets by layer against tracks: %s" $name \
        [expr {$middle / double($dbu)}] [join $counts ", "]]
}
close $summary
