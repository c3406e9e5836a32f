proc spare_is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] eq "CORE"}]
}

proc spare_cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[spare_is_logic $inst]} {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    return $area
}

# The centre of each cell of a columns x rows grid over a region {x0 y0 x1 y1} in um, moved to the
# nearest row. A point on a macro thus moves to the rows beside it.
proc spare_grid {region columns rows} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $region x0 y0 x1 y1
    set step_x [expr {($x1 - $x0) / double($columns)}]
    set step_y [expr {($y1 - $y0) / double($rows)}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * $step_x}] [expr {$y0 + ($row + 0.5) * $step_y}]]
        }
    }
    return $points
}

# The centre (um) of the instances whose names start with a prefix, such as a unit's hierarchy.
proc spare_centroid {prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $prefix* [$inst getName]]} {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        error "spares: no instance starts with $prefix"
    }
    return [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
}

# The point (dbu) where a group of the given width (dbu) starts on the nearest row that holds it.
proc spare_nearest_row {x y width} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$x * $dbu}]
    set y [expr {$y * $dbu}]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] < $width + $dbu} continue
        set near_x [expr {min(max($x - $width / 2, [$box xMin] + $dbu / 2), [$box xMax] - $width - $dbu / 2)}]
        set distance [expr {hypot($near_x + $width / 2 - $x, [$box yMin] + [$box dy] / 2.0 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $near_x [$box yMin]]
        }
    }
    return [lrange $best 1 2]
}

# Points (um) along the middle of each narrow channel between two macros that face each other east and
# west, at most pitch apart. The rows in such a channel are too narrow for the grid's nearest-row search
# to pick them, and the cells there would be far from every group.
proc spare_channel_points {pitch widest} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    set points {}
    foreach west $boxes {
        foreach east $boxes {
            set gap [expr {[$east xMin] - [$west xMax]}]
            set bottom [expr {max([$west yMin], [$east yMin])}]
            set top [expr {min([$west yMax], [$east yMax])}]
            if {$gap <= 0 || $gap > $widest * $dbu || $top <= $bottom} continue
            set count [expr {int(ceil(($top - $bottom) / ($pitch * $dbu)))}]
            set x [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}]
            for {set index 0} {$index < $count} {incr index} {
                lappend points [list $x [expr {($bottom + ($index + 0.5) * ($top - $bottom) / $count) / double($dbu)}]]
            }
        }
    }
    return $points
}

# Spare groups at the given points (um), after global placement. Every gate input is tied low. A group's
# scan flops take the clock net of the nearest ungated flop of the clock port, and the scan enable; the
# chains are stitched afterwards. Gates and ties are dont_touch. Flops are left free, since the tree
# builder stops at a dont_touch flop.
proc place_spares {points cells clock_port scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]

    set flops {}
    foreach inst [$block getInsts] {
        if {[scan_is_flop $inst]} {
            lassign [scan_clock_root [$inst findITerm CLK]] root gated
            if {$root eq $clock_port && !$gated} {
                lappend flops [list {*}[$inst getLocation] [[$inst findITerm CLK] getNet]]
            }
        }
    }
    set enable_net [[$block findBTerm $scan_enable] getNet]

    set group [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*_tie_low]]
    set created {}
    set tie_nets {}
    set width 0
    foreach {role name} $cells {
        set width [expr {$width + [[$db findMaster $name] getWidth]}]
    }
    foreach point $points {
        lassign [spare_nearest_row {*}$point $width] x y
        set low [odb::dbNet_create $block "spare_${group}_low"]
        set offset 0
        foreach {role name} $cells {
            set inst [odb::dbInst_create $block [$db findMaster $name] "spare_${group}_$role"]
            $inst setLocation [expr {round($x + $offset)}] $y
            $inst setPlacementStatus PLACED
            set offset [expr {$offset + [[$inst getMaster] getWidth]}]
            lappend created $inst
            if {$role eq "tie_low"} {
                [$inst findITerm L] connect $low
            } elseif {[string match flop* $role]} {
                set nearest {}
                foreach flop $flops {
                    set distance [expr {hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y)}]
                    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                        set nearest [list $distance [lindex $flop 2]]
                    }
                }
                [$inst findITerm D] connect $low
                [$inst findITerm CLK] connect [lindex $nearest 1]
                [$inst findITerm SE] connect $enable_net
            } elseif {![string match tie* $role]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
            }
        }
        lappend tie_nets $low
        incr group
    }

    # A dont_touch instance is skipped by global_connect, so supplies come first.
    global_connect
    foreach inst $created {
        if {![scan_is_flop $inst]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    foreach net $tie_nets {
        set_dont_touch [get_nets [$net getName]]
    }
    return $created
}
