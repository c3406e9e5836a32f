# The tree builder puts macros on a tree of their own, clocked well apart from the registers that feed
# them, which costs hold buffers on every macro input. The macros' clock pins are therefore taken off
# before the tree is built, and hung on the register tree afterwards.
proc clock_detach_macros {pin_names} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin_name $pin_names {
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            lappend detached [list [$inst getName] $pin_name [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
    return $detached
}

# Depth of every net of the tree below the clock port, counted in buffers and inverters, with the
# location of its driver. Clock gates end the walk, since their branches are balanced by the builder.
proc clock_tree_nets {port} {
    set block [ord::get_db_block]
    set start [[$block findBTerm $port] getNet]
    set found [dict create [$start getName] [list 0 {}]]
    set queue [list $start 0]
    while {[llength $queue]} {
        set queue [lassign $queue net depth]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set next [$out getNet]
                    lassign [$inst getLocation] x y
                    dict set found [$next getName] [list [expr {$depth + 1}] [list $x $y]]
                    lappend queue $next [expr {$depth + 1}]
                }
            }
        }
    }
    return $found
}

# Each group of macros gets a buffer of its own beside its clock pins, fed from the nearest tree net
# whose driver switches early enough that the macros are clocked about lead ps (slow corner) ahead of
# the registers' mean. That takes hold from the macro inputs and gives time to the read path that
# follows. The buffer and its wire are first taken as 40 ps; then each group's arrival is measured, and
# a group more than 10 ps late moves to a tree net that switches earlier by the difference, for up to
# three rounds. A buffer that drives many pins, such as the top's register files, takes longer than
# 40 ps. A group that comes early is left there, since that only eases hold on its inputs.
proc clock_tree_drivers {port} {
    set block [ord::get_db_block]
    set drivers {}
    dict for {name entry} [clock_tree_nets $port] {
        lassign $entry depth location
        if {$location eq ""} continue
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {![dict size $arrival]} continue
            lappend drivers [list $name {*}$location [expr {1e12 * [dict get [lindex [dict values $arrival] 0] slow]}]]
        }
    }
    return $drivers
}

# BLOCKED AREAS
# The top's notch is left out of its die, but the tree builder works on the bounding box: it once fed
# u_part3's clock pin, south of the notch, from a leaf buffer north of it, and global route stopped on
# that net (GRT-0116, run top_route_4). The areas that no clock wire may cross are the block's own
# obstructions on the clock layer that measure at least 20 um each way. A partition has none.
proc clock_blocked_rects {} {
    global clock_layer clock_blocked
    if {[info exists clock_blocked]} {
        return $clock_blocked
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rects {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $clock_layer} continue
        if {[$box getDX] < 20 * $dbu || [$box getDY] < 20 * $dbu} continue
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set clock_blocked [lsort -unique $rects]
    return $clock_blocked
}

# Areas that a moved clock pin's new wire goes round, besides the blocked areas: the bounding box of the
# macros whose instance names match the level's clock_move_macros. In the partition the tag macros and
# their M5 grid made the wire of a leaf buffer moved across them 121.7 ps long where the estimate gave
# 55.5 um straight through (run l1d_part_route_6). No clock wire crosses them at the tree stage, so they
# are not blocked areas: only the moves count them.
proc clock_move_rects {} {
    global clock_move_macros clock_move_blocked
    if {[info exists clock_move_blocked]} {
        return $clock_move_blocked
    }
    set clock_move_blocked {}
    if {![info exists clock_move_macros]} {
        return $clock_move_blocked
    }
    foreach pattern $clock_move_macros {
        set box {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} continue
            set bbox [$inst getBBox]
            set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
            set box [expr {$box eq "" ? $edges : [list [expr {min([lindex $box 0], [lindex $edges 0])}] \
                [expr {min([lindex $box 1], [lindex $edges 1])}] [expr {max([lindex $box 2], [lindex $edges 2])}] \
                [expr {max([lindex $box 3], [lindex $edges 3])}]]}]
        }
        if {$box eq ""} {
            error "clock: no macro matches the move area $pattern"
        }
        lappend clock_move_blocked $box
    }
    return $clock_move_blocked
}

