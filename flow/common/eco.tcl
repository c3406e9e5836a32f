source flow/common/stage.tcl
source flow/common/figures.tcl
source flow/common/ports.tcl
source flow/common/held_route.tcl
source flow/common/clock_tree.tcl
source $::env(FLOW_SETTINGS)
# A level's own ECO rules, which turn on the rules below that are off by default.
if {[info exists ::env(ECO_RULES)]} {
    source $::env(ECO_RULES)
}
if {![info exists eco_block_input_slew_ps]} {
    set eco_block_input_slew_ps ""
}
# Setup slack, in ps, that the ECO's setup repair asks for on the extracted database.
if {![info exists eco_setup_margin]} {
    set eco_setup_margin 0
}

# ECO ON THE ROUTED DATABASE
# The routed database is extracted and timed at both corners. A port whose net reaches logic with no
# buffer between gets a buffer beside it, slew and capacitance misses are repaired, and setup and hold
# that miss are repaired on the extracted parasitics: only new and resized cells move, the nets whose
# pins changed lose their wires, and the detailed router routes them again round the wires of the rest. With nothing to repair the
# database passes through unchanged. Nets that detailed routing left with a violation lose their wires
# too and are routed again.
# The ECO runs in rounds, each a stage of its own: ECO_FROM is the routed database that the round
# repairs, and ECO_TO the one it writes. New nets are timed on wire-load estimates until they are
# routed, so a second round, on the first round's extracted database, repairs what they got wrong.
# The detailed router routes only the touched nets, round the others' wires held as they are.
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
set eco_drc_report $::env(ECO_DRC_REPORT)
stage_open_corners $eco_from
set ::clock_tree_built 1
stage_read_constraints func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# The routed database comes extracted from a session of its own (flow/common/extract.tcl), since
# extraction in this session would leave the detailed router with broken wiring. Each corner reads the
# SPEF on its own, since a single read leaves the fast corner's hold off.
proc eco_read_spef {name} {
    global build
    if {![file exists $build/$name.spef]} {
        error "eco: the extracted parasitics $build/$name.spef are missing"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $build/$name.spef
    }
}

# The ECO's own result is extracted here once it is saved, for its report alone.
define_process_corner -ext_model_index 0 X
proc eco_extract {name} {
    global build kit_dir
    kit_set_cut_resistances
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $build/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/$name.spef
    }
}

# Pins of every signal net and master and location of every instance, to find what a repair changed.
proc eco_snapshot {} {
    set nets [dict create]
    set insts [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [list $nets $insts]
}

# Nets that detailed routing left with a violation, from its report.
proc eco_drc_nets {report} {
    set nets [dict create]
    if {![file exists $report]} {
        error "eco: the detailed router's report $report is missing"
    }
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets $name 1
            }
        }
    }
    close $file
    return [dict keys $nets]
}

# SLEW ON ROUTED WIRES
# repair_design judges a net by estimated parasitics, and on a routed database it has none (EST-0027),
# so it falls back to wire-load models: on l1d_part_route_7 it counted the long nets' slew misses
# repaired and left all four (place2196/A 333.9 ps at the slow corner against 320 ps, at the end of a
# 91 um wire from an OA21x2). Misses that the extracted timing still shows after it get a buffer
# half-way between the driver and the loads that miss, which drives those loads.
set eco_slew_buffer BUFx4_ASAP7_75t_L

# Pins over their slew limit, from the timer's report, as {pin ...}. An unread line stops the stage.
proc eco_slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*$|^max slew|^Pin\s+Limit|^-+$} $line]} continue
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin]} {
            if {$pin ni $pins} { lappend pins $pin }
            continue
        }
        puts "eco: FAIL unread line in the slew report: $line"
        error "eco: unread line in the slew report: $line"
    }
    if {[llength $pins] == 0 && [sta::max_slew_violation_count] > 0} {
        error "eco: the timer counts [sta::max_slew_violation_count] slew misses and the report lists none"
    }
    return $pins
}

