# CORNER-SPACING REPAIR ON A ROUTED DATABASE
# The detailed router does not test corner spacing between a net that it routes and a held net's
# special wiring (flow/common/held_route.tcl), so an ECO that holds the untouched nets leaves
# corner-spacing errors where a new route ends diagonally beside a held wire: 362 in top_route_8's
# third round, 91 on M2, 269 on M3 and 2 on M4. In the 12 of them read in its database, each pair
# is two line ends (a wire, a via's enclosure or a router patch) on neighbouring tracks, 18 nm apart
# across the tracks and 0 to 3 nm apart along them, where the layers' rule asks for 20 nm between
# convex corners (CORNERSPACING CONVEXCORNER SPACING 0.02 on M2 to M4).
#
# Each such pair is repaired by lengthening one of the two line ends along its track past the other
# one's end, so that the two run side by side at the tracks' own spacing and no longer face each
# other corner to corner. The lengthening is a rectangle added to the net's wire, as the router adds
# its own patches, so no wire, via or cell moves. The router's checker is run over the die before and
# after: a patch near which any new marker appears is taken back and the next choice is tried (the
# other net's line end, then a longer patch), and a pair that no choice repairs stays as it is and is
# reported.

# Markers of a checker report, as {type {nets} layer xl yl xh yh} in database units.
proc corner_fix_read_report {file} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set stream [open $file]
    set text [read $stream]
    close $stream
    set markers {}
    set pattern {violation type: ([^\n]+)\n\s+srcs:([^\n]*)\n\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
    set entries [regexp -all -inline $pattern $text]
    foreach {all type sources xl yl xh yh layer} $entries {
        set nets {}
        foreach source [regexp -all -inline {\S+} $sources] {
            # The names are the database's own, escapes included.
            if {[regsub {^net:} $source {} name]} {
                lappend nets $name
            }
        }
        lappend markers [list $type $nets $layer {*}[lmap value [list $xl $yl $xh $yh] {
            expr {round($value * $dbu)}
        }]]
    }
    if {[llength $markers] != [regexp -all {violation type:} $text]} {
        error "corner_fix: [regexp -all {violation type:} $text] markers in $file, [llength $markers] read"
    }
    return $markers
}

# Run the router's checker over the die; returns its markers.
proc corner_fix_check {file} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    file delete $file
    drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $file \
        -marker_name corner_fix
    if {![file exists $file]} {
        error "corner_fix: the checker wrote no report"
    }
    return [corner_fix_read_report $file]
}

# The rectangles of a net's wire on one layer: its segments, its vias' shapes on the layer and the
# router's patches, as {xl yl xh yh}.
proc corner_fix_rects {net layer_name} {
    set rects {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $rects
    }
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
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
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
                    lappend rects [list [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
                        [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
                }
            } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
                set box [$shape getBox]
                lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $itr
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    # Patches, read from the wire's code as in held_route_shapes.
    set count [$wire length]
    for {set index 3} {$index < $count} {incr index} {
        if {([$wire getOpcode $index] & 31) != 14} continue
        set layer [odb::dbTechLayer_getTechLayer [ord::get_db_tech] [$wire getData [expr {$index - 3}]]]
        if {[$layer getName] ne $layer_name} continue
        set x [$wire getData [expr {$index - 2}]]
        set y [$wire getData [expr {$index - 1}]]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] xl yl xh yh
        lappend rects [list [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]]
    }
    return $rects
}

# The patch that lengthens NET's line end at a corner-spacing marker past the other line end by
# OVERLAP, or {} if the net has no rectangle with a corner on the marker's box. The marker's box
# spans the gap between the two corners; the line ends are lengthened along the layer's tracks. (Taken
# across the box's shorter side instead, two markers on M4, whose box is 32 by 24 nm, got patches
# across the tracks, in the first trial on top_route_8.)
proc corner_fix_patch {net layer xl yl xh yh overlap} {
    set along_y [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]
    foreach rect [corner_fix_rects $net $layer] {
        lassign $rect rxl ryl rxh ryh
        if {$along_y} {
            # The rectangle's corner must sit on a corner of the box, with the rectangle beside the box
            # across the tracks and below or above it along them.
            if {$rxh != $xl && $rxl != $xh} continue
            if {$ryh == $yl} {
                return [list $rxl $ryh $rxh [expr {$yh + $overlap}]]
            }
            if {$ryl == $yh} {
                return [list $rxl [expr {$yl - $overlap}] $rxh $ryl]
            }
        } else {
            if {$ryh != $yl && $ryl != $yh} continue
            if {$rxh == $xl} {
                return [list $rxh $ryl [expr {$xh + $overlap}] $ryh]
            }
            if {$rxl == $xh} {
                return [list [expr {$xl - $overlap}] $ryl $rxl $ryh]
            }
        }
    }
    return {}
}

# Add a rectangle to a net's wire, as the router writes its patches: a path of its own with one point
# and the rectangle relative to it.
proc corner_fix_add {net layer rect} {
    lassign $rect xl yl xh yh
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
    set x [expr {($xl + $xh) / 2}]
    set y [expr {($yl + $yh) / 2}]
    $encoder addPoint $x $y
    $encoder addRect [expr {$xl - $x}] [expr {$yl - $y}] [expr {$xh - $x}] [expr {$yh - $y}]
    $encoder end
}

# Markers other than corner spacing near a rectangle, within REACH.
proc corner_fix_near {markers rect reach} {
    lassign $rect pxl pyl pxh pyh
    set near {}
    foreach marker $markers {
        lassign $marker type nets layer xl yl xh yh
        if {$xl <= $pxh + $reach && $xh >= $pxl - $reach && $yl <= $pyh + $reach && $yh >= $pyl - $reach} {
            lappend near $marker
        }
    }
    return $near
}