# Length of a wire between two points, in database units, round the blocked areas and, for a move, the
# move areas. An area that spans the pair's box across its width or height is passed at its nearer end;
# an end on the die's edge cannot be passed.
proc clock_path_length {x1 y1 x2 y2 {move 0}} {
    set length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    set die [[ord::get_db_block] getDieArea]
    set never 1e15
    foreach rect [concat [clock_blocked_rects] [expr {$move ? [clock_move_rects] : {}}]] {
        lassign $rect xl yl xh yh
        if {min($x1, $x2) > $xl && max($x1, $x2) < $xh && min($y1, $y2) <= $yl && max($y1, $y2) >= $yh} {
            set low [expr {$xl > [$die xMin] ? $x1 + $x2 - 2 * $xl : $never}]
            set high [expr {$xh < [$die xMax] ? 2 * $xh - $x1 - $x2 : $never}]
            set length [expr {max($length, abs($y1 - $y2) + min($low, $high))}]
        } elseif {min($y1, $y2) > $yl && max($y1, $y2) < $yh && min($x1, $x2) <= $xl && max($x1, $x2) >= $xh} {
            set low [expr {$yl > [$die yMin] ? $y1 + $y2 - 2 * $yl : $never}]
            set high [expr {$yh < [$die yMax] ? 2 * $yh - $y1 - $y2 : $never}]
            set length [expr {max($length, abs($x1 - $x2) + min($low, $high))}]
        }
    }
    return $length
}

# Every net of the clock trees below the given ports, through buffers, inverters and clock gates. The
# tree builder's nets are not yet typed as clock nets when it returns.
proc clock_all_nets {ports} {
    set block [ord::get_db_block]
    set found [dict create]
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return [dict values $found]
}

proc clock_iterm_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets below a buffer or inverter of the tree, which a sink of its own subtree must not feed it.
proc clock_nets_below {inst} {
    set found {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$current getMaster] getName]]} continue
        foreach out [$current getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            set net [$out getNet]
            if {[$net getName] in $found} continue
            lappend found [$net getName]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend queue [$iterm getInst] }
            }
        }
    }
    return $found
}

# Clock pins whose wire from their driver would go more than 20 um round a blocked area, as
# {net iterm extra_um}.
proc clock_crossings {ports} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    if {![llength [clock_blocked_rects]]} {
        return $found
    }
    set nets [clock_all_nets $ports]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && $net ni $nets} {
            lappend nets $net
        }
    }
    foreach net $nets {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [clock_iterm_point $iterm] }
        }
        if {$source eq ""} {
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {$source eq ""} continue
        lassign $source x1 y1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [clock_iterm_point $iterm] x2 y2
            set extra [expr {[clock_path_length $x1 $y1 $x2 $y2] - abs($x1 - $x2) - abs($y1 - $y2)}]
            if {$extra > 20 * $dbu} {
                lappend found [list $net $iterm [expr {$extra / double($dbu)}]]
            }
        }
    }
    return $found
}

# Each clock pin that sits across a blocked area from its driver moves to the tree net nearest to it by
# the wire round the area, among those that switch no later than its own and lie outside its subtree.
# Later moves (clock_nearest_driver) count the same wire, and the branches are balanced after this.
proc clock_route_around {port} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set crossings [clock_crossings [list $port]]
    if {![llength $crossings]} {
        return
    }
    # The drivers' arrivals are read from the timing graph, which is brought up to date first.
    sta::worst_slack_cmd max
    set drivers [lsearch -all -inline -not -regexp [clock_tree_drivers $port] {^clock_macro_}]
    set tree [clock_tree_nets $port]
    foreach item $crossings {
        lassign $item net iterm extra
        if {![dict exists $tree [$net getName]]} continue
        set times [lmap driver $drivers {expr {[lindex $driver 0] eq [$net getName] ? [lindex $driver 3] : [continue]}}]
        if {![llength $times]} {
            error "clock: no arrival at the driver of [$net getName]"
        }
        set goal [lindex $times 0]
        set below [clock_nets_below [$iterm getInst]]
        lassign [clock_iterm_point $iterm] x y
        set best ""
        set best_distance 1e15
        foreach driver $drivers {
            lassign $driver name net_x net_y time
            if {$time > $goal + 10.0 || $name eq [$net getName] || $name in $below} continue
            set distance [clock_path_length $net_x $net_y $x $y]
            if {$distance < $best_distance} {
                set best [list $name $time]
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "clock: [[$iterm getInst] getName] lies across a blocked area from [$net getName], and no tree net can feed it"
        }
        lassign $best name time
        clock_connect $iterm $name $best_distance
        puts [format "clock: %s/%s was %.1f um round a blocked area from %s (%.1f ps), now fed from %s (%.1f ps, %.1f um)" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] $extra [$net getName] $goal $name $time \
            [expr {$best_distance / double($dbu)}]]
    }
}