proc eco_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# A point in um where a cell can stand: outside every block and macro, and inside a row. A point on a
# hardened partition, a macro or the notch moves to the nearest such place, so that legalization moves
# the new cell only a little.
proc eco_free_point {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set margin [expr {2 * $dbu}]
    global eco_free_blocks
    if {![info exists eco_free_blocks]} {
        set eco_free_blocks {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend eco_free_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach box $eco_free_blocks {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 - $margin}]
        set y0 [expr {$y0 - $margin}]
        set x1 [expr {$x1 + $margin}]
        set y1 [expr {$y1 + $margin}]
        if {$px <= $x0 || $px >= $x1 || $py <= $y0 || $py >= $y1} continue
        set moves [list [list [expr {$px - $x0}] $x0 $py] [list [expr {$x1 - $px}] $x1 $py] \
            [list [expr {$py - $y0}] $px $y0] [list [expr {$y1 - $py}] $px $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] - px py
    }
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set cx [expr {min(max($px, [$box xMin]), [$box xMax] - 1)}]
        set cy [expr {min(max($py, [$box yMin]), [$box yMax] - 1)}]
        set distance [expr {abs($cx - $px) + abs($cy - $py)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $cx $cy]
        }
    }
    if {$best ne ""} {
        lassign $best - px py
    }
    return [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Off unless the level's settings give a distance (the top's do; the partition has only its macros).
if {![info exists eco_chain_displacement_um]} {
    set eco_chain_displacement_um ""
}
set eco_chain_strong_cell BUFx16f_ASAP7_75t_L

# The centroid of cell pins (iterms), in database units.
proc eco_centroid {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [eco_location $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [llength $iterms]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# COUNT buffers of CELL on NET in a chain from its driver to LOADS (iterms), evenly along the straight
# line from the driver to the loads' centroid; the one nearest the loads drives them. Returns the
# distance in um and the loads' new net.
proc eco_chain_buffers {net loads cell name count {skip_blocked 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver [eco_driver $net]
    if {$driver eq ""} {
        error "eco: net [$net getName] has no driving cell pin"
    }
    lassign [eco_location $driver] dx dy
    lassign [eco_centroid $loads] cx cy
    set targets $loads
    set first_net ""
    # A point that eco_free_point has to move further than eco_chain_displacement_um lies over a block
    # or the notch, where no cell stands. Such points get no buffer: moved to the block's edge, their
    # buffers bunched at both ends of the span and left one small buffer to drive the whole span (run
    # top_route_9b). With every point blocked, the net's driver is sized up instead.
    global eco_chain_displacement_um eco_chain_strong_cell
    set locations {}
    for {set index $count} {$index >= 1} {incr index -1} {
        set fraction [expr {$index / double($count + 1)}]
        set ideal_x [expr {($dx + $fraction * ($cx - $dx)) / $dbu}]
        set ideal_y [expr {($dy + $fraction * ($cy - $dy)) / $dbu}]
        set location [eco_free_point $ideal_x $ideal_y]
        if {$skip_blocked && $eco_chain_displacement_um ne "" &&
            abs([lindex $location 0] - $ideal_x) + abs([lindex $location 1] - $ideal_y) > $eco_chain_displacement_um} continue
        lappend locations $index $location
    }
    if {![llength $locations]} {
        # An L-shaped way round: one buffer at a corner of the line's box that is free, so that the
        # net runs as two straight legs, one of them across the block. Sized up in place, the driver
        # of net22031 on top_route_10's second pass still left 481.2 ps at its load, 160 um across
        # the notch's corner that the router took on 171 um of M2.
        foreach corner [list [list [expr {$cx / double($dbu)}] [expr {$dy / double($dbu)}]] \
                             [list [expr {$dx / double($dbu)}] [expr {$cy / double($dbu)}]]] {
            lassign $corner ideal_x ideal_y
            set location [eco_free_point $ideal_x $ideal_y]
            if {abs([lindex $location 0] - $ideal_x) + abs([lindex $location 1] - $ideal_y) > $eco_chain_displacement_um} continue
            set pins [lmap iterm $targets {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
            insert_buffer -buffer_cell $eco_chain_strong_cell -net [get_nets [$net getName]] -load_pins $pins \
                -location $location -buffer_name ${name}_corner -net_name ${name}_corner_net
            set new_net [[lindex $targets 0] getNet]
            if {$new_net eq $net} {
                puts "eco: FAIL no buffer was inserted on net [$net getName]"
                error "eco: no buffer was inserted on net [$net getName]"
            }
            puts [format "eco: every point on net %s lies over a block; a %s at the corner %.1f %.1f um" \
                [$net getName] $eco_chain_strong_cell {*}$location]
            return [list [expr {(abs($dx - $cx) + abs($dy - $cy)) / double($dbu)}] $new_net]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master] && $master ne $eco_chain_strong_cell && ![$inst isDoNotTouch]} {
            replace_cell [get_cells [$inst getName]] $eco_chain_strong_cell
            puts "eco: every point on net [$net getName] lies over a block; its driver [$inst getName] from $master to $eco_chain_strong_cell"
            return [list [expr {(abs($dx - $cx) + abs($dy - $cy)) / double($dbu)}] $net]
        }
        error "every point on the line lies over a block, and its driver [$inst getName] ($master) is not a buffer to size up"
    }
    foreach {index location} $locations {
        set pins [lmap iterm $targets {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        set buffer_name ${name}_$index
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins -location $location \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
        # The names get a number appended; the loads' new net is the buffer's output.
        set new_net [[lindex $targets 0] getNet]
        if {$new_net eq $net} {
            puts "eco: FAIL no buffer was inserted on net [$net getName]"
            error "eco: no buffer was inserted on net [$net getName]"
        }
        if {$first_net eq ""} {
            set first_net $new_net
        }
        set buffer [[eco_driver $new_net] getInst]
        set targets {}
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} { lappend targets $iterm }
        }
    }
    return [list [expr {(abs($dx - $cx) + abs($dy - $cy)) / double($dbu)}] $first_net]
}

# A buffer on NET at the midpoint between its driver and the centroid of LOADS (iterms), driving LOADS,
# placed at the nearest free point even where the midpoint is blocked (the clock repeaters' rule).
proc eco_midpoint_buffer {net loads cell name} {
    return [eco_chain_buffers $net $loads $cell $name 1 0]
}

# The midpoint, in um, between a net's driving cell pin and a port on it.
proc eco_port_midpoint {net bterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    lassign [$bterm getFirstPinLocation] found px py
    if {$driver eq "" || !$found} {
        puts "eco: FAIL the port [$bterm getName] has no driving cell pin or no pin shape"
        error "eco: the port [$bterm getName] has no driving cell pin or no pin shape"
    }
    lassign [eco_location $driver] dx dy
    return [list [expr {($dx + $px) / 2.0 / $dbu}] [expr {($dy + $py) / 2.0 / $dbu}]]
}

# A cell pin from the timer's name for it. The database escapes the brackets of instance names, which
# the timer prints bare (g_east[3].u_out_pipe.out_data[237]$_DFF_P_/SI at the top).
proc eco_find_iterm {pin} {
    set block [ord::get_db_block]
    if {![regexp {^(.*)/([^/]+)$} $pin -> name mterm]} {
        return NULL
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm $mterm]
}

# SLEW AT THE PARTITIONS' INPUTS
# The partition's timing view gives its input arcs at an ideal edge, and its port cells, kit cells,
# have the kit's slew limit, which the view passes on. The top's strip nets reached the partitions' pins
# with edges up to 687.6 ps (u_part1/in_data[179], 199 um from a BUFx4, run top_route_7), and flat
# timing found an input hold buffer inside u_part1 taking 322.6 ps behind a 443.0 ps edge (setup
# -75.0 ps) where the view had given the top slack. Nets into a partition's input pin are therefore
# buffered to a tighter edge than the limit, eco_block_input_slew_ps (none at the partition, which
# has no hardened block inside).
proc eco_block_input_pins {limit} {
    global level_blocks
    set pins {}
    if {$limit eq "" || ![info exists level_blocks]} {
        return $pins
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $level_blocks} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
            set name [$inst getName]/[[$iterm getMTerm] getName]
            set slew [get_property [get_pins $name] slew_max]
            if {$slew ne "" && $slew > $limit} {
                lappend pins $name
            }
        }
    }
    return $pins
}

# A long net's slew grows with the square of its length, so a single buffer half-way leaves the halves
# of a long net over the limit: on top_route_7 the one buffer on part_dmareq_valid[1] (284.5 um) still
# saw 569.8 ps. A net gets one buffer for each eco_slew_reach_um of the distance from its driver to its
# loads beyond the first, evenly along the way.
set eco_slew_reach_um 80.0

# A clock net over its limit gets its driver one size up from eco_clock_sizes, as the tree's buffers
# do not move: on top_route_7 clock_macro_victim_buffer (BUFx8) drove the victim buffer's eight macro
# clock pins at 364.6 ps.
set eco_clock_sizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# The length of a net's routed wire in um, 0 for a net without one.
proc eco_wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set length 0
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} continue
            set box [$shape getBox]
            incr length [expr {max([$box dx], [$box dy])}]
        }
    }
    odb::delete_dbWirePathItr $itr
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc eco_slew_repair {} {
    global eco_slew_buffer eco_slew_reach_um eco_clock_sizes eco_block_input_slew_ps
    set block [ord::get_db_block]
    set by_net [dict create]
    set ports {}
    set clock_drivers {}
    set violators [eco_slew_violators]
    set block_inputs [eco_block_input_pins $eco_block_input_slew_ps]
    puts "eco: [llength $violators] pins over their slew limit, [llength $block_inputs] partition inputs over $eco_block_input_slew_ps ps"
    foreach pin [lsort -unique [concat $violators $block_inputs]] {
        set iterm [eco_find_iterm $pin]
        if {$iterm eq "NULL"} {
            # A port: its net gets a buffer half-way from its driver, which drives the port and the
            # net's other loads.
            set bterm [$block findBTerm $pin]
            if {$bterm eq "NULL"} {
                puts "eco: FAIL the slew miss at $pin is on neither a cell pin nor a port"
                error "eco: the slew miss at $pin is on neither a cell pin nor a port"
            }
            lappend ports $bterm
            continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK"} {
            set driver [eco_driver $net]
            if {$driver ne ""} {
                lappend clock_drivers [$driver getInst]
            } else {
                puts "eco: slew miss at $pin on the clock net [$net getName], which no cell drives, left as it is"
            }
            continue
        }
        if {[$iterm isOutputSignal]} {
            set loads [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
        } else {
            set loads [list $iterm]
        }
        foreach load $loads {
            dict lappend by_net [$net getName] $load
        }
    }
    foreach inst [lsort -unique $clock_drivers] {
        set master [[$inst getMaster] getName]
        set size [lsearch -exact $eco_clock_sizes $master]
        if {$size < 0 || $size == [llength $eco_clock_sizes] - 1} {
            puts "eco: slew miss on the clock net of [$inst getName] ($master), which has no larger size here, left as it is"
            continue
        }
        set larger [lindex $eco_clock_sizes [expr {$size + 1}]]
        if {[catch {replace_cell [$inst getName] $larger} message]} {
            puts "eco: clock driver [$inst getName] not resized: $message"
            continue
        }
        puts "eco: clock driver [$inst getName] from $master to $larger"
    }
    set index 0
    foreach bterm [lsort -unique $ports] {
        set net [$bterm getNet]
        if {[dict exists $by_net [$net getName]]} continue
        set name eco_slew_[incr index]
        insert_buffer -buffer_cell $eco_slew_buffer -net [get_nets [$net getName]] \
            -location [eco_free_point {*}[eco_port_midpoint $net $bterm]] -buffer_name $name -net_name ${name}_net
        puts "eco: slew buffer on $name, for port [$bterm getName]"
    }
    dict for {name loads} $by_net {
        set net [$block findNet $name]
        set loads [lsort -unique $loads]
        set driver [eco_driver $net]
        if {$driver eq ""} {
            puts "eco: slew miss on net $name, which no cell drives, left as it is"
            continue
        }
        lassign [eco_location $driver] dx dy
        lassign [eco_centroid $loads] cx cy
        set dbu [$block getDbUnitsPerMicron]
        set reach [expr {(abs($dx - $cx) + abs($dy - $cy)) / double($dbu)}]
        # A net with one load is buffered by its routed length where that is longer: the held routing
        # of an ECO round goes round the wires of the rest, and on top_route_8 the 107 um from the
        # third round's buffer driver wire19899 to its one load ran 348 um (net19894), 691.9 ps of edge.
        if {[llength [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]] == 1} {
            set routed [eco_wire_length $net]
            if {$routed > $reach} {
                puts [format "eco: net %s runs %.1f um for %.1f um of reach" $name $routed $reach]
                set reach $routed
            }
        }
        set count [expr {max(1, int(ceil($reach / $eco_slew_reach_um)) - 1)}]
        set name_base eco_slew_[incr index]
        # A net that can't be buffered stays as it is, and the timer's report after the round lists it.
        if {[catch {eco_chain_buffers $net $loads $eco_slew_buffer $name_base $count} result]} {
            puts "eco: net $name not buffered: $result"
            continue
        }
        puts [format "eco: %d slew buffers on %s, %d loads %.1f um from the driver" $count $name [llength $loads] [lindex $result 0]]
    }
    return $index
}

# CLOCK BRANCHES
# The tree is built on estimated wires. Where a routed branch runs far round macros, the buffer at its
# end sees a slow edge and its registers come late: on l1d_part_route_7 a leaf 54 um north of its
# driver, round the tag macros, had a 192.8 ps edge and its 12 core port response registers came 69.9 ps
# after the port registers' mean (port skew limit 55.6 ps). A tree buffer whose input edge at the slow
# corner exceeds eco_clock_edge_ps, and that stands more than eco_clock_reach_um from its driver, gets
# a clock buffer half-way along the branch.
set eco_clock_edge_ps 150.0
set eco_clock_reach_um 40.0
set eco_clock_repeater BUFx12_ASAP7_75t_L

proc eco_clock_repeaters {} {
    global eco_clock_edge_ps eco_clock_reach_um eco_clock_repeater
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set index 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![[[$driver getInst] getMaster] isCore]} continue
        lassign [eco_location $driver] dx dy
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {$iterm eq $driver} continue
            set master [[$iterm getInst] getMaster]
            # Only tree buffers: a register's or gate's clock pin is the tree's end.
            if {![string match BUF* [$master getName]]} continue
            lassign [eco_location $iterm] x y
            set reach [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
            if {$reach <= $eco_clock_reach_um} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set edge [get_property $pin slew_max]
            if {$edge <= $eco_clock_edge_ps} continue
            set name eco_clock_[incr index]
            lassign [eco_midpoint_buffer $net [list $iterm] $eco_clock_repeater $name] - new_net
            $new_net setSigType CLOCK
            lappend ::eco_changed_clock_nets $new_net
            puts [format "eco: clock buffer %s ahead of %s, %.1f um from its driver, edge %.1f ps" \
                $name [[$iterm getInst] getName] $reach $edge]
        }
    }
    return $index
}

# GATED SUBTREES
# The tree builder balances a clock gate's subtree below the gate on estimated wires, and routed, some
# gated subtrees came early: on top_route_7 the L2 master's inbound data registers (u_in_low_gate) had a
# late arrival of 693.7 ps against the clock's register mean of 718.7 ps, from which every input budget
# counts, and their capture edge, early by the derate too, came at 609.8 ps: setup -23.7 ps from
# l2_rvalid, while the paths that those registers launch kept 402.6 ps. A gate whose registers capture
# a failing path gets clock buffers ahead of its clock pin, as many as bring that slack to
# eco_gate_margin_ps, within eco_gate_margin_ps of the slack of the paths its registers launch and
# within eco_gate_room_ps of the clock's register mean for its latest register (the port skew limit is
# 55.6 ps). One buffer of eco_gate_buffer adds about eco_gate_step_ps at the slow corner.
set eco_gate_buffer BUFx12_ASAP7_75t_L
set eco_gate_step_ps 23.0
set eco_gate_margin_ps 10.0
set eco_gate_room_ps 45.0

proc eco_timer_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The registers' clock pins that a clock gate's output reaches through tree buffers, as iterms.
proc eco_gate_registers {gate} {
    set nets [list [[$gate findITerm GCLK] getNet]]
    set registers {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal]} { lappend nets [$other getNet] }
                }
            } elseif {[$iterm isClocked]} {
                lappend registers $iterm
            }
        }
    }
    return $registers
}

proc eco_worst {values} {
    set values [lmap value $values {expr {$value eq "" || $value > 1e20 ? [continue] : $value}}]
    return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 1e30}]
}

