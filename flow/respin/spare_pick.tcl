# SPARE CHOICE FOR THE METAL-ONLY CHANGES
# Shared by flow/respin/part_a.tcl and flow/respin/top_b.tcl. Each script defines respin_fail and
# respin_connect, sets dbu and block, and fills free_spares: a dict from master name to a list of
# {distance instance} pairs, sorted by distance to the change's centre. Chosen spares are listed in
# used.

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The free spare of a master nearest the change's centre (the first of its sorted list), or, given
# points in um, the one with the shortest sum of distances to them, which is then returned in place of
# the distance to the centre.
proc take_spare {master what {points {}}} {
    global free_spares dbu
    set spares [expr {[dict exists $free_spares $master] ? [dict get $free_spares $master] : {}}]
    if {[llength $spares] == 0} {
        respin_fail "no free $master left for $what"
    }
    set index 0
    set spare [lindex $spares 0]
    if {[llength $points] > 0} {
        set spare {}
        for {set candidate 0} {$candidate < [llength $spares]} {incr candidate} {
            set inst [lindex $spares $candidate 1]
            lassign [$inst getLocation] x y
            set length 0
            foreach point $points {
                lassign $point point_x point_y
                set length [expr {$length + hypot($x / double($dbu) - $point_x, $y / double($dbu) - $point_y)}]
            }
            if {$spare eq "" || $length < [lindex $spare 0]} {
                set spare [list $length $inst]
                set index $candidate
            }
        }
    }
    dict set free_spares $master [lreplace $spares $index $index]
    return $spare
}

# The location in um of a net's driver, as a list of one point, or none.
proc driver_point {net} {
    global dbu
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return {}
    }
    lassign [[$driver getInst] getLocation] x y
    return [list [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
}

# The centre in um of the instances of a list of pins.
proc pin_centre {iterms} {
    global dbu
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x / double($dbu)}]
        set sum_y [expr {$sum_y + $y / double($dbu)}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A free spare as take_spare chooses it, its inputs on the given nets (LOW leaves one on its group's
# tie-low net) and its output on a new net.
proc spare_gate {master inputs output name {points {}}} {
    global block used
    lassign [take_spare $master $name $points] distance inst
    if {[$block findNet $name] ne "NULL"} {
        respin_fail "the base already has a net $name"
    }
    set net [odb::dbNet_create $block $name]
    $inst setDoNotTouch 0
    foreach {pin source} $inputs {
        if {$source eq "LOW"} continue
        respin_connect [$inst findITerm $pin] $source
    }
    respin_connect [$inst findITerm $output] $net
    $inst setDoNotTouch 1
    set measure [expr {[llength $points] > 0 ? "um in sum to the given points" : "um"}]
    lappend used [format "%s %s %.1f %s %s" [$inst getName] $master $distance $measure $name]
    return $net
}