# TRUNKS
# A clock pin that moves more than 60 um is fed through a trunk: a BUFx12 beside its new driver and
# repeaters every 50 um along the wire's way, so that the long wire has drivers of its own, the leaf
# net it leaves keeps its slew, and its delay is made of cells that scale with the corner as the rest
# of the tree does. A single 212 um trunk wire to u_part3's pin balanced at the slow corner left that
# partition's inputs 100 ps short of hold at the fast one (first top tree with trunks).
proc clock_connect {iterm name distance} {
    global clock_root_buffer clock_trunks
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [$block findNet $name]
    if {$distance <= 60 * $dbu} {
        $iterm disconnect
        $iterm connect $net
        return
    }
    if {![info exists clock_trunks]} {
        set clock_trunks 0
    }
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} {
        error "clock: $name has no driver for a trunk buffer"
    }
    lassign [$driver getLocation] x1 y1
    lassign [clock_iterm_point $iterm] x2 y2
    set feed $net
    foreach point [list [list $x1 $y1] {*}[clock_path_points $x1 $y1 $x2 $y2 [expr {50 * $dbu}]]] {
        lassign $point x y
        set buffer [clock_insert_buffer "clock_trunk_$clock_trunks" $clock_root_buffer $feed [list $iterm] $x $y]
        set feed [[$buffer findITerm Y] getNet]
        incr clock_trunks
    }
}

# Points every step along an L-shaped way from (x1, y1) to (x2, y2), short of the end. Of the two ways,
# the one that keeps clear of the blocked areas and of hardened blocks and macros is taken.
proc clock_path_points {x1 y1 x2 y2 step} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lappend boxes {*}[clock_blocked_rects]
    set best ""
    foreach corner [list [list $x1 $y2] [list $x2 $y1]] {
        lassign $corner xc yc
        set points {}
        set legs [list [list $x1 $y1 $xc $yc] [list $xc $yc $x2 $y2]]
        set total [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
        for {set along $step} {$along < $total - $step / 2} {set along [expr {$along + $step}]} {
            set left $along
            foreach leg $legs {
                lassign $leg ax ay bx by
                set length [expr {abs($bx - $ax) + abs($by - $ay)}]
                if {$left <= $length} {
                    set fraction [expr {$length > 0 ? double($left) / $length : 0.0}]
                    lappend points [list [expr {round($ax + ($bx - $ax) * $fraction)}] [expr {round($ay + ($by - $ay) * $fraction)}]]
                    break
                }
                set left [expr {$left - $length}]
            }
        }
        set hits 0
        foreach point $points {
            lassign $point x y
            foreach box $boxes {
                lassign $box xl yl xh yh
                if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} { incr hits }
            }
        }
        if {$best eq "" || $hits < $best_hits} {
            set best $points
            set best_hits $hits
        }
    }
    return $best
}

# The pin that a move takes: a trunk buffer's input where the pin hangs on a trunk.
proc clock_trunk_source {iterm} {
    while {1} {
        set driver ""
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "" || ![regexp {^clock_trunk_} [$driver getName]]} {
            return $iterm
        }
        set iterm [$driver findITerm A]
    }
}

# A move can take every pin off a buffer of the tree, which then switches with no load (13 such
# buffers at the top in run top_route_5).
proc clock_count_orphans {ports} {
    set count 0
    foreach net [clock_all_nets $ports] {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "" || $loads || [llength [$net getBTerms]]} continue
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            incr count
        }
    }
    puts "clock: $count buffers of the tree with no load"
}

