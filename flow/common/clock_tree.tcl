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

# The nearest driver to (x, y) that switches between goal - 60 and goal ps.
proc clock_nearest_driver {drivers x y goal} {
    set best ""
    set best_distance inf
    foreach driver $drivers {
        lassign $driver name net_x net_y time
        if {$time > $goal || $time < $goal - 60.0} continue
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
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
