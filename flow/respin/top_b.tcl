source flow/common/stage.tcl
source flow/common/spares.tcl
source flow/common/held_route.tcl
source flow/respin/spare_pick.tcl
source $::env(FLOW_SETTINGS)

# BASE DATABASE
# The base grants a flush entry from open_count >= 1, which the grant's own test of open_count
# against 0 implies, so the base netlist reads reserve_flush without effect and holds no threshold to
# change. The respin gates each partition's request instead, as the reservation arbiter sees it:
# reserve_valid and (not reserve_flush or open_count >= 5).
read_db $::env(RESPIN_BASE)
set block [ord::get_db_block]
set start [clock seconds]

proc respin_fail {text} {
    puts "FAIL: respin_b: $text"
    exit 1
}

# SNAPSHOT OF THE BASE
proc respin_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $cells
}
set base_cells [respin_cells]

# REGISTERS
# Register names keep the RTL's, with a suffix from synthesis after the dollar sign and escaped
# brackets. Every flop of the flow has only a QN output, so the net found is the complement of the
# register.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cut [string first "\$" $name]
    if {$cut > 0} {
        dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
    }
}

proc register_complement {name} {
    global registers
    if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
        respin_fail "no single register $name in the base"
    }
    set inst [dict get $registers $name]
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$inst findITerm Q] ne "NULL" || [$output getNet] eq "NULL"} {
        respin_fail "$name ([[$inst getMaster] getName]) does not drive a net from QN alone"
    }
    return [$output getNet]
}

for {set bit 0} {$bit < 7} {incr bit} {
    set open_n($bit) [register_complement "u_victim_buf.open_count\[$bit\]"]
}

# FREE SPARES
# A spare gate is free while each input is on a tie net and its output drives nothing. The gates are
# taken from the groups nearest the victim buffer's free count, one master at a time.
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                return 0
            }
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

set dbu [$block getDbUnitsPerMicron]
lassign [spare_centroid $spare_near] near_x near_y
set free_spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_(nand|nor|inverter|andor|buffer)\d+$} [$inst getName]] || ![spare_is_free $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x / double($dbu) - $near_x, $y / double($dbu) - $near_y)}]
    dict lappend free_spares [[$inst getMaster] getName] [list $distance $inst]
}
dict for {master spares} $free_spares {
    dict set free_spares $master [lsort -real -index 0 $spares]
}

# Nets whose pins change, which lose their wires and are routed again
set touched [dict create]
set used {}

proc respin_connect {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

# LOADS THAT REACH LOGIC
# A register's output also carries the scan chain, at times through buffers. Scan inputs stay where
# they are. A buffer moves as a whole when nothing below it is a scan input, and otherwise the logic
# pins below it move on their own.
proc is_scan_input {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "SI" && [[$iterm getInst] findITerm SE] ne "NULL"}]
}

proc buffer_output {inst} {
    if {[string match spare_* [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc reaches_scan {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_scan_input $iterm]} {
            return 1
        }
        set below [buffer_output [$iterm getInst]]
        if {$below ne "NULL" && [reaches_scan $below]} {
            return 1
        }
    }
    return 0
}

proc logic_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_scan_input $iterm]} continue
        set below [buffer_output [$iterm getInst]]
        if {$below ne "NULL" && [reaches_scan $below]} {
            lappend loads {*}[logic_loads $below]
        } elseif {$below eq "NULL" || [llength [$below getITerms]] > 1} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc request_loads {net part} {
    set loads [logic_loads $net]
    if {[llength $loads] == 0} {
        respin_fail "the request of partition $part ([$net getName]) reaches no logic"
    }
    foreach iterm $loads {
        if {[[$iterm getInst] isDoNotTouch]} {
            respin_fail "[[$iterm getInst] getName] on [$net getName] is dont_touch"
        }
    }
    return $loads
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
global_route -start_incremental

# OPEN COUNT OF 5 OR MORE
# open_count >= 5 is not (open_count[6:3] == 0 and not (open_count[2] and open_count[1:0] != 0)).
set open_high_a [spare_gate NAND2xp5_ASAP7_75t_L [list A $open_n(3) B $open_n(6)] Y respin_b_open_high_a]
set open_high_b [spare_gate NAND2xp5_ASAP7_75t_L [list A $open_n(4) B $open_n(5)] Y respin_b_open_high_b]
set open_high_zero [spare_gate NOR2xp33_ASAP7_75t_L [list A $open_high_a B $open_high_b] Y respin_b_open_high_zero]
set open_low_short [spare_gate AO22x1_ASAP7_75t_L [list A1 $open_n(2) A2 $open_n(2) B1 $open_n(0) B2 $open_n(1)] Y \
    respin_b_open_low_short]
set flush_open [spare_gate NAND2xp5_ASAP7_75t_L [list A $open_high_zero B $open_low_short] Y respin_b_flush_open]

# The centre in um of a pin's shapes.
proc pin_point {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# REQUESTS OF THE PARTITIONS
# A west partition's request reaches the arbiter from its pins. An east partition's passes through a
# register at the top, whose QN output carries the complement. Where the complement's logic loads,
# below the base's buffers, are inverters alone, the request is read at their outputs, beside the
# arbiter, and gated in true form as a west one is: the complement's own wire runs from the register by
# the partition's pins, and a gate that read it beside the arbiter took that whole wire on one input
# (run top_respin_1: the AO22 of partition 3 at 475.4 ps of input slew, 193 um from the register).
proc leaf_loads {net} {
    set leaves {}
    foreach iterm [logic_loads $net] {
        set below [buffer_output [$iterm getInst]]
        if {$below ne "NULL"} {
            lappend leaves {*}[leaf_loads $below]
        } else {
            lappend leaves $iterm
        }
    }
    return $leaves
}

proc request_inverters {net} {
    set outputs {}
    foreach iterm [leaf_loads $net] {
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]] || ![regexp {^INV} [[$inst getMaster] getName]]} {
            return {}
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            return {}
        }
        lappend outputs [$output getNet]
    }
    return $outputs
}