# Stops the stage while a clock wire would still cross a blocked area.
proc clock_check_crossings {ports} {
    set crossings [clock_crossings $ports]
    foreach item $crossings {
        lassign $item net iterm extra
        puts [format "clock: %s/%s lies %.1f um round a blocked area from its driver on %s" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] $extra [$net getName]]
    }
    if {[llength $crossings]} {
        error "clock: [llength $crossings] clock pins across a blocked area from their driver"
    }
}

# The nearest driver to (x, y) that switches between goal - 60 and goal ps, by the wire round the
# blocked areas and the move areas.
proc clock_nearest_driver {drivers x y goal} {
    set best ""
    set best_distance inf
    foreach driver $drivers {
        lassign $driver name net_x net_y time
        if {$time > $goal || $time < $goal - 60.0} continue
        set distance [clock_path_length $net_x $net_y $x $y 1]
        if {$distance < $best_distance} {
            set best [list {*}$driver $distance]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock: no tree net switches between [expr {$goal - 60}] and $goal ps"
    }
    return $best
}

# KEEPOUTS
# Areas where no buffer of the register tree stands, from the level's clock_keepouts (a procedure that
# returns {xl yl xh yh} rectangles in database units). In the partition the tree builder put an H-tree
# buffer in the channel between the tag pairs, where the tags draw their current and its drop was the
# worst point of the partition (0.52 % on VDD, run l1d_part_route_6). A buffer standing in such an area
# goes to the nearest edge outside it and is legalized there. The macros' own clock buffers stay
# beside their clock pins.
proc clock_leave_keepouts {ports} {
    if {[info commands clock_keepouts] eq ""} {
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rects [clock_keepouts]
    set moved 0
    foreach net [clock_all_nets $ports] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || [regexp {^clock_macro_} [$inst getName]]} continue
            set box [$inst getBBox]
            set width [$box getDX]
            foreach rect $rects {
                lassign $rect xl yl xh yh
                set x [$box xMin]
                set y [$box yMin]
                if {$x + $width <= $xl || $x >= $xh || $y + [$box getDY] <= $yl || $y >= $yh} continue
                set margin [expr {$dbu / 2}]
                set choices [list [list [expr {$x + $width - $xl + $margin}] [expr {$xl - $width - $margin}] $y] \
                    [list [expr {$xh - $x + $margin}] [expr {$xh + $margin}] $y] \
                    [list [expr {$y + [$box getDY] - $yl + $margin}] $x [expr {$yl - [$box getDY] - $margin}]] \
                    [list [expr {$yh - $y + $margin}] $x [expr {$yh + $margin}]]]
                lassign [lindex [lsort -integer -index 0 $choices] 0] distance new_x new_y
                $inst setLocation $new_x $new_y
                $inst setPlacementStatus PLACED
                incr moved
                puts [format "clock: %s moved %.1f um out of a keepout" [$inst getName] [expr {$distance / double($dbu)}]]
                break
            }
        }
    }
    puts "clock: $moved tree buffers moved out of the keepouts"
}