# Buffers of CELL ahead of a clock pin (an iterm), one for each of NAMES, each at the free point
# nearest the pin; the pin's nets become clock nets.
proc eco_clock_pin_buffers {clock_pin cell names} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set net [$clock_pin getNet]
    lassign [eco_location $clock_pin] x y
    foreach name $names {
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
            -load_pins [list [eco_timer_pin $clock_pin]] \
            -location [eco_free_point [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $name -net_name ${name}_net
        set new_net [$clock_pin getNet]
        if {$new_net eq $net} {
            puts "eco: FAIL no buffer was inserted ahead of [[$clock_pin getInst] getName]"
            error "eco: no buffer was inserted ahead of [[$clock_pin getInst] getName]"
        }
        $new_net setSigType CLOCK
        lappend ::eco_changed_clock_nets $new_net
        set net $new_net
    }
}

proc eco_gate_shift {} {
    global eco_gate_buffer eco_gate_step_ps eco_gate_margin_ps eco_gate_room_ps
    set block [ord::get_db_block]
    set arrivals {}
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || ![$clock_pin isClocked] || [string match ICG* [[$inst getMaster] getName]]} continue
        set arrival [get_property [eco_timer_pin $clock_pin] arrival_max_rise]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} {
        puts "eco: FAIL no register has a clock arrival"
        error "eco: no register has a clock arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    puts [format "eco: register clock mean %.1f ps (slow, late) over %d registers" $mean [llength $arrivals]]
    set added 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set registers [eco_gate_registers $gate]
        if {![llength $registers]} continue
        set capture {}
        set launch {}
        set latest {}
        foreach clock_pin $registers {
            lappend latest [get_property [eco_timer_pin $clock_pin] arrival_max_rise]
            foreach iterm [[$clock_pin getInst] getITerms] {
                set name [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} {
                    lappend launch [get_property [eco_timer_pin $iterm] slack_max]
                } elseif {$name in {D SI}} {
                    lappend capture [get_property [eco_timer_pin $iterm] slack_max]
                }
            }
        }
        set capture [eco_worst $capture]
        if {$capture >= 0} continue
        set launch [eco_worst $launch]
        set latest [expr {-[eco_worst [lmap value $latest {expr {-$value}}]]}]
        set need [expr {int(ceil(($eco_gate_margin_ps - $capture) / $eco_gate_step_ps))}]
        set room [expr {int(floor(min($launch - $eco_gate_margin_ps, $mean + $eco_gate_room_ps - $latest) / $eco_gate_step_ps))}]
        set count [expr {min($need, $room)}]
        puts [format "eco: gate %s, %d registers: capture slack %.1f ps, launch slack %.1f ps, latest %.1f ps; %d buffers" \
            [$gate getName] [llength $registers] $capture $launch $latest [expr {max($count, 0)}]]
        if {$count <= 0} continue
        set names {}
        for {set index 1} {$index <= $count} {incr index} {
            lappend names eco_gate_[incr added]
        }
        eco_clock_pin_buffers [$gate findITerm CLK] $eco_gate_buffer $names
    }
    return $added
}

# USEFUL SKEW AT HARDENED BLOCKS
# The top's port budgets count from its registers' mean clock arrival, and a hardened block's input
# checks from its clock pin. On top_route_12 the core ports' valid inputs missed setup at sign-off by up
# to 30.5 ps (core0_req_valid into u_part0, whose registers were clocked at 618.2 ps at the slow corner
# against the top's register mean of 642.6 ps): the derates act on the top's whole clock latency of about
# 640 ps, against 237 ps inside the partition, where its budget was set. The paths that the partitions
# launch kept 16 to 295 ps of setup slack, and their inputs 20 to 46 ps of hold slack at the fast
# corner. A block whose inputs miss setup gets buffers of eco_gate_buffer ahead of its clock pin, as
# many as bring that slack to eco_gate_margin_ps, within the setup slack of the paths that it launches
# (less eco_gate_margin_ps, plus eco_block_launch_repair_ps that the round's register moves and setup
# repair take back on those paths) and within the hold slack at its inputs less eco_hold_margin (one
# buffer adds eco_gate_fast_step_ps at the fast corner). Off where the level's rules give no
# eco_block_launch_repair_ps.
set eco_gate_fast_step_ps 14.0
if {![info exists eco_block_launch_repair_ps]} {
    set eco_block_launch_repair_ps ""
}

proc eco_block_skew {} {
    global eco_gate_buffer eco_gate_step_ps eco_gate_fast_step_ps eco_gate_margin_ps eco_hold_margin
    global eco_block_launch_repair_ps level_blocks
    if {$eco_block_launch_repair_ps eq "" || ![info exists level_blocks]} {
        return 0
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $level_blocks} continue
        set clock_pin ""
        set capture {}
        set hold {}
        set launch {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK" || [$iterm isClocked]} {
                set clock_pin $iterm
                continue
            }
            set pin [eco_timer_pin $iterm]
            if {[$iterm isInputSignal]} {
                lappend capture [get_property $pin slack_max]
                lappend hold [get_property $pin slack_min]
            } elseif {[$iterm isOutputSignal]} {
                lappend launch [get_property $pin slack_max]
            }
        }
        if {$clock_pin eq ""} continue
        set capture [eco_worst $capture]
        if {$capture >= $eco_gate_margin_ps} continue
        set launch [eco_worst $launch]
        set hold [eco_worst $hold]
        set need [expr {int(ceil(($eco_gate_margin_ps - $capture) / $eco_gate_step_ps))}]
        set room [expr {int(floor(min(($launch - $eco_gate_margin_ps + $eco_block_launch_repair_ps) / $eco_gate_step_ps,
            ($hold - $eco_hold_margin) / $eco_gate_fast_step_ps)))}]
        set count [expr {max(0, min($need, $room))}]
        puts [format "eco: block %s: input setup slack %.1f ps, launch slack %.1f ps, input hold slack %.1f ps; %d clock buffers" \
            [$inst getName] $capture $launch $hold $count]
        set names {}
        for {set index 1} {$index <= $count} {incr index} {
            lappend names eco_block_clock_[incr added]
        }
        eco_clock_pin_buffers $clock_pin $eco_gate_buffer $names
    }
    return $added
}

# CLOCK GATE ENABLES
# An enable reaches its clock gate well before the gate's registers' clock, and a slow edge at the
# gate's input lengthens its setup check as well. On top_route_12 l2_rvalid reached
# u_l2_master.u_skid_gate over an OA211x2 driving 19.8 fF of wire, with an edge of 183 ps at the
# gate's enable and a setup check of 87.5 ps: 9.6 ps short at sign-off. A gate whose enable misses
# setup with an edge over eco_gate_enable_slew_ps at the slow corner gets a buffer of
# eco_gate_enable_cell midway along the enable's net. Off where the level's rules give no edge.
if {![info exists eco_gate_enable_slew_ps]} {
    set eco_gate_enable_slew_ps ""
}
set eco_gate_enable_cell BUFx4f_ASAP7_75t_L

proc eco_gate_enable_buffers {} {
    global eco_gate_enable_slew_ps eco_gate_enable_cell
    if {$eco_gate_enable_slew_ps eq ""} {
        return 0
    }
    set block [ord::get_db_block]
    set added 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set enable [$inst findITerm ENA]
        if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
        set pin [eco_timer_pin $enable]
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack >= 0} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $eco_gate_enable_slew_ps} continue
        set net [$enable getNet]
        lassign [eco_midpoint_buffer $net [list $enable] $eco_gate_enable_cell eco_enable_[incr added]] distance
        puts [format "eco: gate %s, enable setup slack %.1f ps with an edge of %.1f ps: a buffer %.1f um along %s" \
            [$inst getName] $slack $slew [expr {$distance / 2.0}] [$net getName]]
    }
    return $added
}

# LATE PORT REGISTERS
# Sign-off's port skew asks each register at a port to be clocked within 55.6 ps of its clock's
# register mean. On top_route_8 a leaf region of the spine's west end came at 727 to 735 ps against a
# mean of 677.4 ps, behind a tree net that the tree builder loaded with 27 pins and the ECO's clock
# repeater on it, and two port registers there (part_repart_way[1] at 733.7 ps) came over; leaf nets
# 7 and 11 um away switched at 662.6 ps. A port register of the ungated tree that comes more than
# eco_port_late_ps after or before its clock's mean moves to the nearest other leaf net of the tree, within
# eco_port_reach_um, whose registers come within eco_port_window_ps of the mean. A register "at a port"
# is one that a top port or a partition pin reaches through buffers and inverters alone, into its D
# input or from its output (counted into any input, the scan enable made all 5,758 registers port
# registers).
set eco_port_late_ps 47.0
set eco_port_window_ps 30.0
if {![info exists eco_port_reach_um]} {
    set eco_port_reach_um 20.0
}
# A late port register behind a clock gate can't change nets, since every leaf of its gate's subtree
# comes as late. Its leaf buffer is sized up to eco_port_leaf_cell instead. On l1d_part_route_10 the
# core port's entry registers came 60.5 ps after the mean at sign-off, behind a BUFx4 leaf with seven
# registers at the end of the gate's three buffer levels; a BUFx12f there took 14.3 ps off them (timed
# on that run's final database and extraction).
set eco_port_leaf_cell BUFx12f_ASAP7_75t_L
set eco_port_leaf_gain_ps 1.0
# Whether a late port register behind a clock gate may move to another leaf of the gate's subtree
# (the level's rules turn it on).
if {![info exists eco_gate_leaf_moves]} {
    set eco_gate_leaf_moves 0
}
# Whether a late port register with no leaf near takes a buffer of its own (the level's rules turn it
# on), only where the paths that it launches keep eco_port_own_hold_ps of hold slack beyond
# eco_skew_keep_ps (the level's hold guard).
if {![info exists eco_port_own_buffer]} {
    set eco_port_own_buffer 0
}
set eco_port_own_hold_ps 20.0
# Whether a late port register of the ungated tree with no leaf near has its leaf buffer sized up to
# eco_port_leaf_cell, and the leaf buffer ahead of it as well where its leaf hangs on another leaf net
# (the level's rules turn it on). On the partition of top_route_19 the tree's balancing had hung seven
# early leaves on the net of clkbuf_leaf_19_clk_regs (a BUFx8 with 19 registers), and once routed their
# core_rsp_rdata registers came 47 to 53 ps after the mean by the ECO's timer, with no leaf that had
# room within reach; at sign-off 17 of them came 55.7 to 57.5 ps after it. A size stays only where the
# timer reads the register at least eco_port_leaf_gain_ps earlier with it.
if {![info exists eco_port_leaf_sizing]} {
    set eco_port_leaf_sizing 0
}
# A leaf net takes at most eco_port_leaf_take moved registers: the leaf's arrival is read before the
# move, and on l1d_part_route_10 the first round put 23 registers on clock_split_2 (a BUFx4 with one
# register, at 299.7 ps), whose registers then came at 352.5 ps.
set eco_port_leaf_take 3
# Whether an early port register moves later only as far as its hold slack allows (the level's
# settings turn it on).
if {![info exists eco_port_hold_guard]} {
    set eco_port_hold_guard 0
}

proc eco_through_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc eco_is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

