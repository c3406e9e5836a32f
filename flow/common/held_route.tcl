# DETAILED ROUTING OF AN ECO'S NETS ALONE
# The detailed router routes every regular net of the block from its guide, whatever wiring the net
# already has: an ECO of 390 nets at the top ran as long as the first routing (its 0th pass alone past
# 30 minutes, stopped after 75). Nets that the ECO did not touch are therefore held: each one's wire is
# detached from it, the wire's shapes are copied to special wiring, and the net is marked special, so
# that the router reads its shapes as fixed and routes only the nets left regular; its guides are kept
# aside, since the router reads the guides of special nets too. Afterwards the special wiring is
# removed and each held net gets its own wire and guides back unchanged, so that a later round can route
# it again from its guide.
# The router does not test corner spacing between a held net's special wiring and a new route: in a
# 40 x 30 um window of l1d_part_route_7's first ECO round its checker found no marker with the held
# nets special and 32 corner-spacing markers between a routed and a held net once every net was
# regular again, 37 of sign-off's 43 over the block. Routing both nets of each such marker again, with
# the rest held, cleared those 41 and made 37 new ones (about 30 minutes a round at 4 threads), so it
# is not part of the flow. A level whose ECO must route clean turns holding off (eco_held_route).

# A wire's segments and vias, as {layer via x y xl yl xh yh}: a via with its master and place, and for
# each the metal layers it touches and its bounding box.
proc held_route_shapes {net wire} {
    set items {}
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set box [$shape getBox]
            set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $path_shape]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {$via eq "NULL"} {
                    error "held_route: a via of net [$net getName] has no master"
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                lappend items [list $layers $via [$point getX] [$point getY] {*}$edges]
            } else {
                lappend items [list [list [[$shape getTechLayer] getName]] [$shape getTechLayer] 0 0 {*}$edges]
            }
        }
    }
    odb::delete_dbWirePathItr $itr
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape

    # The path iterator skips the router's patches, so they are read from the wire's code: a RECT entry
    # (opcode 14) and three operands, relative to the point before it. The copy without them left 6 of
    # the partition's 43 corner-spacing errors against a patch that the router never saw (run
    # l1d_part_route_7). Every patch in those databases is a path of its own, a layer and a point and
    # then the rectangle, and any other layout stops the stage rather than lose a shape.
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
        if {([$wire getOpcode $index] & 31) != 14} continue
        set codes [lmap offset {3 2 1} {expr {[$wire getOpcode [expr {$index - $offset}]] & 31}}]
        if {$index < 3 || $codes ne {0 4 5}} {
            error "held_route: a patch of net [$net getName] does not follow a point of its own"
        }
        set layer [odb::dbTechLayer_getTechLayer [ord::get_db_tech] [$wire getData [expr {$index - 3}]]]
        set x [$wire getData [expr {$index - 2}]]
        set y [$wire getData [expr {$index - 1}]]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] xl yl xh yh
        lappend items [list [list [$layer getName]] $layer 0 0 [expr {$x + $xl}] [expr {$y + $yl}] \
            [expr {$x + $xh}] [expr {$y + $yh}]]
    }
    return $items
}

# Copy a wire's shapes into a special wire of its net.
proc held_route_copy {net items} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $items {
        lassign $item layers master x y xl yl xh yh
        if {[llength $layers] == 2} {
            odb::dbSBox_create $swire $master $x $y NONE
        } else {
            odb::dbSBox_create $swire $master $xl $yl $xh $yh NONE
        }
    }
}

# Layers of a cell's pins and of the vias that reach them: a held wire on these over a new or moved
# cell leaves the cell's pins without access. In top_route_8's second ECO round, which held every net
# that the round did not touch, the router ended with 151 shorts on M2 between routed nets and held
# wires, at cells that the round had placed under them.
set held_route_cell_layers {M1 V1 M2}
set held_route_bin 10000

# Whether any shape of ITEMS on the cell layers overlaps a box in the binned dict BINS.
proc held_route_over {items bins} {
    global held_route_cell_layers held_route_bin
    foreach item $items {
        lassign $item layers master x y xl yl xh yh
        set low 0
        foreach layer $layers {
            if {$layer in $held_route_cell_layers} { set low 1 }
        }
        if {!$low} continue
        for {set bx [expr {$xl / $held_route_bin}]} {$bx <= $xh / $held_route_bin} {incr bx} {
            for {set by [expr {$yl / $held_route_bin}]} {$by <= $yh / $held_route_bin} {incr by} {
                if {![dict exists $bins $bx,$by]} continue
                foreach box [dict get $bins $bx,$by] {
                    lassign $box x0 y0 x1 y1
                    if {$xl < $x1 && $xh > $x0 && $yl < $y1 && $yh > $y0} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

# Hold every routed signal net that is not in the list of nets to route, except those with a wire on a
# cell layer over one of CELLS (instances), which lose their wires and are routed as well. Returns the
# held nets and their wires, for held_route_release.
proc held_route_hold {route_nets {cells {}}} {
    global held_route_bin
    set block [ord::get_db_block]
    set free [dict create]
    foreach name $route_nets {
        dict set free $name 1
    }
    set bins [dict create]
    foreach inst $cells {
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for {set bx [expr {[$box xMin] / $held_route_bin}]} {$bx <= [$box xMax] / $held_route_bin} {incr bx} {
            for {set by [expr {[$box yMin] / $held_route_bin}]} {$by <= [$box yMax] / $held_route_bin} {incr by} {
                dict lappend bins $bx,$by $edges
            }
        }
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
    # Routing the nets beside the changed ones again as well made it worse: with every net within 0.5 um
    # of a changed net's guide routed again, sign-off found 628 corner-spacing errors and 2 open nets
    # where holding every other net had left 43 errors (l1d_part_route_7b against l1d_part_route_7).
    set held {}
    set shapes 0
    set over 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $free [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set items [held_route_shapes $net $wire]
        if {[dict size $bins] && [held_route_over $items $bins]} {
            odb::dbWire_destroy $wire
            dict set free [$net getName] 1
            incr over
            continue
        }
        held_route_copy $net $items
        incr shapes [llength $items]
        $wire detach
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
        $net setSpecial
        lappend held $net [list $wire $guides]
    }
    puts "held_route: [expr {[llength $held] / 2}] nets held with $shapes shapes, [dict size $free] nets to route,\
        $over of them for a wire over a new or moved cell"
    return $held
}

# Give each held net its own wire back and remove the special wiring made for it. A held net that the
# router gave a wire of its own, or whose special wiring it changed, stops the stage.
proc held_route_release {held} {
    foreach {net kept} $held {
        lassign $kept wire guides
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
        foreach item $guides {
            lassign $item layer via_layer xl yl xh yh congested jumper to_term
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $xl $yl $xh $yh] $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $to_term
        }
    }
    puts "held_route: [expr {[llength $held] / 2}] held nets have their wires back"
}