# Mean slow-corner arrival at a list of iterms, in ps.
proc clock_mean_arrival {iterms} {
    # The arrivals are read from the timing graph, which is brought up to date first.
    sta::worst_slack_cmd max
    set sum 0.0
    foreach iterm $iterms {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict size $arrival]} {
            error "clock: no clock arrives at [get_full_name $pin]"
        }
        set sum [expr {$sum + 1e12 * [dict get [lindex [dict values $arrival] 0] slow]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

proc clock_attach_macros {detached port lead groups buffer} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # In func every clock is named after its port.
    set mean [dict get [clock_means [list $port]] $port]
    set drivers [clock_tree_drivers $port]

    set members [dict create]
    foreach item $detached {
        lassign $item inst_name pin_name
        set group ""
        foreach {label pattern} $groups {
            if {[regexp $pattern $inst_name]} {
                set group $label
                break
            }
        }
        if {$group eq ""} {
            error "clock: macro $inst_name is in no clock group"
        }
        dict lappend members $group [[$block findInst $inst_name] findITerm $pin_name]
    }

    set feed_goal [dict create]
    set feed_buffer [dict create]
    dict for {group iterms} $members {
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            set box [$iterm getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {$sum_x / [llength $iterms]}]
        set y [expr {$sum_y / [llength $iterms]}]
        set goal [expr {$mean - $lead - 40.0}]
        lassign [clock_nearest_driver $drivers $x $y $goal] name - - time distance

        set inst [odb::dbInst_create $block [$db findMaster $buffer] "clock_macro_${group}_buffer"]
        set net [odb::dbNet_create $block "clock_macro_$group"]
        $net setSigType CLOCK
        [$inst findITerm A] connect [$block findNet $name]
        [$inst findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm connect $net
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set feed_goal $group $goal
        dict set feed_buffer $group $inst
        puts [format "clock: %d %s macros on %s, fed from %s (%.1f ps, registers' mean %.1f ps, %.1f um)" \
            [llength $iterms] $group [$inst getName] $name $time $mean [expr {$distance / double($dbu)}]]
    }

    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set moved 0
        dict for {group iterms} $members {
            set arrival [clock_mean_arrival $iterms]
            set error [expr {$arrival - ($mean - $lead)}]
            puts [format "clock: round %d, %s macros at %.1f ps, %.1f ps off their goal" $round $group $arrival $error]
            if {$error <= 10.0} continue
            set inst [dict get $feed_buffer $group]
            set goal [expr {[dict get $feed_goal $group] - $error}]
            lassign [$inst getLocation] x y
            lassign [clock_nearest_driver $drivers $x $y $goal] name - - time distance
            set input [$inst findITerm A]
            if {[[$input getNet] getName] eq $name} continue
            $input disconnect
            $input connect [$block findNet $name]
            dict set feed_goal $group $goal
            incr moved
            puts [format "clock: %s macros now fed from %s (%.1f ps, %.1f um)" $group $name $time \
                [expr {$distance / double($dbu)}]]
        }
        if {!$moved} break
    }
}

proc clock_pins_of {detached port} {
    set found {}
    foreach item $detached {
        if {[lindex $item 2] eq $port} {
            lappend found $item
        }
    }
    return $found
}

# Mean clock arrival at the slow corner of the registers and of each macro pin.
proc clock_report_macro_lead {detached} {
    dict for {clock latencies} [::clock_arrival::latencies] {
        set sum 0
        dict for {pin corners} $latencies {
            set sum [expr {$sum + [dict get $corners slow]}]
        }
        puts [format "clock: %s registers' mean arrival %.1f ps (slow)" $clock [expr {1e12 * $sum / [dict size $latencies]}]]
    }
    foreach item $detached {
        set pin [get_pins [lindex $item 0]/[lindex $item 1]]
        dict for {name corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            puts [format "clock: %s arrives at %.1f ps (slow)" [get_full_name $pin] [expr {1e12 * [dict get $corners slow]}]]
        }
    }
}

# A buffer placed at the given point, put between a net and the listed input pins.
proc clock_insert_buffer {name master net iterms x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Mean slow-corner arrival of each clock's registers at this level.
proc clock_means {clocks} {
    set means {}
    set all [::clock_arrival::latencies]
    foreach clock $clocks {
        set sum 0
        set pins [dict get $all $clock]
        dict for {pin corners} $pins {
            set sum [expr {$sum + [dict get $corners slow]}]
        }
        dict set means $clock [expr {1e12 * $sum / [dict size $pins]}]
    }
    return $means
}

# Clocks whose registers exchange data are brought to one mean arrival by buffers put ahead of every
# root load of the earlier clock's port. The first round adds one buffer and measures its delay, and
# later rounds add as many as the remaining gap needs.
proc clock_balance {clocks buffer} {
    set block [ord::get_db_block]
    set step {}
    set added {}
    for {set round 0} {$round < 8} {incr round} {
        estimate_parasitics -placement
        set means [clock_means $clocks]
        puts "clock: round $round, registers' mean arrival (slow, ps): [dict map {name mean} $means {format %.1f $mean}]"
        dict for {name count} $added {
            dict set step $name [expr {max(5.0, ([dict get $means $name] - [dict get $before $name]) / $count)}]
        }
        set before $means
        set added {}
        set target [tcl::mathfunc::max {*}[dict values $means]]
        dict for {name mean} $means {
            set gap [expr {$target - $mean}]
            if {$gap <= 12.0} continue
            # A buffer in the chain takes a little longer than the first one measured alone, so each
            # round aims a tenth short and the chain comes up to the target from below.
            set count [expr {[dict exists $step $name] ? max(1, int(0.9 * $gap / [dict get $step $name])) : 1}]
            dict set added $name $count
            for {set index 0} {$index < $count} {incr index} {
                set net [[$block findBTerm $name] getNet]
                set loads {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend loads $iterm
                    }
                }
                lassign [[[lindex $loads 0] getInst] getLocation] x y
                clock_insert_buffer "clock_delay_${name}_${round}_$index" $buffer $net $loads $x $y
            }
        }
        if {![dict size $added]} {
            return
        }
    }
    error "clock: the trees did not come within 12 ps of each other in 8 rounds"
}

# The registers inside a hardened block are clocked at its pin's arrival plus the latency that its view
# gives.
proc clock_report_blocks {latency} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $latency $master]} continue
        set pin [get_pins [$inst getName]/clk]
        dict for {name corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            set arrival [expr {1e12 * [dict get $corners slow]}]
            puts [format "clock: %s pin at %.1f ps, its registers at %.1f ps (slow)" [$inst getName] $arrival \
                [expr {$arrival + [dict get $latency $master slow]}]]
        }
    }
}

