source flow/common/kit.tcl
source flow/common/scan.tcl
source $::env(CHECK_SETTINGS)

set mode $::env(CHECK_MODE)
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

read_db $::env(CHECK_DB)
kit_read_libs SS $level_vts $level_macros
foreach sdc $level_sdc($mode) {
    read_sdc $sdc
}
set block [ord::get_db_block]

# CONSTRAINTS
# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, because the kit's Liberty gives the
# rising arc only without a condition, and its registers would show as unclocked in shift mode although
# sign-off times them. This session alone gives each such gate a generated clock on its output.
# The generated clock counts from the port, since one that counts from the gate's input hangs OpenSTA's
# search for unconstrained endpoints.
set open_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[sta::pin_sim_logic_value [get_pins $name/SE]] ne "1"} continue
    set port [lindex [scan_clock_root [$inst findITerm CLK]] 0]
    foreach clock [all_clocks] {
        if {[get_full_name [get_property $clock sources]] eq $port} {
            create_generated_clock -name open_gate_$open_gates -combinational -master_clock $clock \
                -source [get_ports $port] [get_pins $name/GCLK]
            incr open_gates
        }
    }
}
if {$open_gates > 0} {
    puts "note: $mode: $open_gates clock gates held open by SE get a generated clock in this check"
}

foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lrange $error 1 end]
    fail "$mode: [lindex $error 0] [lrange $objects 0 4]"
}
report_checks -unconstrained -path_delay max -group_path_count 1 -format end

if {$mode ne "func"} {
    puts "checks: $mode, $failures failures"
    exit [expr {$failures > 0}]
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Track positions of a layer across its direction, as a dict for lookup.
proc track_set {layer} {
    global block
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return {}
    }
    set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    return [dict create {*}[concat {*}[lmap track $tracks {list $track 1}]]]
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        fail "macro $name is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        if {![info exists tracks([$layer getName])]} {
            set tracks([$layer getName]) [track_set $layer]
        }
        set pin [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        } else {
            set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        }
        if {[dict size $tracks([$layer getName])] > 0 && ![dict exists $tracks([$layer getName]) $centre]} {
            fail "macro $name: pin [[$iterm getMTerm] getName] is off the [$layer getName] tracks"
            break
        }
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax]
            && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
            fail "macro $name lies in a placement blockage"
        }
    }
}
puts "checks: [llength $macros] macros"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$unconnected < 5} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    fail "$unconnected supply pins unconnected in all"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        fail "supply net [$net getName] fails check_power_grid: $message"
    }
}

puts "checks: $mode, $failures failures"
exit [expr {$failures > 0}]
