# DETAILED ROUTING OF AN ECO'S NETS ALONE
# The detailed router routes every regular net of the block from its guide, whatever wiring the net
# already has: an ECO of 390 nets at the top ran as long as the first routing (its 0th pass alone past
# 30 minutes, stopped after 75). Nets that the ECO did not touch are therefore held: each one's wire is
# detached from it, the wire's shapes are copied to special wiring, and the net is marked special, so
# that the router reads its shapes as fixed and routes only the nets left regular; its guides go, since
# the router reads the guides of special nets too. Afterwards the
# special wiring is removed and each held net gets its own wire back unchanged.

# Copy a wire's segments and vias into a special wire of its net.
proc held_route_copy {net wire} {
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set count 0
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $path_shape]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {$via eq "NULL"} {
                    error "held_route: a via of net [$net getName] has no master"
                }
                odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr count
        }
    }
    odb::delete_dbWirePathItr $itr
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    return $count
}

# Hold every routed signal net that is not in the list of nets to route. Returns the held nets and
# their wires, for held_route_release.
proc held_route_hold {route_nets} {
    set block [ord::get_db_block]
    set free [dict create]
    foreach name $route_nets {
        dict set free $name 1
    }
    # The access points that the first routing saved in the database made the router crash as it wrote
    # its own back (odb::dbITerm::setAccessPoint, in a trial on l1d_part_route_6's routed database), so
    # they are cleared first; the router finds them again.
    set indices [dict create]
    foreach inst [$block getInsts] {
        dict set indices [$inst getPinAccessIdx] 1
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach index [dict keys $indices] {
                $master clearPinAccess $index
            }
        }
    }
    set held {}
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $free [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr shapes [held_route_copy $net $wire]
        $wire detach
        $net clearGuides
        $net setSpecial
        lappend held $net $wire
    }
    puts "held_route: [expr {[llength $held] / 2}] nets held with $shapes shapes, [dict size $free] nets to route"
    return $held
}

# Give each held net its own wire back and remove the special wiring made for it. A held net that the
# router gave a wire of its own, or whose special wiring it changed, stops the stage.
proc held_route_release {held} {
    foreach {net wire} $held {
        if {[$net getWire] ne "NULL"} {
            error "held_route: the router wired the held net [$net getName]"
        }
        set swires [$net getSWires]
        if {[llength $swires] != 1} {
            error "held_route: the held net [$net getName] has [llength $swires] special wires, not 1"
        }
        odb::dbSWire_destroy [lindex $swires 0]
        $net clearSpecial
        $wire attach $net
    }
    puts "held_route: [expr {[llength $held] / 2}] held nets have their wires back"
}