proc clock_report_latency {} {
    foreach corner {slow fast} {
        report_clock_skew -scenes $corner -digits 1
    }
    report_clock_latency -digits 1
}

# Register clock pins below a clock gate, through the buffers of its branch.
proc clock_gate_sinks {gate} {
    set sinks {}
    set queue {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } elseif {![[$inst getMaster] isBlock]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# The tree builder balances a gated branch against the free ones only coarsely: behind the core port's
# entry gates the port registers came 60 ps after the registers' mean (run l1d_part_route_4), which
# sign-off's port skew does not allow, and at the top a subtree of the spine's west region came about
# 100 ps late and the partitions' registers 57 ps early (run top_route_3). A clock gate or a hardened
# block whose registers are more than limit ps off the mean, and a leaf buffer whose registers are more
# than limit ps late, move to a tree net that switches earlier or later by the difference, for up to
# three rounds. A leaf buffer never moves later, since a later net could lie below it, and leaf buffers
# move only where the level's settings ask for it.
proc clock_balance_branches {port limit latency leaves} {
    global balance_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tree [clock_tree_nets $port]
    set branches {}
    foreach inst [$block getInsts] {
        if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        if {[$clock getNet] eq "NULL" || ![dict exists $tree [[$clock getNet] getName]]} continue
        set sinks [clock_gate_sinks $inst]
        if {[llength $sinks]} { lappend branches [list $inst CLK $sinks 1] }
    }
    foreach leaf [expr {$leaves ? [clock_leaf_nets $port] : {}}] {
        set net [$block findNet [lindex $leaf 0]]
        set sinks {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {![[[$iterm getInst] getMaster] isBlock] && ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks $iterm
            }
        }
        if {$driver ne "" && [llength $sinks]} { lappend branches [list $driver A $sinks 0] }
    }
    # A hardened block's registers are clocked at its pin's arrival plus the latency of its view.
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $latency $master]} continue
        set pin [$inst findITerm clk]
        if {[$pin getNet] eq "NULL" || ![dict exists $tree [[$pin getNet] getName]]} continue
        lappend branches [list $inst clk [list $pin] 1 [dict get $latency $master slow]]
    }
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set mean [dict get [clock_means [list $port]] $port]
        # The macros' own feed nets are no place for registers: five leaf buffers hung on them made
        # the data macros' clock 125 ps later at global route than at the tree (first partition run
        # with these moves).
        set drivers [lsearch -all -inline -not -regexp [clock_tree_drivers $port] {^clock_macro_}]
        set moved 0
        foreach entry $branches {
            lassign $entry inst pin sinks either_way inside
            set error [expr {[clock_mean_arrival $sinks] + ($inside eq "" ? 0.0 : $inside) - $mean}]
            if {$error <= $limit && ($error >= -$limit || !$either_way)} continue
            set input [$inst findITerm $pin]
            # An early block gets buffers in front of its pin, about 15 ps each at the slow corner,
            # since a later tree net near its pin seldom exists and one far away brings a long wire
            # (up to 212 um to a partition pin, first top tree with these moves).
            if {$inside ne "" && $error < -$limit} {
                set box [$input getBBox]
                set count [expr {max(1, int(-$error / 15.0))}]
                for {set index 0} {$index < $count} {incr index} {
                    clock_insert_buffer "clock_delay_[$inst getName]_${round}_$index" $balance_buffer [$input getNet] \
                        [list $input] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                incr moved
                puts [format "clock: round %d, %s registers %.1f ps early, %d buffers ahead of its pin" $round [$inst getName] \
                    $error $count]
                continue
            }
            # A branch that an earlier move put behind a trunk buffer moves with that buffer.
            set input [clock_trunk_source $input]
            set goal [expr {[clock_mean_arrival [list $input]] - $error + 10.0}]
            lassign [[$input getInst] getLocation] x y
            if {[catch {clock_nearest_driver $drivers $x $y $goal} found]} {
                puts [format "clock: %s registers %.1f ps off the mean, no tree net near %.1f ps" [$inst getName] $error $goal]
                continue
            }
            lassign $found name - - time distance
            # Beyond 60 um the wire goes behind a trunk buffer beside the new driver, which takes about
            # 20 ps, so the net is sought that much earlier.
            if {$distance > 60 * $dbu} {
                if {[catch {clock_nearest_driver $drivers $x $y [expr {$goal - 20.0}]} found]} {
                    puts [format "clock: %s registers %.1f ps off the mean, no tree net near %.1f ps" [$inst getName] $error \
                        [expr {$goal - 20.0}]]
                    continue
                }
                lassign $found name - - time distance
            }
            set output [lindex [lmap iterm [[$input getInst] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
            if {[[$input getNet] getName] eq $name || ($output ne "" && [$output getName] eq $name)} continue
            clock_connect $input $name $distance
            incr moved
            puts [format "clock: round %d, %s registers %.1f ps off the mean, now fed from %s (%.1f ps, %.1f um)" \
                $round [$inst getName] $error $name $time [expr {$distance / double($dbu)}]]
        }
        if {!$moved} break
    }
}

# Spare flops lie in every corner of the die, and the tree builder joined them into clusters of their
# own, whose nets crossed the die (clock slew 180 ps and 94 ps of port skew at the top's spare flops,
# run top_route_3). They are taken off before the tree is built, and each joins the nearest leaf net of
# its clock afterwards.
proc clock_detach_spares {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_.*flop} [$inst getName]]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend detached [list [$inst getName] CLK [[$iterm getNet] getName]]
        $iterm disconnect
    }
    return $detached
}