# Whether the reference has a marker of the same type, nets and layer within REACH of MARKER: the
# same marker, moved by the patch. On top_route_17 the router's end-of-line keep-out marker between
# _07563_ and net22011, which sign-off's deck does not flag, moved by 3 to 12 nm with each choice of
# the patch for their corner-spacing marker, and every choice was taken back for it.
proc corner_fix_moved {places marker reach} {
    set key [join [lrange $marker 0 2] |]
    if {![dict exists $places $key]} {
        return 0
    }
    foreach box [dict get $places $key] {
        if {[llength [corner_fix_near [list $marker] $box $reach]]} {
            return 1
        }
    }
    return 0
}

# A marker as a key that another check's report can match.
proc corner_fix_key {marker} {
    return [join $marker |]
}

proc corner_fix_write {file text} {
    set stream [open $file.partial w]
    puts -nonewline $stream $text
    close $stream
    file rename -force $file.partial $file
}

proc corner_fix_read {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

# One round of the repair, in a session of its own, since a patch cannot be taken out of a wire again:
# the database is read as the ECO left it, the plan of the round before is applied, and the checker
# runs over the die. Round 1 has no plan: its markers are the reference, and for each corner-spacing
# marker between two nets the plan lengthens the second net's line end by 4 nm past the other first
# (fewer new markers than the first net's in a trial on top_route_8: 380 of 403 repaired, against
# 373), then the first net's, then each by 12 nm. Later rounds judge each patch against the
# reference: it stays if its marker is gone and no marker that the reference lacks lies within 40 nm
# of it (a marker of the same type, nets and layer within 40 nm of its place in the reference counts
# as the reference's); otherwise the next choice is planned, and a patch with no choice left is dropped. A round
# whose every patch stays writes the database.
# Plan entries: {marker choice}, where the choice indexes corner_fix_choices: the net whose line end is
# lengthened (1 the second of the marker's nets, 0 the first) and how far past the other line end.
set corner_fix_choices {{1 4} {0 4} {1 12} {0 12}}
set corner_fix_reach 40       ;# nm round a patch in which a new marker counts against it

proc corner_fix_round {from to dir round} {
    global corner_fix_choices corner_fix_reach
    set block [ord::get_db_block]
    set plan {}
    if {$round > 1} {
        set plan [split [string trim [corner_fix_read $dir/plan_[expr {$round - 1}].txt]] "\n"]
    }
    set applied {}
    foreach entry $plan {
        lassign $entry marker choice
        lassign $marker type nets layer xl yl xh yh
        lassign [lindex $corner_fix_choices $choice] which overlap
        set net [$block findNet [lindex $nets $which]]
        if {$net eq "NULL"} {
            error "corner_fix: no net [lindex $nets $which] in the database"
        }
        set patch [corner_fix_patch $net $layer $xl $yl $xh $yh $overlap]
        if {$patch eq {}} {
            puts "corner_fix: no line end of [$net getName] at the marker $marker"
            lappend applied [list $marker $choice {}]
            continue
        }
        corner_fix_add $net $layer $patch
        lappend applied [list $marker $choice $patch]
    }
    set markers [corner_fix_check $dir/check_$round.rpt]
    set count [dict create]
    foreach marker $markers {
        dict incr count [lindex $marker 0]
    }
    puts "corner_fix: round $round, [llength $applied] patches, [llength $markers] markers ($count)"

    if {$round == 1} {
        corner_fix_write $dir/reference.txt [join $markers "\n"]
        set next {}
        foreach marker $markers {
            lassign $marker type nets
            if {$type eq "Corner Spacing" && [llength $nets] == 2} {
                lappend next [list $marker 0]
            }
        }
        if {![llength $next]} {
            puts "corner_fix: no corner-spacing marker between two nets"
            return done
        }
        corner_fix_write $dir/plan_1.txt [join $next "\n"]
        return more
    }

    set reference [dict create]
    set reference_places [dict create]
    foreach marker [split [string trim [corner_fix_read $dir/reference.txt]] "\n"] {
        dict set reference [corner_fix_key $marker] 1
        dict lappend reference_places [join [lrange $marker 0 2] |] [lrange $marker 3 6]
    }
    set now [dict create]
    foreach marker $markers {
        dict set now [corner_fix_key $marker] 1
    }
    set next {}
    set kept 0
    set changed 0
    foreach entry $applied {
        lassign $entry marker choice patch
        set good [expr {$patch ne {} && ![dict exists $now [corner_fix_key $marker]]}]
        if {$good} {
            foreach near [corner_fix_near $markers $patch $corner_fix_reach] {
                if {![dict exists $reference [corner_fix_key $near]] && ![corner_fix_moved $reference_places $near $corner_fix_reach]} {
                    set good 0
                    puts "corner_fix: the patch for $marker, choice $choice, brings $near"
                    break
                }
            }
        }
        if {$good} {
            lappend next [list $marker $choice]
            incr kept
        } elseif {$choice + 1 < [llength $corner_fix_choices]} {
            lappend next [list $marker [expr {$choice + 1}]]
            incr changed
        } else {
            puts "corner_fix: no patch repairs $marker"
            incr changed
        }
    }
    puts "corner_fix: round $round, $kept patches kept, $changed changed or dropped"
    corner_fix_write $dir/plan_$round.txt [join $next "\n"]
    if {$changed} {
        return more
    }
    corner_fix_write $dir/result.txt "[llength $applied] patches\n[llength $markers] markers ($count)\n"
    return done
}