proc eco_port_registers {} {
    set block [ord::get_db_block]
    set found [dict create]
    set down {}
    set up {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getIoType] eq "INPUT"} { lappend down $net } else { lappend up $net }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[$iterm isInputSignal]} { lappend up $net } elseif {[$iterm isOutputSignal]} { lappend down $net }
        }
    }
    set seen [dict create]
    while {[llength $down]} {
        set down [lassign $down net]
        if {[dict exists $seen d[$net getName]]} continue
        dict set seen d[$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[eco_through_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend down [$out getNet] }
                }
            } elseif {[eco_is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
                dict set found [$inst getName] 1
            }
        }
    }
    while {[llength $up]} {
        set up [lassign $up net]
        if {[dict exists $seen u[$net getName]]} continue
        dict set seen u[$net getName] 1
        set driver [eco_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[eco_through_buffer $inst]} {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend up [$in getNet] }
            }
        } elseif {[eco_is_register $inst]} {
            dict set found [$inst getName] 1
        }
    }
    # Sign-off also counts a register that a top input reaches through any logic, and one in the
    # fan-in of a top output: on top_route_14 the DMA slave's slot data, captured through a mux, came
    # 62.1 ps before the mean at sign-off and was not on this list.
    set inputs {}
    foreach port [all_inputs] {
        if {![sta::is_clock_src [sta::get_port_pin $port]]} { lappend inputs $port }
    }
    # The timer's pins lead to their instances in the database directly: the timer's names carry no
    # escapes, and looked up by name every register with a bracket in its name was lost (on
    # top_route_16 the victim buffer's need_row registers, reached from l2_wready, came 69.4 ps before
    # the mean at sign-off and were never on this list).
    foreach path_end [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path_end endpoint]
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && [eco_is_register $inst]} { dict set found [$inst getName] 1 }
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && [eco_is_register $inst]} { dict set found [$inst getName] 1 }
    }
    return [dict keys $found]
}

# The clock gate whose output reaches a clock net through tree buffers and inverters, or "".
# The nets of a clock gate's subtree that clock registers, reached from its output through buffers
# only: a dict from net name to the registers' mean arrival and the driver's place (database units).
proc eco_gate_leaves {gate} {
    set leaves [dict create]
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return $leaves }
    set queue [list [$output getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                set next [$inst findITerm Y]
                if {$next ne "NULL" && [$next getNet] ne "NULL"} { lappend queue [$next getNet] }
            } elseif {[eco_is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            }
        }
        # Only leaves: a register that joins a net of buffers alone delays every register below it
        # (after a first round that took such nets, 439 port registers came more than 47 ps from
        # the mean, against 51 without).
        if {![llength $sinks]} continue
        set driver [eco_driver $net]
        if {$driver eq ""} continue
        lassign [[$driver getInst] getLocation] x y
        dict set leaves [$net getName] [list [clock_mean_arrival $sinks] $x $y]
    }
    return $leaves
}

proc eco_clock_gate_of {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [eco_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return $inst }
        if {![regexp {^(BUF|INV|CKINV)} $master]} { return "" }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Whether a clock net lies on the tree of a clock port: its drivers, through buffers, inverters and
# clock gates, reach the port.
proc eco_on_tree {net port} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver [eco_driver $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} { return 0 }
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        if {$next eq ""} { return 0 }
        set net $next
    }
    return 0
}