# Leaf nets of a clock's tree, with the location of their driver: nets that reach a register's clock pin.
proc clock_leaf_nets {port} {
    set block [ord::get_db_block]
    set leaves {}
    dict for {name entry} [clock_tree_nets $port] {
        lassign $entry depth location
        if {$location eq ""} continue
        foreach iterm [[$block findNet $name] getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} continue
            lappend leaves [list $name {*}$location]
            break
        }
    }
    return $leaves
}

proc clock_attach_spares {detached port} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves [clock_leaf_nets $port]
    if {![llength $leaves]} {
        error "clock: no leaf net on the tree of $port"
    }
    set farthest 0.0
    foreach item [clock_pins_of $detached $port] {
        lassign $item inst_name pin_name
        set inst [$block findInst $inst_name]
        lassign [$inst getLocation] x y
        set best ""
        set best_distance inf
        foreach leaf $leaves {
            lassign $leaf name leaf_x leaf_y
            set distance [clock_path_length $leaf_x $leaf_y $x $y 1]
            if {$distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        [$inst findITerm $pin_name] connect [$block findNet $best]
        set farthest [expr {max($farthest, $best_distance / double($dbu))}]
    }
    puts [format "clock: %d spare flops of %s on their nearest leaf net, the farthest %.1f um from its driver" \
        [llength [clock_pins_of $detached $port]] $port $farthest]
}

# FAR SINKS
# Behind a clock gate the tree builder lays an H-tree without clustering its sinks, and a leaf buffer
# there drove registers up to 70 um away: 226.8 ps of clock slew at the typical corner behind the core
# port's entry gates and 73 ps of port skew (run l1d_part_route_5). Spare flops that join their nearest
# leaf can also lie far from its driver. Registers more than a cluster's diameter from their leaf
# buffer are grouped by place, at most a cluster's size within half its diameter, and each group gets
# a buffer of its own beside it, fed from the net that feeds the leaf buffer, so that it stands in
# parallel with the leaf buffer and keeps its number of stages.
proc clock_split_far_sinks {ports diameter size buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$diameter * $dbu}]
    set count 0
    set moved 0
    set nets [lsearch -all -inline -not -regexp [lmap net [clock_all_nets $ports] {$net getName}] {^clock_(macro|split)_}]
    foreach name $nets {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} continue
        set parent [[$driver findITerm A] getNet]
        if {$parent eq "NULL"} continue
        lassign [clock_iterm_point [$driver findITerm A]] x0 y0
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} continue
            lassign [clock_iterm_point $iterm] x y
            if {[clock_path_length $x0 $y0 $x $y 1] > $limit} {
                lappend far [list $iterm $x $y]
            }
        }
        while {[llength $far]} {
            lassign [lindex $far 0] - seed_x seed_y
            set group {}
            set rest {}
            foreach item $far {
                lassign $item iterm x y
                if {[llength $group] < $size && abs($x - $seed_x) + abs($y - $seed_y) <= $limit / 2} {
                    lappend group $item
                } else {
                    lappend rest $item
                }
            }
            set far $rest
            set sum_x 0
            set sum_y 0
            foreach item $group {
                set sum_x [expr {$sum_x + [lindex $item 1]}]
                set sum_y [expr {$sum_y + [lindex $item 2]}]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            clock_insert_buffer "clock_split_$count" $buffer $parent [lmap item $group {lindex $item 0}] $x $y
            incr count
            incr moved [llength $group]
        }
    }
    puts "clock: $moved registers more than $diameter um from their leaf buffer moved to $count buffers of their own"
}