# The gates read in true form stand beside their inverters, up to 100 um east of the free count, and
# take the open flag through one spare buffer, so that the NAND2 that makes it drives the west gates
# alone (placement estimate of the first version: 427 ps at the east gates' inputs).
set inverted_requests [dict create]
foreach part {0 1 2 3} {
    set valid_register "reserve_valid\[$part\]"
    if {[dict exists $registers $valid_register]} {
        set inverted [request_inverters [register_complement $valid_register]]
        if {[llength $inverted] > 0} {
            dict set inverted_requests $part $inverted
        }
    }
}
if {[dict size $inverted_requests] > 0} {
    set east_points [driver_point $flush_open]
    foreach valid [concat {*}[dict values $inverted_requests]] {
        lappend east_points {*}[driver_point $valid]
    }
    set flush_open_east [spare_gate BUFx2_ASAP7_75t_L [list A $flush_open] Y respin_b_flush_open_east $east_points]
}

# The west partitions' gates stand by the grant logic that their requests reach, beside the free
# count, and take the complement of the open flag from an inverter beside its NAND2.
set west_parts {}
foreach part {0 1 2 3} {
    if {![dict exists $registers "reserve_valid\[$part\]"] && [$block findInst u_part$part] ne "NULL"} {
        lappend west_parts $part
    }
}
if {[llength $west_parts] > 0} {
    set flush_closed [spare_gate INVx1_ASAP7_75t_L [list A $flush_open] Y respin_b_flush_closed [driver_point $flush_open]]
}

