source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/figures.tcl
source flow/part/settings.tcl

set failures 0
set faults {}
proc fail {kind message} {
    global failures faults
    dict incr faults $kind
    if {[dict get $faults $kind] <= 5} {
        puts "FAIL: $kind: $message"
    }
    incr failures
}
proc pass {kind message} {
    puts "pass: $kind: $message"
}

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
proc um {value} {
    global dbu
    return [format %.2f [expr {$value / double($dbu)}]]
}

# UTILIZATION
# The outline is fixed on the row and macro grids and set from the plan's cell estimate, so the placed
# design may stand apart from the target by two points, about 370 um2 of cells, before the outline is
# set again.
set figures [layout_figures]
set utilization [dict get $figures utilization_pct]
set text [format "%.1f %% against %.1f %% +/- %.1f" $utilization $target_utilization $utilization_tolerance]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail utilization $text
} else {
    pass utilization $text
}

# MACRO KEEP-OUTS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
            && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            fail keep_out "[$inst getName] lies within $macro_halo um of [$macro getName]"
            incr intruders
        }
    }
}
if {$intruders == 0} {
    pass keep_out "no cell within $macro_halo um of the [llength $macros] macros"
}

# MACRO ORIENTATION
# Every pin of a kit macro is on one edge. A macro's pins must face a macro of its own kind across a
# channel of the set width, whose pins face back. Data macros pair within a way, the lower half at the
# outer edge, and ways 0 and 1 stand west of the centre with the lower way to the south.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set pin $box
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            break
        }
    }
    if {[$pin xMin] == [$box xMin]} {
        return west
    } elseif {[$pin xMax] == [$box xMax]} {
        return east
    }
    return other
}

set before $failures
foreach macro $macros {
    set name [string map {\\ {}} [$macro getName]]
    set master [[$macro getMaster] getName]
    set box [$macro getBBox]
    set edge [pin_edge $macro]
    if {[regexp $data_pattern $name -> index]} {
        set channel $data_channel
        set way [expr {$index / 2}]
        set outer [expr {$index % 2 == 0}]
        set west_side [expr {$way < 2}]
        if {[expr {[$box xMax] < $centre_x}] != $west_side} {
            fail placement "$name of way $way stands on the wrong side of the centre"
        }
        if {$outer != ($west_side ? $edge eq "east" : $edge eq "west")} {
            fail orientation "$name holds the [expr {$outer ? "low" : "high"}] half and has its pins on the $edge edge"
        }
        set data_y($way) [$box yMin]
    } elseif {[regexp $tag_pattern $name -> way]} {
        set channel $tag_channel
    } else {
        fail placement "$name ($master) is no macro of the floorplan"
        continue
    }

    set facing {}
    foreach other $macros {
        if {$other eq $macro || [[$other getMaster] getName] ne $master} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] != [$box yMin]} continue
        set other_edge [pin_edge $other]
        if {$edge eq "east" && $other_edge eq "west"} {
            set gap [expr {[$other_box xMin] - [$box xMax]}]
        } elseif {$edge eq "west" && $other_edge eq "east"} {
            set gap [expr {[$box xMin] - [$other_box xMax]}]
        } else {
            continue
        }
        if {$gap > 0 && abs($gap - $channel * $dbu) <= 0.06 * $dbu} {
            set facing [$other getName]
        }
    }
    if {$facing eq ""} {
        fail orientation "$name has its pins on the $edge edge and faces no macro across a $channel um channel"
    }
}
foreach {south north} {0 1 2 3} {
    if {[info exists data_y($south)] && [info exists data_y($north)] && $data_y($south) >= $data_y($north)} {
        fail placement "way $south does not stand south of way $north"
    }
}
if {$failures == $before} {
    pass orientation "every macro faces its partner across its channel"
}

# PIN SIDES
set before $failures
set core_from [expr {$centre_x - $core_pin_span * $dbu / 2}]
set core_to [expr {$centre_x + $core_pin_span * $dbu / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        fail pin_side "$name has no pin"
        continue
    }
    set shape [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    if {[string match core_* $name]} {
        set wanted "north edge between [um $core_from] and [um $core_to] um"
        set good [expr {[$shape yMax] == [$die yMax] && $x >= $core_from && $x <= $core_to}]
    } else {
        set wanted "south edge west of [expr {$link_pin_span}] um"
        set good [expr {[$shape yMin] == [$die yMin] && $x <= $link_pin_span * $dbu}]
    }
    if {!$good} {
        fail pin_side "$name at ([um $x], [um [$shape yMin]]) is not on the $wanted"
    } elseif {$layer ni $pin_layers} {
        fail pin_side "$name is on $layer, not on one of $pin_layers"
    }
}
if {$failures == $before} {
    pass pin_side "core port on the north edge, link, clock, reset and scan at the west end of the south edge"
}

# SCAN CHAINS
# A chain is followed from scan_in through each flop's SI and QN, and through any buffers that repair
# put on the way, to scan_out.
proc chain_next {net bit} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$bit\]"} {
                    return end
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[scan_is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend further $output
                    }
                }
            }
        }
        set nets $further
    }
    return {}
}

set before $failures
set flops {}
foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
        dict set flops [$inst getName] 0
    }
}
dict for {root bits} $scan_chains {
    foreach bit $bits {
        set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
        set length 0
        set roots {}
        set step [chain_next $net $bit]
        while {$step ne "" && $step ne "end" && $length <= [dict size $flops]} {
            incr length
            dict incr flops [$step getName]
            dict set roots [lindex [scan_clock_root [$step findITerm CLK]] 0] 1
            set step [chain_next [[$step findITerm QN] getNet] $bit]
        }
        if {$length == 0 || $step ne "end"} {
            fail chain "chain $bit from scan_in\[$bit\] ends after $length flops without reaching scan_out\[$bit\]"
        } elseif {[dict keys $roots] ne [list $root]} {
            fail chain "chain $bit mixes clocks [dict keys $roots]"
        } else {
            pass chain "chain $bit on $root has $length flops"
        }
    }
}
set off 0
set twice 0
dict for {name count} $flops {
    if {$count == 0} {incr off}
    if {$count > 1} {incr twice}
}
if {$off > 0 || $twice > 0} {
    fail chain "$off scan flops are on no chain and $twice on more than one"
}

# ROUTING LAYERS
set before $failures
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
if {$max_routing_layer ne "M6"} {
    fail layer "the flow routes up to $max_routing_layer, and the partition must stop at M6"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                fail layer "pin [$bterm getName] is on [[$shape getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fail layer "[$net getName] has a strap on [$layer getName]"
                break
            }
        }
    }
}
if {$failures == $before} {
    pass layer "pins and power grid within $max_routing_layer"
}

dict for {kind count} $faults {
    if {$count > 5} {
        puts "FAIL: $kind: $count faults in all"
    }
}
puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]
