source flow/common/figures.tcl

set failures 0
proc verdict {name good text} {
    global failures
    if {$good} {
        puts "pass: $name: $text"
    } else {
        puts "FAIL: $name: $text"
        incr failures
    }
}

read_db $::env(TARGETS_DB)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# CELLS
# Spare cells are named spare_GROUP_ROLE by the placement stage. Taps, end caps, fill and decaps are
# not logic and count neither for the VT share nor for the distance to a spare group.
set logic {}
set slvt 0
set spare_area 0.0
set groups [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match DECAP* [$master getName]]
        || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER CORE_ANTENNACELL}} continue
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        set box [$inst getBBox]
        if {[dict exists $groups $group]} {
            lassign [dict get $groups $group] x0 y0 x1 y1
            dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    } else {
        lappend logic $inst
    }
}
if {[llength $logic] == 0} {
    puts "FAIL: cells: $level has no standard cell"
    exit 1
}

# SLVT SHARE
set max_slvt_pct 35.0
set figures [layout_figures]
set all_cells [dict get $figures cells]
set share [expr {100.0 * $slvt / $all_cells}]
verdict slvt [expr {$share <= $max_slvt_pct}] \
    [format "%s: %d of %d cells are SLVT, %.1f %% against at most %.0f %%" $level $slvt $all_cells $share $max_slvt_pct]

# SPARE SHARE
set min_spare_pct 2.0
set cell_area [dict get $figures cell_area_um2]
set share [expr {100.0 * $spare_area / $cell_area}]
verdict spare_share [expr {$share >= $min_spare_pct}] \
    [format "%s: %d groups, %.1f um2 of %.1f um2 of cells, %.2f %% against at least %.0f %%" \
        $level [dict size $groups] $spare_area $cell_area $share $min_spare_pct]

# SPARE DISTANCE
# Groups are binned on a grid as coarse as the reach, so a group within reach of a cell lies in the
# cell's bin or in one of the eight around it. The distance runs from the cell's centre to the box of
# the group's cells.
set spare_reach 15.0
set reach [expr {$spare_reach * $dbu}]
set bins [dict create]
dict for {group box} $groups {
    lassign $box x0 y0 x1 y1
    for {set column [expr {int($x0 / $reach)}]} {$column <= int($x1 / $reach)} {incr column} {
        for {set row [expr {int($y0 / $reach)}]} {$row <= int($y1 / $reach)} {incr row} {
            dict lappend bins $column,$row $box
        }
    }
}
set far 0
set farthest 0.0
set examples {}
proc distance {box x y} {
    lassign $box x0 y0 x1 y1
    return [expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}]
}
foreach inst $logic {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set column [expr {int($x / $reach)}]
    set row [expr {int($y / $reach)}]
    set nearest inf
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            if {![dict exists $bins [expr {$column + $dx}],[expr {$row + $dy}]]} continue
            foreach group [dict get $bins [expr {$column + $dx}],[expr {$row + $dy}]] {
                set nearest [expr {min($nearest, [distance $group $x $y])}]
            }
        }
    }
    if {$nearest > $reach} {
        dict for {group group_box} $groups {
            set nearest [expr {min($nearest, [distance $group_box $x $y])}]
        }
        incr far
        if {[llength $examples] < 5} {
            lappend examples [format "%s at (%.1f, %.1f)" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
    }
    set farthest [expr {max($farthest, $nearest / $dbu)}]
}
set text [format "%s: %d of %d cells lie over %.0f um from a spare group, the farthest %.1f um" \
    $level $far [llength $logic] $spare_reach $farthest]
if {$far > 0} {
    append text ", such as [join $examples {, }]"
}
verdict spare_distance [expr {$far == 0}] $text

puts "check_targets: $level, $failures failures"
exit [expr {$failures > 0}]