foreach part {0 1 2 3} {
    set valid_register "reserve_valid\[$part\]"
    if {[dict exists $inverted_requests $part]} {
        set flush_n [register_complement "reserve_flush\[$part\]"]
        set index 0
        foreach valid [dict get $inverted_requests $part] {
            set loads [request_loads $valid $part]
            # Taken by the sum of its distances to the inverter, the two flush drivers and the loads.
            set points [list {*}[driver_point $valid] {*}[driver_point $flush_n] {*}[driver_point $flush_open_east] \
                [pin_centre $loads]]
            set gated [spare_gate AO22x1_ASAP7_75t_L [list A1 $valid A2 $flush_n B1 $valid B2 $flush_open_east] Y \
                respin_b_part${part}_reserve_valid_$index $points]
            foreach iterm $loads {
                respin_connect $iterm $gated
            }
            puts "respin_b: partition $part: [llength $loads] loads of its request, read at [$valid getName], moved to [$gated getName]"
            incr index
        }
        continue
    }
    if {[dict exists $registers $valid_register]} {
        set valid_n [register_complement $valid_register]
        set flush_n [register_complement "reserve_flush\[$part\]"]
        set loads [request_loads $valid_n $part]
        set withheld [spare_gate NOR2xp33_ASAP7_75t_L [list A $flush_n B $flush_open] Y respin_b_part${part}_flush_held]
        set gated [spare_gate AO22x1_ASAP7_75t_L [list A1 $valid_n A2 $valid_n B1 $withheld B2 $withheld] Y \
            respin_b_part${part}_reserve_valid_n]
    } else {
        set part_inst [$block findInst u_part$part]
        if {$part_inst eq "NULL"} {
            respin_fail "no partition u_part$part"
        }
        set valid [[$part_inst findITerm reserve_valid] getNet]
        set flush [[$part_inst findITerm reserve_flush] getNet]
        if {$valid eq "NULL" || $flush eq "NULL"} {
            respin_fail "u_part$part has no net on reserve_valid or reserve_flush"
        }
        set loads [request_loads $valid $part]
        # Both gates stand by the request's loads, in the grant logic beside the free count, and read
        # the flush flag in true form, on the partition's own route: by the partition's pins an inverter
        # of the flag drove 22.1 fF of wire with 304 ps edges, and setup missed by 80.4 ps into the open
        # count (a trial on top_route_16's top), and with the AO22 there as well it drove 16.0 fF of the
        # request's route, -97.5 ps (run top_respin_6). The request stands unless it is a flush and the
        # count is short: valid and not (flush and not open).
        set points [list [pin_centre $loads] [pin_centre $loads] {*}[driver_point $flush_open]]
        set flush_allowed [spare_gate NAND2xp5_ASAP7_75t_L [list A $flush B $flush_closed] Y \
            respin_b_part${part}_flush_allowed $points]
        set gated [spare_gate AO22x1_ASAP7_75t_L [list A1 $valid A2 $flush_allowed B1 $valid B2 $flush_allowed] Y \
            respin_b_part${part}_reserve_valid $points]
    }
    foreach iterm $loads {
        respin_connect $iterm $gated
    }
    puts "respin_b: partition $part: [llength $loads] loads of its request moved to [$gated getName]"
}

foreach line $used {
    puts "respin_b: spare $line"
}

# NOTHING PLACED CHANGES
set respin_cells [respin_cells]
if {[dict size $respin_cells] != [dict size $base_cells]} {
    respin_fail "[dict size $base_cells] cells in the base and [dict size $respin_cells] after the change"
}
dict for {name cell} $base_cells {
    if {![dict exists $respin_cells $name] || [dict get $respin_cells $name] ne $cell} {
        respin_fail "$name changed: $cell"
    }
}

# ROUTING OF THE CHANGED NETS
# Only the changed nets keep their guides. Every other net must keep its wires, which is checked
# once the router is done.
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "respin_b: [llength $used] spare gates connected, [dict size $touched] nets to route again"
global_route -end_incremental

proc wire_figure {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? "none" : "[$wire length] [$wire count]"}]
}

set kept_wires [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    dict set kept_wires [$net getName] [wire_figure $net]
}
# Every other net keeps its wire (flow/common/held_route.tcl); the comparison below shows it.
set held [held_route_hold [dict keys $touched]]

set drc_report $build/reports/respin_b_drc.rpt
file mkdir [file dirname $drc_report]
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 8 -or_seed 1 -verbose 1
held_route_release $held
if {![file exists $drc_report]} {
    respin_fail "the detailed router wrote no report $drc_report"
}
set violations [llength [regexp -all -inline -line {^\s*violation type} [read [open $drc_report]]]]
puts "respin_b: $violations detailed-routing violations"

set rewired {}
dict for {name figure} $kept_wires {
    if {[wire_figure [$block findNet $name]] ne $figure} {
        lappend rewired $name
    }
}
if {[llength $rewired] > 0} {
    respin_fail "[llength $rewired] nets outside the change were routed again, first [lindex $rewired 0]"
}

# Antenna repair would add diodes, which a metal-only change can't, so antennas are only reported.
set antennas [check_antennas -report_file $build/reports/respin_b_antennas.rpt]
puts "respin_b: $antennas antenna violations"

set unrouted {}
foreach net [dict values $touched] {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}

# A database that fails is kept under another name for diagnosis, so no stale respin is handed on.
if {[llength $unrouted] > 0 || $violations > 0 || $antennas > 0} {
    write_db $build/respin_b_failed.odb
    if {[llength $unrouted] > 0} {
        respin_fail "nets left without wires: [join $unrouted { }]"
    }
    respin_fail "$violations routing and $antennas antenna violations, see $build/reports"
}

# The corner-spacing errors that the held routing leaves against held wires are repaired by the next
# stage (flow/common/corner_stage.tcl), which writes 8_final; flow/common/write_final.tcl then writes
# its DEF and netlist.
stage_save 7_respin
puts "respin_b: written to $build/7_respin.odb in [expr {[clock seconds] - $start}] s"