proc eco_port_late_registers {{repair_follows 0}} {
    global eco_port_late_ps eco_port_window_ps eco_port_reach_um eco_port_leaf_cell eco_port_leaf_take
    global eco_port_leaf_gain_ps eco_port_own_buffer eco_port_own_hold_ps eco_port_hold_guard eco_gate_leaf_moves eco_skew_keep_ps eco_setup_margin
    global eco_gate_buffer eco_gate_step_ps eco_port_leaf_sizing
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set registers [eco_port_registers]
    puts "eco: [llength $registers] registers at ports"
    set moved 0
    set sized 0
    set taken [dict create]
    set delayed 0
    set tried [dict create]
    set gate_leaves [dict create]
    set own 0
    foreach clock_object [all_clocks] {
        set clock [get_full_name $clock_object]
        set port [get_full_name [lindex [get_property $clock_object sources] 0]]
        if {[$block findBTerm $port] eq "NULL"} continue
        set mean [dict get [clock_means [list $clock]] $clock]
        # Leaf nets of the ungated tree, each with its registers' mean arrival and its driver's place.
        set leaves [dict create]
        foreach leaf [clock_leaf_nets $port] {
            lassign $leaf name x y
            set sinks {}
            foreach iterm [[$block findNet $name] getITerms] {
                if {[$iterm isInputSignal] && [eco_is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend sinks $iterm
                }
            }
            if {[llength $sinks]} {
                dict set leaves $name [list [clock_mean_arrival $sinks] $x $y]
            }
        }
        set late 0
        set early_gates [dict create]
        foreach name $registers {
            set inst [$block findInst $name]
            set clock_pin [$inst findITerm CLK]
            set net [$clock_pin getNet]
            if {$net eq "NULL"} continue
            if {![dict exists $leaves [$net getName]]} {
                # Behind a clock gate: the leaf buffer is sized up, once. Early registers are
                # gathered by their gate, which is delayed below as a whole.
                if {![eco_on_tree $net $port]} continue
                set arrival [clock_mean_arrival [list $clock_pin]]
                if {$arrival < $mean - $eco_port_late_ps} {
                    incr late
                    set gate [eco_clock_gate_of $net]
                    if {$gate ne ""} {
                        dict lappend early_gates [$gate getName] $arrival
                    }
                    continue
                }
                if {$arrival <= $mean + $eco_port_late_ps} continue
                incr late
                # First another leaf of the same gate's subtree, within the window and the reach
                # (where the level's rules allow): on top_route_17 the late entry registers of the
                # core port hung on leaves split below leaves of their gate (clock_split_5 to _7 at
                # 357 to 360 ps at SS), whose other leaves came at 302 to 310 ps (mean 300.1 ps).
                set gate [expr {$eco_gate_leaf_moves ? [eco_clock_gate_of $net] : ""}]
                if {$gate ne ""} {
                    if {![dict exists $gate_leaves [$gate getName]]} {
                        dict set gate_leaves [$gate getName] [eco_gate_leaves $gate]
                    }
                    lassign [$inst getLocation] rx ry
                    set hold_room 1e30
                    if {$eco_port_hold_guard && !$repair_follows} {
                        set hold {}
                        foreach iterm [$inst getITerms] {
                            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                                lappend hold [get_property [eco_timer_pin $iterm] slack_min]
                            }
                        }
                        set hold [eco_worst $hold]
                        if {$hold < 1e20} {
                            set hold_room [expr {$hold - $eco_skew_keep_ps}]
                        }
                    }
                    # The register's own setup slack pays for the earlier edge.
                    set capture {}
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SI} && [$iterm getNet] ne "NULL"} {
                            lappend capture [get_property [eco_timer_pin $iterm] slack_max]
                        }
                    }
                    set capture [eco_worst $capture]
                    set best ""
                    set best_distance inf
                    dict for {leaf_name entry} [dict get $gate_leaves [$gate getName]] {
                        lassign $entry leaf_arrival lx ly
                        if {$leaf_name eq [$net getName]} continue
                        if {abs($leaf_arrival - $mean) > $eco_port_window_ps} continue
                        if {$arrival - $leaf_arrival > $hold_room} continue
                        if {$capture < 1e20 && $capture - ($arrival - $leaf_arrival) < $eco_setup_margin} continue
                        if {[dict exists $taken $leaf_name] && [dict get $taken $leaf_name] >= $eco_port_leaf_take} continue
                        set distance [expr {(abs($lx - $rx) + abs($ly - $ry)) / double($dbu)}]
                        if {$distance <= $eco_port_reach_um && $distance < $best_distance} {
                            set best $leaf_name
                            set best_distance $distance
                        }
                    }
                    if {$best ne ""} {
                        $clock_pin disconnect
                        $clock_pin connect [$block findNet $best]
                        lappend ::eco_changed_clock_regs $inst
                        dict incr taken $best
                        incr moved
                        puts [format "eco: port register %s from %s (%.1f ps) to %s (%.1f ps, %.1f um) of gate %s, %s mean %.1f ps" \
                            $name [$net getName] $arrival $best \
                            [lindex [dict get $gate_leaves [$gate getName] $best] 0] $best_distance [$gate getName] $clock $mean]
                        continue
                    }
                }
                set driver [eco_driver $net]
                if {$driver eq ""} continue
                set leaf [$driver getInst]
                set master [[$leaf getMaster] getName]
                if {$master eq $eco_port_leaf_cell} continue
                if {![regexp {^BUF} $master] || [$leaf isDoNotTouch]} {
                    puts [format "eco: port register %s at %.1f ps (mean %.1f) behind %s (%s), left as it is" \
                        $name $arrival $mean [$leaf getName] $master]
                    continue
                }
                if {[dict exists $tried [$leaf getName]]} continue
                dict set tried [$leaf getName] 1
                # The larger cell loads the gate's buffer ahead of it more: on top_route_17 the first
                # round sized 53 leaves of the core port's entries from BUFx12 to BUFx12f, and those
                # registers came 6 to 7 ps later than before. The size stays only where the timer
                # reads the register at least eco_port_leaf_gain_ps earlier with it.
                replace_cell [get_cells [$leaf getName]] $eco_port_leaf_cell
                set sized_arrival [clock_mean_arrival [list $clock_pin]]
                if {$sized_arrival > $arrival - $eco_port_leaf_gain_ps} {
                    replace_cell [get_cells [$leaf getName]] $master
                    puts [format "eco: port register %s at %.1f ps (mean %.1f), gated leaf %s kept as %s (%.1f ps as %s)" \
                        $name $arrival $mean [$leaf getName] $master $sized_arrival $eco_port_leaf_cell]
                    continue
                }
                incr sized
                puts [format "eco: port register %s at %.1f ps (mean %.1f), gated leaf %s from %s to %s (%.1f ps)" \
                    $name $arrival $mean [$leaf getName] $master $eco_port_leaf_cell $sized_arrival]
                continue
            }
            # A port register as early is moved as well: on top_route_9 the top's reset register
            # port_rst_n[0] hung on a trunk net at 573.7 ps against a mean of 679.3 ps.
            set arrival [clock_mean_arrival [list $clock_pin]]
            if {abs($arrival - $mean) <= $eco_port_late_ps} continue
            incr late
            lassign [$inst getLocation] rx ry
            set best ""
            set best_distance inf
            # An early register moved later loses hold slack at its inputs by up to the shift (less at
            # the fast corner): on top_route_9b status_parity_set[5], moved from 625.5 to 661.0 ps in
            # the first round, ended 4.5 ps short of hold at its scan input.
            # A late register moved earlier takes hold slack from the paths that it launches, by up to
            # the shift: on top_route_10's first pass the last round's eight moves left
            # u_cfg.spm_base[34]/SI 16.1 ps short.
            # In a round that another round follows, an early register is delayed as far as the setup
            # slack of the paths that it launches allows, and the hold repair of the same round mends
            # its inputs: on top_route_10 the last round left port_rst_n[0] at 622.8 ps against a mean
            # of 678.9 ps (56.3 ps at sign-off, against 55.55), with 17.1 ps of hold slack at its data
            # input from the reset port and 264.5 ps of setup slack there, too little hold for a clock
            # buffer but ample setup for the delay cells that mend it.
            set hold_room 1e30
            if {$eco_port_hold_guard && $repair_follows && $arrival < $mean} {
                set launch {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend launch [get_property [eco_timer_pin $iterm] slack_max]
                    }
                }
                set launch [eco_worst $launch]
                if {$launch < 1e20} {
                    set hold_room [expr {$launch - $eco_setup_margin - $eco_skew_keep_ps}]
                }
            } elseif {$eco_port_hold_guard && !($repair_follows && $arrival > $mean)} {
                # A late register that moves earlier in a round that another follows leaves the
                # paths that it launches to the hold repair of this round and the next, as an early
                # one leaves its inputs (above).
                if {$arrival < $mean} {
                    set hold [eco_register_hold_slack $inst]
                } else {
                    set hold {}
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                            lappend hold [get_property [eco_timer_pin $iterm] slack_min]
                        }
                    }
                    set hold [eco_worst $hold]
                    set hold [expr {$hold > 1e20 ? "" : $hold}]
                }
                if {$hold ne ""} {
                    set hold_room [expr {$hold - $eco_skew_keep_ps}]
                }
            }
            dict for {leaf entry} $leaves {
                lassign $entry leaf_arrival lx ly
                if {abs($leaf_arrival - $mean) > $eco_port_window_ps} continue
                if {abs($leaf_arrival - $arrival) > $hold_room} continue
                if {[dict exists $taken $leaf] && [dict get $taken $leaf] >= $eco_port_leaf_take} continue
                if {$leaf eq [$net getName]} continue
                set distance [expr {(abs($lx - $rx) + abs($ly - $ry)) / double($dbu)}]
                if {$distance <= $eco_port_reach_um && $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            if {$best eq "" && $arrival < $mean} {
                # An early register with no leaf near takes buffers of eco_gate_buffer ahead of its
                # clock pin, up to eco_port_window_ps before the mean (top_route_9's port_rst_n[0] on
                # a trunk net, 103 ps early, had no leaf within 20 um in the window).
                set count [expr {int(ceil(($mean - $eco_port_window_ps - $arrival) / $eco_gate_step_ps))}]
                # As many as its hold slack allows: on top_route_10 the last round's one buffer
                # ahead of u_cfg.spm_base[34] (632.2 ps, mean 681.6 ps) left its scan input 20.1 ps
                # short of hold once routed.
                if {$hold_room < 1e29} {
                    set count [expr {min($count, int(floor($hold_room / $eco_gate_step_ps)))}]
                }
                if {$count <= 0} {
                    puts [format "eco: port register %s at %.1f ps (mean %.1f), no leaf within %.0f um and no %s slack for a clock buffer, left as it is" \
                        $name $arrival $mean $eco_port_reach_um [expr {$repair_follows ? "launch" : "hold"}]]
                    continue
                }
                set names {}
                for {set index 1} {$index <= $count} {incr index} {
                    lappend names eco_port_delay_[incr delayed]
                }
                eco_clock_pin_buffers $clock_pin $eco_gate_buffer $names
                puts [format "eco: port register %s at %.1f ps (mean %.1f), no leaf within %.0f um: %d clock buffers ahead of it" \
                    $name $arrival $mean $eco_port_reach_um $count]
                continue
            }
            if {$best eq "" && $eco_port_own_buffer && $arrival > $mean && $repair_follows && $hold_room > $eco_port_own_hold_ps} {
                # A late register with no leaf near gets a buffer of its own, of its leaf's cell, fed
                # from the net ahead of its leaf and put beside it: on top_route_17
                # u_l2_master.probe_addr[12] came 56.9 ps after the mean at sign-off on a leaf of 18
                # registers, with no other leaf with room within 20 um in any round.
                set driver [eco_driver $net]
                if {$driver ne ""} {
                    set leaf [$driver getInst]
                    set master [[$leaf getMaster] getName]
                    set parent [[$leaf findITerm A] getNet]
                    if {[regexp {^BUF} $master] && $parent ne "NULL"} {
                        lassign [eco_free_point [expr {$rx / double($dbu)}] [expr {$ry / double($dbu)}]] px py
                        set own [eco_free_index eco_port_own_ $own]
                        clock_insert_buffer eco_port_own_$own $master $parent [list $clock_pin] \
                            [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
                        lappend ::eco_changed_clock_regs $inst
                        puts [format "eco: port register %s at %.1f ps (mean %.1f), no leaf with room within %.0f um: own %s from %s" \
                            $name $arrival $mean $eco_port_reach_um eco_port_own_${own}_buffer [$parent getName]]
                        incr own
                        incr moved
                        continue
                    }
                }
            }
            if {$best eq "" && $eco_port_leaf_sizing && $arrival > $mean} {
                set now $arrival
                set up $net
                set changed 0
                while {1} {
                    set driver [eco_driver $up]
                    if {$driver eq ""} break
                    set leaf [$driver getInst]
                    set master [[$leaf getMaster] getName]
                    if {![regexp {^BUF} $master] || [$leaf isDoNotTouch]} break
                    if {$master ne $eco_port_leaf_cell && ![dict exists $tried [$leaf getName]]} {
                        dict set tried [$leaf getName] 1
                        replace_cell [get_cells [$leaf getName]] $eco_port_leaf_cell
                        set sized_arrival [clock_mean_arrival [list $clock_pin]]
                        if {$sized_arrival > $now - $eco_port_leaf_gain_ps} {
                            replace_cell [get_cells [$leaf getName]] $master
                            puts [format "eco: port register %s at %.1f ps (mean %.1f), leaf %s kept as %s (%.1f ps as %s)" \
                                $name $now $mean [$leaf getName] $master $sized_arrival $eco_port_leaf_cell]
                        } else {
                            incr sized
                            incr changed
                            puts [format "eco: port register %s at %.1f ps (mean %.1f), leaf %s from %s to %s (%.1f ps)" \
                                $name $now $mean [$leaf getName] $master $eco_port_leaf_cell $sized_arrival]
                            set now $sized_arrival
                            foreach output [$leaf getITerms] {
                                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                    lappend ::eco_changed_clock_nets [$output getNet]
                                }
                            }
                        }
                    }
                    # One level up only where this leaf buffer hangs on another leaf net.
                    set input [$leaf findITerm A]
                    if {$input eq "NULL" || [$input getNet] eq "NULL" || ![dict exists $leaves [[$input getNet] getName]]} break
                    set up [$input getNet]
                }
                if {$changed} continue
            }
            if {$best eq ""} {
                puts [format "eco: port register %s at %.1f ps (mean %.1f) has no leaf with room within %.0f um, left as it is" \
                    $name $arrival $mean $eco_port_reach_um]
                continue
            }
            $clock_pin disconnect
            $clock_pin connect [$block findNet $best]
            lappend ::eco_changed_clock_regs $inst
            dict incr taken $best
            incr moved
            puts [format "eco: port register %s from %s (%.1f ps) to %s (%.1f ps, %.1f um), %s mean %.1f ps" \
                $name [$net getName] $arrival $best [lindex [dict get $leaves $best] 0] $best_distance $clock $mean]
        }
        puts "eco: $late port registers of $clock more than $eco_port_late_ps ps from the mean"
        if {$repair_follows} {
            puts "eco: [eco_early_gates $early_gates $mean] clock buffers ahead of gates of early port registers"
        }
    }
    puts "eco: $sized leaf buffers of late port registers sized up"
    return $moved
}


# EARLY GATED PORT REGISTERS
# A clock gate whose port registers come more than eco_port_late_ps before the mean gets buffers of
# eco_gate_buffer ahead of its clock pin: enough to bring its earliest port register within
# eco_port_window_ps of the mean, as far as its latest register stays within that window after the
# mean and the paths that its registers launch keep eco_setup_margin. Only in a round that another
# follows, whose hold repair mends their inputs. Returns the number of buffers added.
proc eco_early_gates {early_gates mean} {
    global eco_port_window_ps eco_gate_buffer eco_gate_step_ps eco_setup_margin eco_skew_keep_ps
    set block [ord::get_db_block]
    set added 0
    dict for {gate_name arrivals} $early_gates {
        set gate [$block findInst $gate_name]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest -1e30
        set launch {}
        foreach clock_pin [eco_gate_registers $gate] {
            set arrival [lindex [eco_clock_arrivals $clock_pin] 0]
            if {$arrival ne "" && $arrival > $latest} { set latest $arrival }
            foreach iterm [[$clock_pin getInst] getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend launch [get_property [eco_timer_pin $iterm] slack_max]
                }
            }
        }
        set launch [eco_worst $launch]
        set need [expr {int(ceil(($mean - $eco_port_window_ps - $earliest) / $eco_gate_step_ps))}]
        set room [expr {int(floor(($mean + $eco_port_window_ps - $latest) / $eco_gate_step_ps))}]
        if {$launch < 1e20} {
            set room [expr {min($room, int(floor(($launch - $eco_setup_margin - $eco_skew_keep_ps) / $eco_gate_step_ps)))}]
        }
        set count [expr {max(0, min($need, $room))}]
        puts [format "eco: gate %s: %d port registers from %.1f ps (mean %.1f), its latest register %.1f ps, launch slack %.1f ps; %d clock buffers ahead of it" \
            $gate_name [llength $arrivals] $earliest $mean $latest $launch $count]
        if {$count == 0} continue
        set names {}
        set index 1
        while {[llength $names] < $count} {
            if {[$block findInst eco_port_gate_$index] eq "NULL" && [$block findNet eco_port_gate_${index}_net] eq "NULL"} {
                lappend names eco_port_gate_$index
            }
            incr index
        }
        eco_clock_pin_buffers [$gate findITerm CLK] $eco_gate_buffer $names
        incr added $count
    }
    return $added
}

