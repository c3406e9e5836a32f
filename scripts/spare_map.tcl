read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    global failures level
    puts "FAIL: spare_map: $level: $text"
    incr failures
}

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# SPARE GROUPS
# The placement stage names every spare cell spare_GROUP_ROLE.
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
if {[dict size $groups] == 0} {
    fail "no spare cell in [file tail $::env(SPARE_DB)]"
    exit 1
}

# NET CLASSES
# A constant net is a supply or the output of a tie cell.
proc is_constant {net} {
    if {[$net getSigType] in {POWER GROUND}} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc has_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            return 1
        }
    }
    return 0
}

# The input pins and output ports that an output pin drives
proc loads {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set found {}
    foreach other [$net getITerms] {
        if {$other ne $iterm && [$other isInputSignal]} {
            lappend found $other
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
            lappend found $bterm
        }
    }
    return $found
}

proc pin_name {term} {
    if {[string match *dbBTerm* $term]} {
        return "port [$term getName]"
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# The loads of a flop's output that are not the scan chain. The chain runs to the next flop's SI or to
# a scan_out port, at times through hold buffers, which are followed.
proc functional_loads {iterm} {
    set pending [loads $iterm]
    set found {}
    for {set step 0} {[llength $pending] > 0} {incr step} {
        if {$step > 1000} {
            return [list undecided "the scan path from [pin_name $iterm] runs past 1000 pins"]
        }
        set pending [lassign $pending load]
        if {[string match *dbBTerm* $load]} {
            if {![string match scan_out* [$load getName]]} {
                lappend found [pin_name $load]
            }
            continue
        }
        set master [[$load getInst] getMaster]
        set pin [[$load getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* [$master getName]]} continue
        if {[regexp {^(BUF|HB)} [$master getName]] && ![string match spare_* [[$load getInst] getName]]} {
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending {*}[loads $output]
                }
            }
            continue
        }
        lappend found [pin_name $load]
    }
    return [list decided $found]
}

# STATE OF EACH CELL
# A gate or flop is used once an input leaves the constants or an output drives a load. A flop's
# clock, scan enable and scan input are on the tree and the chains from the start, so only D and the
# loads beyond the chain count. Ties are judged last, by the cells that they feed.
set state [dict create]
set reason [dict create]
set ties {}
dict for {group cells} $groups {
    foreach inst $cells {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            lappend ties $inst
            continue
        }
        set flop [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
        set inputs 0
        set outputs 0
        set used {}
        set undecided {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$flop && $pin ne "D"} continue
                incr inputs
                if {$net eq "NULL"} {
                    lappend undecided "$pin has no net"
                } elseif {[is_constant $net]} {
                    continue
                } elseif {![has_driver $net]} {
                    lappend undecided "$pin is on [$net getName], which has no driver"
                } else {
                    lappend used "$pin=[$net getName]"
                }
            } elseif {[$iterm isOutputSignal]} {
                incr outputs
                if {$flop} {
                    lassign [functional_loads $iterm] verdict found
                    if {$verdict eq "undecided"} {
                        lappend undecided $found
                        continue
                    }
                } else {
                    set found [lmap load [loads $iterm] {pin_name $load}]
                }
                if {[llength $found] > 0} {
                    lappend used "$pin->[join $found ,]"
                }
            }
        }
        if {$inputs == 0 || $outputs == 0} {
            lappend undecided "$master has $inputs inputs and $outputs outputs to judge"
        }
        if {[llength $undecided] > 0} {
            dict set state $name undecided
            dict set reason $name [join $undecided "; "]
            fail "$name ($master): [join $undecided {; }]"
        } elseif {[llength $used] > 0} {
            dict set state $name used
            dict set reason $name [join $used " "]
        } else {
            dict set state $name free
            dict set reason $name ""
        }
    }
}

foreach inst $ties {
    set name [$inst getName]
    set used {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        foreach load [loads $iterm] {
            if {[string match *dbBTerm* $load]} {
                lappend used [pin_name $load]
                continue
            }
            set fed [[$load getInst] getName]
            if {![dict exists $state $fed] || [dict get $state $fed] eq "used"} {
                lappend used [pin_name $load]
            }
        }
    }
    if {$outputs != 1} {
        dict set state $name undecided
        dict set reason $name "$outputs outputs"
        fail "$name ([[$inst getMaster] getName]): $outputs outputs"
    } elseif {[llength $used] > 0} {
        dict set state $name used
        dict set reason $name "feeds [join $used ,]"
    } else {
        dict set state $name free
        dict set reason $name ""
    }
}

# MAP
# One row for each cell. A group's place is the centre of the box around its cells.
proc csv_field {text} {
    if {[regexp {[,"]} $text]} {
        return "\"[string map {\" \"\"} $text]\""
    }
    return $text
}

set rows [list "level,group,group_x_um,group_y_um,instance,master,x_um,y_um,state,connections"]
set counts [dict create free 0 used 0 undecided 0]
set free_masters [dict create]
foreach group [lsort -integer [dict keys $groups]] {
    set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $group]]
    set box [[lindex $cells 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    foreach inst $cells {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set cell_state [dict get $state $name]
        dict incr counts $cell_state
        if {$cell_state eq "free"} {
            dict incr free_masters $master
        } elseif {$cell_state eq "used"} {
            puts "used: $level $name $master: [dict get $reason $name]"
        }
        lassign [$inst getLocation] x y
        lappend rows [join [list $level $group [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]] \
            $name $master [um $x] [um $y] $cell_state [csv_field [dict get $reason $name]]] ,]
    }
}

puts [format "spare_map: %s: %d groups, %d cells, %d free, %d used, %d undecided" $level [dict size $groups] \
    [expr {[llength $rows] - 1}] [dict get $counts free] [dict get $counts used] [dict get $counts undecided]]
foreach master [lsort [dict keys $free_masters]] {
    puts "free: $level $master [dict get $free_masters $master]"
}

# A map with undecided cells is not written, and an older one is removed, so that no stale map is
# handed over.
file delete $::env(SPARE_MAP)
if {$failures > 0} {
    puts "FAIL: spare_map: $level: no map written, with $failures undecided"
    exit 1
}
file mkdir [file dirname $::env(SPARE_MAP)]
set file [open $::env(SPARE_MAP) w]
puts $file [join $rows \n]
close $file
puts "spare_map: $level: written to $::env(SPARE_MAP)"
