# ASAP7 has no scan twin of the flop that synthesis maps to, and scan_replace fails on the kit, so the
# flops are swapped in the database. SDFH has only QN, like DFFHQN, so the function is unchanged and a
# chain inverts at every flop.
proc scan_swap_flops {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $enable_net
        incr swapped
    }
    return $swapped
}

proc scan_is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# The clock port that reaches a clock pin through buffers, inverters and clock gates, and whether a
# clock gate lies on the way.
proc scan_clock_root {iterm} {
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list {} $gated]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gated]
            }
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list {} $gated]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return [list {} $gated]
        }
    }
    return [list {} $gated]
}

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Chains by location. Each clock port gets its own chains, listed with the scan port bits that they use.
# The flops of a domain are split west to east into one strip per chain, and each strip is walked in
# bands of rows from south to north, turning at each band.
proc scan_stitch {chains {band 5.4}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    foreach inst [$block getInsts] {
        if {![scan_is_flop $inst]} continue
        lassign [scan_clock_root [$inst findITerm CLK]] root gated
        if {![dict exists $chains $root]} {
            error "scan flop [$inst getName] is clocked from '$root', which has no scan chain"
        }
        lassign [$inst getLocation] x y
        dict lappend flops $root [list $x $y $inst]
    }

    set report {}
    dict for {root bits} $chains {
        set domain [lsort -integer -index 0 [dict get $flops $root]]
        set per_chain [expr {int(ceil([llength $domain] / double([llength $bits])))}]
        foreach bit $bits {
            set strip [lrange $domain 0 [expr {$per_chain - 1}]]
            set domain [lrange $domain $per_chain end]

            set ordered {}
            set rows [dict create]
            foreach flop $strip {
                dict lappend rows [expr {int([lindex $flop 1] / ($band * $dbu))}] $flop
            }
            set turn 0
            foreach row [lsort -integer [dict keys $rows]] {
                set order [expr {$turn ? "-decreasing" : "-increasing"}]
                lappend ordered {*}[lsort -integer $order -index 0 [dict get $rows $row]]
                set turn [expr {!$turn}]
            }

            set input [$block findBTerm "scan_in\[$bit\]"]
            set output [$block findBTerm "scan_out\[$bit\]"]
            set previous [$input getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_in_$bit"]
                $input connect $previous
            }
            foreach flop $ordered {
                set inst [lindex $flop 2]
                [$inst findITerm SI] connect $previous
                set previous [scan_output_net $inst]
            }

            # The RTL ties the scan outputs low. The tie is cut, and a buffer drives the port.
            set tied [$output getNet]
            $output disconnect
            if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
                set tie [[lindex [$tied getITerms] 0] getInst]
                odb::dbNet_destroy $tied
                odb::dbInst_destroy $tie
            }
            set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$bit"]
            set port_net [odb::dbNet_create $block "scan_out_$bit"]
            $output connect $port_net
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $port_net
            set pin [lindex [[lindex [$output getBPins] 0] getBoxes] 0]
            $buffer setLocation [$pin xMin] [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]
            $buffer setPlacementStatus PLACED

            lappend report [list $root $bit [llength $ordered]]
        }
    }
    return $report
}

# A chain traced back from its scan output, through the buffers that repair put in: its flops from the
# scan input on, the pin that leads from the last flop to the scan output, and the buffers between flops.
proc scan_chain_order {bit} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set flops {}
    set buffers {}
    set pending {}
    set tail ""
    set sink ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[scan_is_flop $inst]} {
            if {$tail eq ""} {
                set tail $sink
            }
            set flops [linsert $flops 0 $inst]
            set sink [$inst findITerm SI]
            lappend buffers {*}$pending
            set pending {}
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            # A buffer ahead of the first flop, such as the top's port buffer, is no part of the reorder.
            if {$tail ne ""} {
                lappend pending $inst
            }
            set sink [$inst findITerm A]
        } else {
            error "scan chain $bit: [$inst getName] drives the chain and is neither a scan flop nor a buffer"
        }
        set net [$sink getNet]
    }
    if {![llength $flops]} {
        error "scan chain $bit has no flops"
    }
    return [list $flops $tail $buffers]
}

# Once the tree is built, each chain takes its flops leaf by leaf, so that neighbours in the chain share
# a clock buffer and their shift paths see almost no skew. Leaves keep the order of the chain.
proc scan_reorder_by_leaf {bits} {
    set block [ord::get_db_block]
    foreach bit $bits {
        lassign [scan_chain_order $bit] flops tail buffers
        set first {}
        set keyed {}
        set index 0
        foreach inst $flops {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {![dict exists $first $leaf]} {
                dict set first $leaf $index
            }
            lappend keyed [list [dict get $first $leaf] $index $inst]
            incr index
        }
        set previous [[[lindex $flops 0] findITerm SI] getNet]
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            set inst [lindex $entry 2]
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        $tail disconnect
        $tail connect $previous

        # Buffers that repair put between two flops of the old order may now drive nothing. A buffer
        # that still drives a load goes on serving it, and so does every buffer ahead of it: removing
        # them all left 16 pins of the top undriven (run top_route_3). Removal repeats until no buffer
        # with an unloaded output is left.
        set removed 0
        set left $buffers
        while {1} {
            set kept {}
            foreach buffer $left {
                set output [[$buffer findITerm Y] getNet]
                if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
                    lappend kept $buffer
                    continue
                }
                odb::dbInst_destroy $buffer
                if {$output ne "NULL"} {
                    odb::dbNet_destroy $output
                }
                incr removed
            }
            if {[llength $kept] == [llength $left]} break
            set left $kept
        }
        puts "scan: chain $bit reordered by clock leaf, [llength $flops] flops in [dict size $first] leaves,\
            $removed buffers removed, [llength $left] kept for their other loads"
    }
}

# Nets that have loads and no driver. The reorder must leave none.
proc scan_undriven_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
        }
        if {$loads && !$drivers} {
            lappend found [$net getName]
        }
    }
    return $found
}

proc scan_check_driven {} {
    set undriven [scan_undriven_nets]
    if {[llength $undriven]} {
        error "scan: [llength $undriven] nets have loads and no driver: [lrange $undriven 0 4]"
    }
}