# A register's clock arrival at each corner, in ps, as {slow fast}: the mean of its early and late
# edges, as sign-off measures port skew.
proc eco_clock_arrivals {clock_pin} {
    set pin [eco_timer_pin $clock_pin]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict size $arrival]} {
        return {}
    }
    set corners [lindex [dict values $arrival] 0]
    return [list [expr {1e12 * [dict get $corners slow]}] [expr {1e12 * [dict get $corners fast]}]]
}

# The hold slack, in ps, at a register's data and scan inputs (the worst corner), "" where none is timed.
# With pins {D}, at its data input alone.
proc eco_register_hold_slack {inst {pins {D SI}}} {
    set values {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $pins} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend values [get_property [eco_timer_pin $iterm] slack_min]
    }
    set worst [eco_worst $values]
    return [expr {$worst > 1e20 ? "" : $worst}]
}

# EXCESS HOLD BUFFERS
# Hold repair before routing times the partitions' inputs against the views of the placed partition,
# and the final views ask less: on top_route_9b core1_req_addr[21] reached u_part1 through two HB4xp67
# and three BUFx2 (160 ps of hold cells at the slow corner) with 82.1 ps of hold slack at the fast
# corner and -6.5 ps of setup at the slow one, and 16 such partition inputs missed setup by up to 6.5
# ps. On an endpoint that misses setup, the delay cells that hold repair added (named hold*) on the
# chain of buffers that drives it become eco_trim_cell, nearest the endpoint first, while the hold slack
# behind each stays at least eco_trim_hold_room_ps above the delay cell's own delay at the fast
# corner, and until the endpoint meets setup. A cell is swapped rather than taken out, since removing a
# buffer inside the incremental global route stops it (GRT-0703, first tried on this run's database).
# Off where the level's settings give no room.
if {![info exists eco_trim_hold_room_ps]} {
    set eco_trim_hold_room_ps ""
}
set eco_trim_cell BUFx2_ASAP7_75t_L

proc eco_trim_hold_buffers {} {
    global eco_trim_hold_room_ps eco_setup_margin eco_trim_cell
    if {$eco_trim_hold_room_ps eq ""} {
        return 0
    }
    set swapped 0
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $eco_setup_margin]
    set endpoints {}
    foreach path_end $ends {
        lappend endpoints [get_full_name [get_property $path_end endpoint]]
    }
    foreach endpoint [lsort -unique $endpoints] {
        set iterm [eco_find_iterm $endpoint]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
            set slack [get_property [get_pins $endpoint] slack_max]
            if {$slack eq "" || $slack >= $eco_setup_margin} break
            set driver [eco_driver $net]
            if {$driver eq ""} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB)} $master]} break
            set input [$inst findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
            if {![regexp {^hold\d+$} [$inst getName]] || ![regexp {^HB} $master]} continue
            set out_pin [eco_timer_pin $driver]
            set in_pin [eco_timer_pin $input]
            set hold [get_property $out_pin slack_min]
            set delay 0
            foreach edge {rise fall} {
                set a [get_property $in_pin arrival_min_$edge]
                set y [get_property $out_pin arrival_min_$edge]
                if {$a ne "" && $y ne ""} { set delay [expr {max($delay, $y - $a)}] }
            }
            if {$hold eq "" || $hold - $delay < $eco_trim_hold_room_ps} continue
            replace_cell [get_cells [$inst getName]] $eco_trim_cell
            incr swapped
            puts [format "eco: delay cell %s (%s) before %s becomes %s: hold slack %.1f ps, its delay %.1f ps, setup slack %.1f ps" \
                [$inst getName] $master $endpoint $eco_trim_cell $hold $delay $slack]
        }
        incr swapped [eco_trim_path_hold_cells $endpoint]
    }
    return $swapped
}

# A delay cell can also sit between two gates of the path, where the chain above does not reach: on
# top_route_14 the partition missed setup by 6.0 ps from out_ready to u_miss.out_data[52] and [64]
# through a HB4xp67 (75 ps) between an OA22 and an OA222. The delay cells of the worst path to an
# endpoint that still misses are taken under the same rule, nearest the endpoint first.
proc eco_trim_path_hold_cells {endpoint} {
    global eco_trim_hold_room_ps eco_setup_margin eco_trim_cell
    set swapped 0
    set slack [get_property [get_pins $endpoint] slack_max]
    if {$slack eq "" || $slack >= $eco_setup_margin} {
        return 0
    }
    set path_end [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0]
    if {$path_end eq ""} {
        return 0
    }
    set cells {}
    foreach point [get_property $path_end points] {
        set pin_name [get_full_name [get_property $point pin]]
        if {![regexp {^(hold\d+)/[^/]+$} $pin_name -> inst_name] || [lsearch -exact $cells $inst_name] >= 0} continue
        lappend cells $inst_name
    }
    foreach inst_name [lreverse $cells] {
        set slack [get_property [get_pins $endpoint] slack_max]
        if {$slack eq "" || $slack >= $eco_setup_margin} break
        set block [ord::get_db_block]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^HB} $master]} continue
        set input [$inst findITerm A]
        set output [$inst findITerm Y]
        if {$input eq "NULL" || $output eq "NULL"} continue
        set out_pin [eco_timer_pin $output]
        set in_pin [eco_timer_pin $input]
        set hold [get_property $out_pin slack_min]
        set delay 0
        foreach edge {rise fall} {
            set a [get_property $in_pin arrival_min_$edge]
            set y [get_property $out_pin arrival_min_$edge]
            if {$a ne "" && $y ne ""} { set delay [expr {max($delay, $y - $a)}] }
        }
        if {$hold eq "" || $hold - $delay < $eco_trim_hold_room_ps} continue
        replace_cell [get_cells $inst_name] $eco_trim_cell
        incr swapped
        puts [format "eco: delay cell %s (%s) inside the path to %s becomes %s: hold slack %.1f ps, its delay %.1f ps, setup slack %.1f ps" \
            $inst_name $master $endpoint $eco_trim_cell $hold $delay $slack]
    }
    return $swapped
}

# USEFUL SKEW AT EARLY CAPTURE REGISTERS
# Some leaves of the register tree come well before the clock's mean: on top_route_9b the configuration
# slave's write log u_cfg.wb_log captured at 610.8 ps at the slow corner against a mean of 724 ps, from
# the victim buffer's head register launched at 680.3 ps, and missed setup by up to 18.9 ps, with 38 to
# 45 ps of hold slack at the fast corner and over 400 ps of setup slack on the paths that it launches.
# A register of the ungated tree that misses setup at its data input moves to another leaf net within
# eco_skew_reach_um that comes later by enough to meet eco_setup_margin, and by no more than the setup
# slack of the paths that it launches and the hold slack at its data input allow (each less
# eco_skew_keep_ps, the hold shift read at the fast corner); hold repair then runs on the moved
# registers' scan inputs (on top_route_10's first pass every such register had 15 to 22 ps of hold
# slack at its data and scan inputs together, which hold repair had left, and none could move). A port
# register keeps within eco_port_window_ps of the mean. Off where the level's settings give no reach.
if {![info exists eco_skew_reach_um]} {
    set eco_skew_reach_um ""
}
if {![info exists eco_port_skew_reach_um]} {
    set eco_port_skew_reach_um ""
}
set eco_skew_keep_ps 10.0