# Spread of the registers' clock arrival at the slow corner: 10 %, mean, 90 % and the latest register.
proc clock_report_spread {} {
    dict for {clock latencies} [::clock_arrival::latencies] {
        set arrivals {}
        dict for {pin corners} $latencies {
            lappend arrivals [list [expr {1e12 * [dict get $corners slow]}] $pin]
        }
        set arrivals [lsort -real -index 0 $arrivals]
        set count [llength $arrivals]
        set sum 0.0
        foreach item $arrivals {
            set sum [expr {$sum + [lindex $item 0]}]
        }
        lassign [lindex $arrivals end] latest latest_pin
        puts [format "clock: %s registers (slow, ps): 10 %% %.1f, mean %.1f, 90 %% %.1f, latest %.1f at %s" $clock \
            [lindex $arrivals [expr {int(0.1 * $count)}] 0] [expr {$sum / $count}] \
            [lindex $arrivals [expr {int(0.9 * $count)}] 0] $latest [get_full_name $latest_pin]]
    }
}

# Routed clock wire against the clock nets' half-perimeter, in um. Before detailed routing the wire is 0.
proc clock_wire_figures {} {
    global build
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set hpwl 0.0
    set routed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} continue
        set hpwl [expr {$hpwl + ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {[$net getWire] ne "NULL"} {
            lappend routed [$net getName]
        }
    }
    set wire 0.0
    if {[llength $routed]} {
        suppress_message GRT 240
        report_wire_length -net [join $routed " "] -detailed_route -file $build/clock_wire.txt
        unsuppress_message GRT 240
        set file [open $build/clock_wire.txt]
        foreach line [lrange [split [read $file] "\n"] 1 end] {
            if {[llength $line] >= 3} {
                set wire [expr {$wire + [lindex $line 2]}]
            }
        }
        close $file
    }
    return [dict create clock_wire_um $wire clock_hpwl_um $hpwl]
}