proc eco_setup_skew {} {
    global eco_skew_reach_um eco_port_skew_reach_um eco_skew_keep_ps eco_setup_margin eco_port_window_ps eco_port_leaf_take
    if {$eco_skew_reach_um eq ""} {
        return 0
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ports [dict create]
    foreach name [eco_port_registers] {
        dict set ports $name 1
    }
    set moved 0
    foreach clock_object [all_clocks] {
        set clock [get_full_name $clock_object]
        set port [get_full_name [lindex [get_property $clock_object sources] 0]]
        if {[$block findBTerm $port] eq "NULL"} continue
        set mean [dict get [clock_means [list $clock]] $clock]
        set leaves [dict create]
        foreach leaf [clock_leaf_nets $port] {
            lassign $leaf name x y
            set slow {}
            set fast {}
            foreach iterm [[$block findNet $name] getITerms] {
                if {!([$iterm isInputSignal] && [eco_is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK")} continue
                set arrivals [eco_clock_arrivals $iterm]
                if {![llength $arrivals]} continue
                lappend slow [lindex $arrivals 0]
                lappend fast [lindex $arrivals 1]
            }
            if {[llength $slow]} {
                dict set leaves $name [list [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] \
                    [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] $x $y]
            }
        }
        set taken [dict create]
        foreach leaf [dict keys $leaves] {
            foreach iterm [[$block findNet $leaf] getITerms] {
                if {[$iterm isInputSignal] && [eco_is_register [$iterm getInst]]} {
                    set inst [$iterm getInst]
                    set data [$inst findITerm D]
                    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
                    set slack [get_property [eco_timer_pin $data] slack_max]
                    if {$slack eq "" || $slack >= $eco_setup_margin} continue
                    lappend candidates($clock) [list $inst $iterm $slack]
                }
            }
        }
        if {![info exists candidates($clock)]} continue
        foreach candidate $candidates($clock) {
            lassign $candidate inst clock_pin slack
            set name [$inst getName]
            set net [$clock_pin getNet]
            lassign [eco_clock_arrivals $clock_pin] slow fast
            set need [expr {$eco_setup_margin - $slack}]
            # The scan input's hold is left to the hold repair that follows: its paths come straight
            # from a neighbour's output and have the whole cycle of setup slack.
            set hold [eco_register_hold_slack $inst {D}]
            set launch {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend launch [get_property [eco_timer_pin $iterm] slack_max]
                }
            }
            set launch [eco_worst $launch]
            set hold_room [expr {$hold eq "" ? 1e30 : $hold - $eco_skew_keep_ps}]
            set launch_room [expr {$launch - $eco_setup_margin - $eco_skew_keep_ps}]
            set latest [expr {[dict exists $ports $name] ? $mean + $eco_port_window_ps : 1e30}]
            set reach [expr {[dict exists $ports $name] && $eco_port_skew_reach_um ne "" ? $eco_port_skew_reach_um : $eco_skew_reach_um}]
            lassign [$inst getLocation] rx ry
            set best ""
            set best_distance inf
            dict for {leaf entry} $leaves {
                lassign $entry leaf_slow leaf_fast lx ly
                # A port register's own delay buffers (eco_port_late_registers) take no other register.
                if {$leaf eq [$net getName] || [string match eco_port_delay_* $leaf]} continue
                if {[dict exists $taken $leaf] && [dict get $taken $leaf] >= $eco_port_leaf_take} continue
                set shift [expr {$leaf_slow - $slow}]
                if {$shift < $need || $shift > $launch_room || $leaf_slow > $latest} continue
                if {$leaf_fast - $fast > $hold_room} continue
                set distance [expr {(abs($lx - $rx) + abs($ly - $ry)) / double($dbu)}]
                if {$distance <= $reach && $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                puts [format "eco: register %s misses setup by %.1f ps at %.1f ps (mean %.1f), hold slack %s, launch slack %.1f ps: no later leaf within %.0f um" \
                    $name [expr {-$slack}] $slow $mean $hold $launch $reach]
                continue
            }
            $clock_pin disconnect
            $clock_pin connect [$block findNet $best]
            dict incr taken $best
            incr moved
            puts [format "eco: register %s, setup slack %.1f ps, from %s (%.1f ps) to %s (%.1f ps, %.1f um); hold slack %s ps, launch slack %.1f ps" \
                $name $slack [$net getName] $slow $best [lindex [dict get $leaves $best] 0] $best_distance $hold $launch]
        }
    }
    return $moved
}

# CLOCK SLEW AT REGISTERS
# Sign-off holds the clock's edge at every register to 60 ps at the typical corner. On top_route_9b
# the register u_victim_buf.victim_data[35] hung on the victim buffer's gated tree net that drives its
# 15 leaf buffers (BUFx8), behind one BUFx12: 69.8 ps at TT, 78.3 ps at the slow corner. A register
# whose edge at the slow corner exceeds eco_clock_sink_slew_ps moves to the nearest leaf net below
# its own net, if the later edge leaves it eco_skew_keep_ps of hold slack at its data input and of
# setup slack on the paths that it launches (its scan input is left to hold repair), and else gets a
# clock buffer of its own beside the net's driver. On a leaf net with no buffer below, the half of its registers farther from
# its buffer get a buffer of the same cell beside them instead, fed from the net that feeds the leaf
# buffer, so that both halves keep the same number of stages. Off where the level's settings give no
# limit.
if {![info exists eco_clock_sink_slew_ps]} {
    set eco_clock_sink_slew_ps ""
}

# The first index from INDEX on for which neither the net PREFIXindex nor the buffer
# PREFIXindex_buffer exists: each round counts its own splits from 0, and on top_route_13 the third
# round's first split met the first round's eco_clock_split_0 (odb gave no net for the name).
proc eco_free_index {prefix index} {
    set block [ord::get_db_block]
    while {[$block findNet $prefix$index] ne "NULL" || [$block findInst ${prefix}${index}_buffer] ne "NULL"} {
        incr index
    }
    return $index
}

proc eco_clock_sink_slew {} {
    global eco_clock_sink_slew_ps eco_skew_keep_ps eco_setup_margin
    if {$eco_clock_sink_slew_ps eq ""} {
        return 0
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set changed 0
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set driver [eco_driver $net]
        if {$driver eq ""} continue
        set leaf [$driver getInst]
        if {![regexp {^BUF} [[$leaf getMaster] getName]]} continue
        set parent [[$leaf findITerm A] getNet]
        if {$parent eq "NULL"} continue
        set sinks {}
        set over {}
        set children {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                # A buffer that an earlier move left without load is no place for a register, and
                # its net has no load whose arrival could be read.
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && [llength [lmap other [$output getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]]} {
                    lappend children [list $output {*}[eco_location $iterm]]
                }
                continue
            }
            if {![eco_is_register $inst]} continue
            lappend sinks $iterm
            set slew [get_property [eco_timer_pin $iterm] slew_max]
            if {$slew ne "" && $slew > $eco_clock_sink_slew_ps} {
                lappend over [list $iterm $slew]
            }
        }
        if {![llength $over]} continue
        if {[llength $children]} {
            foreach item $over {
                lassign $item iterm slew
                set inst [$iterm getInst]
                lassign [eco_location $iterm] rx ry
                set best ""
                foreach child $children {
                    lassign $child child_net cx cy
                    set distance [expr {(abs($cx - $rx) + abs($cy - $ry)) / double($dbu)}]
                    if {$best eq "" || $distance < [lindex $best 1]} {
                        set best [list $child_net $distance]
                    }
                }
                lassign $best child_net distance
                lassign [eco_clock_arrivals $iterm] slow fast
                set child_sinks [lmap other [$child_net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
                lassign [eco_clock_arrivals [lindex $child_sinks 0]] child_slow child_fast
                set hold [eco_register_hold_slack $inst {D}]
                set launch {}
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend launch [get_property [eco_timer_pin $other] slack_max]
                    }
                }
                set launch [eco_worst $launch]
                set shift [expr {$child_slow - $slow}]
                if {($hold ne "" && $hold - ($child_fast - $fast) < $eco_skew_keep_ps) ||
                    $launch - $shift < $eco_setup_margin + $eco_skew_keep_ps} {
                    # It gets a buffer of its own instead, of the net's driver's cell, fed from the
                    # net that feeds that driver and put beside the register, so that it keeps its stage (on
                    # top_route_10's second pass u_victim_buf.victim_data[35] could not take the leaf
                    # below, 47.7 ps later, with 25.5 ps of hold slack at its data input).
                    lassign [eco_free_point [expr {$rx / double($dbu)}] [expr {$ry / double($dbu)}]] px py
                    set split [eco_free_index eco_clock_own_ $split]
                    set name eco_clock_own_$split
                    clock_insert_buffer $name [[$leaf getMaster] getName] $parent [list $iterm] \
                        [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
                    lappend ::eco_changed_clock_regs $inst
                    incr split
                    incr changed
                    puts [format "eco: register %s on %s, clock edge %.1f ps: the leaf below comes %.1f ps later (hold slack %s, launch slack %.1f ps), so it takes %s_buffer" \
                        [$inst getName] [$net getName] $slew $shift $hold $launch $name]
                    continue
                }
                $iterm disconnect
                $iterm connect $child_net
                lappend ::eco_changed_clock_regs $inst
                incr changed
                puts [format "eco: register %s, clock edge %.1f ps on %s, moved to the leaf %s (%.1f um, %.1f ps later)" \
                    [$inst getName] $slew [$net getName] [$child_net getName] $distance $shift]
            }
            continue
        }
        if {[llength $sinks] < 2} continue
        lassign [eco_location $driver] dx dy
        set ranked [lsort -real -decreasing -index 1 [lmap iterm $sinks {
            lassign [eco_location $iterm] x y
            list $iterm [expr {abs($x - $dx) + abs($y - $dy)}] $x $y
        }]]
        set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
        set sx 0.0
        set sy 0.0
        foreach item $far {
            set sx [expr {$sx + [lindex $item 2]}]
            set sy [expr {$sy + [lindex $item 3]}]
        }
        lassign [eco_free_point [expr {$sx / [llength $far] / $dbu}] [expr {$sy / [llength $far] / $dbu}]] px py
        set split [eco_free_index eco_clock_split_ $split]
        set name eco_clock_split_$split
        clock_insert_buffer $name [[$leaf getMaster] getName] $parent [lmap item $far {lindex $item 0}] \
            [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
        foreach item $far {
            lappend ::eco_changed_clock_regs [[lindex $item 0] getInst]
        }
        incr split
        incr changed
        puts [format "eco: clock leaf %s (%s), %d registers, edge up to %.1f ps: %d far registers to %s_buffer" \
            [$net getName] [[$leaf getMaster] getName] [llength $sinks] [lindex [lsort -real -decreasing -index 1 $over] 0 1] \
            [llength $far] $name]
    }
    return $changed
}

# The port budgets count from the registers' mean clock arrival, so the constraints are read again
# once the parasitics are in, as the final stage and sign-off read them. Read before the parasitics,
# they left the partition's first ECO round 6.8 ps more setup slack on its inputs than the final
# stage found (run l1d_part_route_5).
# HOLD LEFTOVERS
# repair_timing -hold can leave an endpoint short of the margin (RSZ-0064): on top_route_16 the last
# round left u_part3/core_req_addr[28] at -5.8 ps at the fast corner, a port's path straight to a
# partition pin that sign-off found 75.4 ps inside setup at the slow corner. Each endpoint still short
# gets delay cells of eco_leftover_cell ahead of its pin, one at a time and at most eco_leftover_count,
# each at the free point nearest the pin. A cell that leaves the pin's setup slack under
# eco_setup_margin is taken out again, and the endpoint stays as it is.
set eco_leftover_cell HB1xp67_ASAP7_75t_L
set eco_leftover_count 3
set eco_leftover_index 0
# CLOCK CHANGES OF THE LAST ROUND
# A clock net that the last round makes or changes is timed without its wire until the final stage:
# on top_route_17 the last round put a clock repeater (eco_clock_2) ahead of a leaf 42.7 um from its
# driver, its own timing then read the scan inputs of u_cfg.flush_count[31] and two more registers on
# that leaf inside the hold margin, and the routed extraction gave them -12.1 ps at FF. The data and
# scan inputs of every register below such a net, and of every register moved to another leaf in
# that round, are mended to eco_clock_change_hold_ps above the hold margin with delay cells, as far as
# their setup slack allows.
set eco_changed_clock_nets {}
set eco_changed_clock_regs {}
if {![info exists eco_clock_change_hold_ps]} {
    set eco_clock_change_hold_ps 25.0
}
proc eco_guard_clock_changes {} {
    global eco_changed_clock_nets eco_changed_clock_regs eco_hold_margin eco_clock_change_hold_ps
    set registers [dict create]
    foreach inst $eco_changed_clock_regs {
        dict set registers [$inst getName] $inst
    }
    set queue $eco_changed_clock_nets
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } elseif {[eco_is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set registers [$inst getName] $inst
            }
        }
    }
    set pins {}
    dict for {name inst} $registers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SI} && [$iterm getNet] ne "NULL"} {
                lappend pins [eco_timer_pin $iterm]
            }
        }
    }
    puts "eco: [dict size $registers] registers whose clock this round changed, [llength $pins] data and scan inputs"
    # eco_hold_leftovers reads an empty list as every endpoint: with no register to guard, the last
    # rounds of top_route_19b put 1,941 delay cells in the partition and 2,696 in the top.
    if {![llength $pins]} {
        return 0
    }
    return [eco_hold_leftovers $pins [expr {$eco_hold_margin + $eco_clock_change_hold_ps}]]
}

# With a list of timer pins and a margin, those pins are mended to that margin instead.
proc eco_hold_leftovers {{pins ""} {margin ""}} {
    global eco_hold_margin eco_setup_margin eco_leftover_cell eco_leftover_count eco_leftover_index
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {$margin eq ""} {
        set margin $eco_hold_margin
    }
    set added 0
    set short {}
    if {$pins eq ""} {
        foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                              -unique_paths_to_endpoint -sort_by_slack] {
            if {[$path_end slack] * 1e12 >= $margin} break
            set pin [get_property $path_end endpoint]
            if {[$pin is_top_level_port]} continue
            lappend short $pin
        }
    } else {
        foreach pin $pins {
            set hold [get_property $pin slack_min]
            if {$hold ne "" && $hold < $margin} { lappend short $pin }
        }
    }
    foreach pin $short {
        set name [get_full_name $pin]
        set inst [sta::sta_to_db_inst [$pin instance]]
        set iterm [$inst findITerm [regsub {^.*/} $name {}]]
        if {$iterm eq "NULL"} {
            error "eco: no pin $name in the database"
        }
        for {set count 0} {$count < $eco_leftover_count} {incr count} {
            set hold [get_property $pin slack_min]
            if {$hold >= $margin} break
            set net [$iterm getNet]
            lassign [eco_location $iterm] x y
            set buffer eco_hold_left_[incr eco_leftover_index]
            while {[$block findInst $buffer] ne "NULL" || [$block findNet ${buffer}_net] ne "NULL"} {
                set buffer eco_hold_left_[incr eco_leftover_index]
            }
            insert_buffer -buffer_cell $eco_leftover_cell -net [get_nets [$net getName]] -load_pins [list $pin] \
                -location [eco_free_point [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $buffer -net_name ${buffer}_net
            set new_net [$iterm getNet]
            if {$new_net eq $net} {
                error "eco: no delay cell was inserted ahead of $name"
            }
            # With a single load the resizer may name the cell its own way, so it is found as the
            # new net's driver.
            set driver [eco_driver $new_net]
            if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $eco_leftover_cell} {
                error "eco: the net ahead of $name has no $eco_leftover_cell as its driver"
            }
            set buffer [[$driver getInst] getName]
            set setup [get_property $pin slack_max]
            if {$setup < $eco_setup_margin} {
                set cell [$driver getInst]
                $iterm disconnect
                foreach other [$cell getITerms] {
                    if {[$other getNet] ne "NULL"} { $other disconnect }
                }
                $iterm connect $net
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $new_net
                puts [format "eco: hold at %s %.1f ps, a delay cell would leave setup at %.1f ps, left as it is" $name $hold $setup]
                break
            }
            incr added
            puts [format "eco: delay cell %s ahead of %s, hold was %.1f ps, setup now %.1f ps" $buffer $name $hold $setup]
        }
    }
    return $added
}

proc eco_read_constraints {} {
    stage_read_constraints func
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]
}

eco_read_spef $eco_from
eco_read_constraints
set before [stage_timing_figures]
write_figures $build/${eco_to}_before.rpt $before
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end -scenes fast

set setup_miss [expr {[dict get $before setup_wns_slow_ps] < $eco_setup_margin || [dict get $before setup_wns_fast_ps] < $eco_setup_margin}]
set hold_miss [expr {[dict get $before hold_wns_slow_ps] < $eco_hold_margin || [dict get $before hold_wns_fast_ps] < $eco_hold_margin}]
set drc_nets [eco_drc_nets $eco_drc_report]
puts "eco: [llength $drc_nets] nets with a violation left by detailed routing"
# ROUTING CLEAN-UP
# With ECO_ROUTE_ONLY the round repairs nothing: it routes again only the nets that the report of the
# round before names (flow/common/route_clean.sh). A last ECO round's router can leave violations
# between the nets that it routes round the held wires, and no round follows it: on top_route_16 two M2
# shorts (_00662_ to net21196, _19391_ to _19396_) reached sign-off.
set eco_route_only [expr {[info exists ::env(ECO_ROUTE_ONLY)] && $::env(ECO_ROUTE_ONLY)}]
if {$eco_route_only} {
    set setup_miss 0
    set hold_miss 0
    if {![llength $drc_nets]} {
        puts "eco: no net with a violation, nothing to route again"
        stage_save $eco_to
        file copy -force $build/${eco_to}_before.rpt $build/$eco_to.rpt
        file copy -force $eco_drc_report $build/reports/${eco_to}_drc.rpt
        file copy -force $build/$eco_from.spef $build/$eco_to.spef
        exit
    }
}
set bare_ports [port_bare_list]
puts "eco: [llength $bare_ports] ports meet logic with no buffer between"
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance misses"
set block_inputs [llength [eco_block_input_pins $eco_block_input_slew_ps]]
puts "eco: $block_inputs partition inputs over [expr {$eco_block_input_slew_ps eq "" ? "no" : "$eco_block_input_slew_ps ps"}]"
if {!$setup_miss && !$hold_miss && ![llength $drc_nets] && ![llength $bare_ports] && !$electrical && !$block_inputs} {
    puts "eco: no miss on the extracted database and no violation, nothing to repair"
    stage_save $eco_to
    file copy -force $build/${eco_to}_before.rpt $build/$eco_to.rpt
    file copy -force $eco_drc_report $build/reports/${eco_to}_drc.rpt
    exit
}

lassign [eco_snapshot] old_nets old_insts
global_route -start_incremental
if {!$eco_route_only} {
port_buffer $bare_ports $port_buffer_cell
if {$electrical} {
    repair_design
}
if {$electrical || $block_inputs} {
    puts "eco: [eco_slew_repair] nets buffered on routed wires"
}
set clock_repeaters [eco_clock_repeaters]
puts "eco: $clock_repeaters clock buffers on long branches"
if {$setup_miss} {
    puts "eco: [eco_gate_shift] clock buffers ahead of clock gates"
}
# Registers change leaves only in a round that another round follows: a leaf that takes registers
# comes later once its new wire is routed, which the round's own timing doesn't see (on top_route_10's
# first pass the second round left u_cfg.flush_count[31] 25.6 ps short of hold at its scan input, on a
# leaf that another register had joined). The last round (ECO_TO 7_eco) repairs what they left.
set clock_moves [expr {$eco_to ne "7_eco"}]
if {$setup_miss} {
    puts "eco: [eco_gate_enable_buffers] clock gate enables buffered"
    if {$clock_moves} {
        puts "eco: [eco_block_skew] clock buffers ahead of hardened blocks"
    }
}
puts "eco: [eco_port_late_registers $clock_moves] late or early port registers moved to other leaf nets"
# A level may mend clock edges in its last round too (eco_sink_slew_every_round), where a register
# moved or split off is then timed only by the final stage.
if {![info exists eco_sink_slew_every_round]} {
    set eco_sink_slew_every_round 0
}
if {$clock_moves || $eco_sink_slew_every_round} {
    puts "eco: [eco_clock_sink_slew] registers moved or leaves split for the clock edge at their registers"
}
if {$setup_miss} {
    if {$clock_moves} {
        puts "eco: [eco_setup_skew] registers that miss setup moved to later leaves"
    }
    puts "eco: [eco_trim_hold_buffers] delay cells on paths that miss setup made buffers"
}
# Buffer removal stays off, since it would take out the port buffers again.
set setup_miss [expr {[sta::worst_slack_cmd max] * 1e12 < $eco_setup_margin}]
# On a database that an earlier round changed, rebuffering can stop on guides that no longer reach
# every pin (RSZ-0074 in the partition's second round); repair then goes on without new buffers.
if {$setup_miss} {
    if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal} message]} {
        puts "eco: setup repair stopped ($message), repeated without buffering"
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering
    }
}
# Registers that moved to a later leaf can leave hold short at their inputs, so hold is read again.
if {!$hold_miss && [sta::worst_slack_cmd min] * 1e12 < $eco_hold_margin} {
    puts [format "eco: hold %.1f ps after the clock moves, repaired in this round" [expr {[sta::worst_slack_cmd min] * 1e12}]]
    set hold_miss 1
}
if {$hold_miss} {
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $eco_hold_margin
    puts "eco: [eco_hold_leftovers] delay cells ahead of endpoints that hold repair left short"
    set_dont_use [get_lib_cells $hold_cells]
}
if {!$clock_moves} {
    puts "eco: [eco_guard_clock_changes] delay cells ahead of registers whose clock this round changed"
}
}

# Cells that kept their master stay where they are while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $old_insts $name]} continue
    if {[lindex [dict get $old_insts $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

lassign [eco_snapshot] new_nets new_insts
set moved {}
dict for {name entry} $new_insts {
    if {![dict exists $old_insts $name] || [dict get $old_insts $name] ne $entry} {
        lappend moved $name
    }
}
set touched {}
foreach name $drc_nets {
    dict set touched $name 1
}
dict for {name pins} $new_nets {
    if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}

# A round that stopped with DRT-1231, a pin without access point on a cell that the round did not
# touch (u_dma_port.rsp_data[6]'s SE in the partition's first round of top_route_12), runs again with
# the pins that its log names (flow/common/eco_round.sh), and every net of those cells is routed again.
if {[info exists ::env(ECO_ACCESS_PINS)]} {
    set stream [open $::env(ECO_ACCESS_PINS)]
    set pins [split [string trim [read $stream]] "\n"]
    close $stream
    foreach pin $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: $pin from $::env(ECO_ACCESS_PINS) is not a pin of an instance"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    puts "eco: [llength $pins] pins without access point in the last attempt, their cells' nets routed again"
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $moved] cells new, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
# The ECO's changes are local. A violation that eight passes don't clear is one that routing can't
# clear, and later passes only spend time on it (six macro-pin violations in run l1d_part_route_2 took
# about two minutes a pass from the sixth pass to the 64th).
# With eco_held_route only the touched nets are routed and every other net keeps its wire
# (flow/common/held_route.tcl); without it the router works over the whole block from the wires as
# they stand.
set route_args [list -output_drc $build/reports/${eco_to}_drc.rpt -droute_end_iter 8 -or_seed 1 -verbose 1]
if {$eco_held_route} {
    set held [held_route_hold [dict keys $touched] [lmap name $moved {$block findInst $name}]]
}
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 20
    detailed_route {*}$route_args
}
if {$eco_held_route} {
    held_route_release $held
}
# A violation that the last round's routing leaves stays in its database, since no round follows
# (top_route_12: one M2 short, which reached sign-off). Routing those nets again in the same session
# stopped the router on top_route_13, on their own guides (DRT-0218) and on new ones (DRT-0053), so
# they are counted here and left to sign-off's routing check.
set left [eco_drc_nets $build/reports/${eco_to}_drc.rpt]
puts "eco: [llength $left] nets with a violation after routing"
check_antennas -report_file $build/reports/${eco_to}_antennas.rpt
global_connect
stage_save $eco_to

eco_extract $eco_to
eco_read_constraints
set after [stage_timing_figures]
write_figures $build/$eco_to.rpt [dict merge [layout_figures] $after]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end -scenes fast
