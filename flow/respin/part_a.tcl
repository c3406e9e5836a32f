source flow/common/stage.tcl
source flow/common/spares.tcl
source flow/common/held_route.tcl
source flow/respin/spare_pick.tcl
source $::env(FLOW_SETTINGS)

# RESPIN (A) ON THE ROUTED BASE
# The DMA's history, its armed state and the entry wait sit in five spare flops and their logic in
# spare gates. Simple
# base signals are found by their function over registers. The arbiter is flat and anonymous after
# synthesis, so the few gates where the rule changes inside merged logic are named as the base has
# them, and every load of the signals they read must be accounted for.
read_db $::env(RESPIN_BASE)
kit_read_libs SS $level_vts $level_macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
# RESPIN_ROUTE=0 connects the spares on a placed database and writes it without routing.
set route [expr {![info exists ::env(RESPIN_ROUTE)] || $::env(RESPIN_ROUTE)}]

proc respin_fail {text} {
    puts "FAIL: respin_a: $text"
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

proc pin_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $nets
}

# REGISTERS
# Register names keep the RTL's, with a suffix from synthesis after the dollar sign. Every flop has
# only a QN output, so each register is seen through its complement.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cut [string first "\$" $name]
    if {$cut > 0} {
        dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
    }
}

proc register_complement {name} {
    global registers
    if {![dict exists $registers $name]} {
        respin_fail "no register $name in the base"
    }
    set output [[dict get $registers $name] findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        respin_fail "register $name drives no net from QN"
    }
    return [$output getNet]
}

# CELL FUNCTIONS
# Each master's Liberty functions, as Tcl expressions over an array v of pin values. Flops, clock
# gates and macros have none and end every cone.
set functions [dict create]
proc cell_outputs {master} {
    global functions
    if {[dict exists $functions $master]} {
        return [dict get $functions $master]
    }
    set outputs {}
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell ne ""} {
        foreach pin [get_lib_pins -of_objects $cell] {
            set function [$pin function]
            if {$function eq "" || [string match *IQ* $function]} continue
            set function [string map {! ~ * & + |} $function]
            regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $function {$v(\1)} function
            lappend outputs [get_property $pin name] $function
        }
    }
    dict set functions $master $outputs
    return $outputs
}

# FUNCTIONAL SEARCH
# The support registers get values over all their combinations, or 2048 random ones for a wide
# support, and the values run forward through every gate whose inputs all lie in the support or on
# tie cells. A net found carries the wanted function or its complement over the whole pattern set.
proc support_patterns {names} {
    set count [llength $names]
    set values [dict create]
    if {$count <= 10} {
        set width [expr {1 << $count}]
        for {set index 0} {$index < $count} {incr index} {
            set word 0
            for {set bit 0} {$bit < $width} {incr bit} {
                if {($bit >> $index) & 1} {
                    set word [expr {$word | (1 << $bit)}]
                }
            }
            dict set values [lindex $names $index] $word
        }
    } else {
        set width 2048
        expr {srand(7)}
        foreach name $names {
            dict set values $name [random_word $width]
        }
    }
    return [list $width $values]
}

proc random_word {width} {
    set word 0
    for {set bit 0} {$bit < $width} {incr bit 30} {
        set word [expr {($word << 30) | int(rand() * (1 << 30))}]
    }
    return [expr {$word & ((1 << $width) - 1)}]
}

proc forward_values {width values} {
    global block
    set mask [expr {(1 << $width) - 1}]
    set known [dict create]
    set queue {}
    dict for {name value} $values {
        set net [register_complement $name]
        dict set known [$net getName] [expr {~$value & $mask}]
        lappend queue $net
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match TIEHI* $master]} {
            set net [[$inst findITerm H] getNet]
            set value $mask
        } elseif {[string match TIELO* $master]} {
            set net [[$inst findITerm L] getNet]
            set value 0
        } else {
            continue
        }
        if {$net ne "NULL"} {
            dict set known [$net getName] $value
        }
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set outputs [cell_outputs [[$inst getMaster] getName]]
            if {[llength $outputs] == 0} continue
            array unset v
            set ready 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set input [$iterm getNet]
                if {$input eq "NULL" || ![dict exists $known [$input getName]]} {
                    set ready 0
                    break
                }
                set v([[$iterm getMTerm] getName]) [dict get $known [$input getName]]
            }
            if {!$ready} continue
            foreach {pin function} $outputs {
                set output [[$inst findITerm $pin] getNet]
                if {$output eq "NULL" || [dict exists $known [$output getName]]} continue
                dict set known [$output getName] [expr "($function) & $mask"]
                lappend queue $output
            }
        }
    }
    return $known
}

# The nets that carry a function, as {net polarity} with polarity 1 for the function itself and 0
# for its complement. The function is a Tcl expression over an array r of register values.
proc find_function {what names golden} {
    global block
    lassign [support_patterns $names] width values
    set mask [expr {(1 << $width) - 1}]
    array unset r
    dict for {name value} $values {
        set r($name) $value
    }
    set want [expr "($golden) & $mask"]
    if {$want == 0 || $want == $mask} {
        respin_fail "$what is constant over its patterns"
    }
    set found {}
    dict for {name value} [forward_values $width $values] {
        if {$value == $want} {
            lappend found [list [$block findNet $name] 1]
        } elseif {$value == (~$want & $mask)} {
            lappend found [list [$block findNet $name] 0]
        }
    }
    if {[llength $found] == 0} {
        respin_fail "no net carries $what"
    }
    puts "respin_a: $what on [join [lmap pair $found {expr {[lindex $pair 1] ? [[lindex $pair 0] getName] : "~[[lindex $pair 0] getName]"}}] {, }]"
    return $found
}

# Nets whose driver reads none of the other nets found, which are where a function is made rather
# than buffered or inverted.
proc root_nets {found} {
    set names [lmap pair $found {[lindex $pair 0] getName}]
    set roots {}
    foreach pair $found {
        set driver [driver_of [lindex $pair 0]]
        set inner 0
        if {$driver ne "NULL"} {
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $names} {
                    set inner 1
                }
            }
        }
        if {!$inner} {
            lappend roots $pair
        }
    }
    return $roots
}

# A net of a function in a polarity: where the function is made if that polarity is made there, else
# behind an inverter or buffer.
proc root_net {found polarity what} {
    foreach pair [concat [root_nets $found] $found] {
        if {[lindex $pair 1] == $polarity} {
            return [lindex $pair 0]
        }
    }
    respin_fail "no net carries $what in polarity $polarity"
}

proc base_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        respin_fail "the base has no net $name"
    }
    return $net
}

# SPARES
# A spare is free while each input is on its group's tie-low net and its output drives nothing.
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {SI SE CLK}} {
            if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && $pin ne "QN" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

lassign [spare_centroid $spare_near] near_x near_y
set free_spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_(nand|nor|inverter|andor|buffer|flop)\d+$} [$inst getName]] || ![spare_is_free $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x / double($dbu) - $near_x, $y / double($dbu) - $near_y)}]
    dict lappend free_spares [[$inst getMaster] getName] [list $distance $inst]
}
dict for {master spares} $free_spares {
    dict set free_spares $master [lsort -real -index 0 $spares]
}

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
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    dict set touched [$net getName] $net
}

# New nets are made by name before their gates, so that a gate can be placed after its loads.
proc respin_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    } elseif {![string match respin_a_* $name]} {
        respin_fail "the base already has a net $name"
    }
    return $net
}

proc iterm_point {iterm} {
    global dbu
    lassign [[$iterm getInst] getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# A free spare for a gate, taken with the least wire to the drivers of its inputs and to the loads
# already on its output, so that a gate placed after its loads sits between them and its sources.
proc respin_gate {master inputs output net} {
    global used
    set points {}
    foreach {pin source} $inputs {
        if {$source ne "LOW"} {
            lappend points {*}[driver_point $source]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [iterm_point $iterm]
        }
    }
    lassign [take_spare $master [$net getName] $points] length inst
    $inst setDoNotTouch 0
    foreach {pin source} $inputs {
        if {$source ne "LOW"} {
            respin_connect [$inst findITerm $pin] $source
        }
    }
    respin_connect [$inst findITerm $output] $net
    $inst setDoNotTouch 1
    lassign [$inst getLocation] x y
    lappend used [format "%s %s at %.1f %.1f um, %.1f um of wire to %d points, %s" [$inst getName] $master \
        [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $length [llength $points] [$net getName]]
    return $net
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        respin_connect $iterm $net
    }
}

proc input_loads {net} {
    return [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
}

# BASE SIGNALS BY FUNCTION
# core_valid: an issued entry is waiting and the miss unit is idle.
set core_valid [root_net [find_function core_valid \
    {u_core_port.unissued[0] u_core_port.unissued[1] u_miss.state[0] u_miss.state[1] u_miss.state[2]} \
    {($r(u_core_port.unissued[0]) | $r(u_core_port.unissued[1])) & ~($r(u_miss.state[0]) | $r(u_miss.state[1]) | $r(u_miss.state[2]))}] \
    1 core_valid]

# dma_valid: a header waits, S2 and the response register are free, and a write has its data. The base
# makes only its complement.
set dma_valid_n [root_net [find_function dma_valid \
    {u_dma_port.header_valid u_dma_port.header_done u_dma_port.rsp_valid u_dma_port.header_we u_dma_port.data_valid} \
    {$r(u_dma_port.header_valid) & ~$r(u_dma_port.header_done) & ~$r(u_dma_port.rsp_valid)
     & (~$r(u_dma_port.header_we) | $r(u_dma_port.data_valid))}] \
    0 dma_valid]

# dma_store: a write to a scratchpad way.
set dma_names {u_dma_port.header_we u_dma_port.header_read u_dma_port.s1_way[0] u_dma_port.s1_way[1]
    u_repart.way_spm[0] u_repart.way_spm[1] u_repart.way_spm[2] u_repart.way_spm[3]}
proc dma_way_term {way} {
    set low [expr {$way & 1 ? {$r(u_dma_port.s1_way[0])} : {~$r(u_dma_port.s1_way[0])}}]
    set high [expr {$way & 2 ? {$r(u_dma_port.s1_way[1])} : {~$r(u_dma_port.s1_way[1])}}]
    return "($low & $high & \$r(u_repart.way_spm\[$way\]))"
}
set dma_ways [join [lmap way {0 1 2 3} {dma_way_term $way}] |]
set dma_store [root_net [find_function dma_store $dma_names "\$r(u_dma_port.header_we) & ($dma_ways)"] 1 dma_store]

# The DMA's reads of way 3 and of ways 1 and 2, for the drain rules below.
set dma_read3 [root_net [find_function dma_data_rd\[3\] $dma_names \
    "\$r(u_dma_port.header_read) & [dma_way_term 3]"] 1 dma_data_rd\[3\]]
set dma_read12_n [root_net [find_function dma_data_rd\[1\]|dma_data_rd\[2\] $dma_names \
    "\$r(u_dma_port.header_read) & ([dma_way_term 1] | [dma_way_term 2])"] 0 dma_data_rd\[1\]|dma_data_rd\[2\]]

# drain_urgent: the buffer is full, or three entries hold core stores.
set slot_names {}
for {set slot 0} {$slot < 4} {incr slot} {
    lappend slot_names u_store_buf.slot_valid\[$slot\] u_store_buf.g_slot\[$slot\].dma_q
}
set core_slots {}
for {set slot 0} {$slot < 4} {incr slot} {
    lappend core_slots "(\$r(u_store_buf.slot_valid\[$slot\]) & ~\$r(u_store_buf.g_slot\[$slot\].dma_q))"
}
lassign $core_slots s0 s1 s2 s3
set drain_urgent [find_function drain_urgent $slot_names \
    "(\$r(u_store_buf.slot_valid\[0\]) & \$r(u_store_buf.slot_valid\[1\]) & \$r(u_store_buf.slot_valid\[2\])
      & \$r(u_store_buf.slot_valid\[3\])) | ($s0 & $s1 & ($s2 | $s3)) | ($s2 & $s3 & ($s0 | $s1))"]
set urgent [root_net $drain_urgent 1 drain_urgent]
# Of the complement's roots (the base cloned one), the one with fewer loads.
set urgent_n {}
foreach pair [root_nets $drain_urgent] {
    lassign $pair candidate polarity
    if {!$polarity && ($urgent_n eq "" || [llength [input_loads $candidate]] < [llength [input_loads $urgent_n]])} {
        set urgent_n $candidate
    }
}
if {$urgent_n eq ""} {
    respin_fail "no complement of drain_urgent"
}

# Each entry's valid and DMA flags in true polarity, for the DMA entry.
for {set slot 0} {$slot < 4} {incr slot} {
    foreach name [list u_store_buf.slot_valid\[$slot\] u_store_buf.g_slot\[$slot\].dma_q] {
        set slot_flag($name) [root_net [find_function $name [list $name] "\$r($name)"] 1 $name]
    }
}

# core_we and core_full of the request in S1: the issue pointer selects one of three entries.
foreach {signal flag} {core_we we_q core_full full_q} {
    set request_flag($signal) [find_function $signal \
        [concat {*}[lmap entry {0 1 2} {list u_core_port.issue_ptr\[$entry\] u_core_port.g_entry\[$entry\].$flag}]] \
        [join [lmap entry {0 1 2} {format {($r(u_core_port.issue_ptr[%d]) & $r(u_core_port.g_entry[%d].%s))} $entry $entry $flag}] |]]
}
set core_we [root_net $request_flag(core_we) 1 core_we]
set core_we_n [root_net $request_flag(core_we) 0 core_we]
set core_full [root_net $request_flag(core_full) 1 core_full]

# store_room: the count plus the stores entering from both S2 stages, a 3-bit sum as in the RTL, is
# at most 3, so bit 2 of the sum is clear.
set core_enters {($r(u_core_port.s2_valid) & $r(u_core_port.s2_we) & ($r(u_core_port.s2_cache) | $r(u_core_port.s2_spm)))}
set dma_enters {($r(u_dma_port.header_done) & $r(u_dma_port.header_we) & ~$r(u_dma_port.s2_err))}
set carry0 "(\$r(u_store_buf.count\[0\]) & ($core_enters ^ $dma_enters))"
set both "($core_enters & $dma_enters)"
set carry1 "((\$r(u_store_buf.count\[1\]) & $both) | (\$r(u_store_buf.count\[1\]) & $carry0) | ($both & $carry0))"
set store_room [root_net [find_function store_room \
    {u_store_buf.count[0] u_store_buf.count[1] u_store_buf.count[2] u_core_port.s2_valid u_core_port.s2_we
     u_core_port.s2_cache u_core_port.s2_spm u_dma_port.header_done u_dma_port.header_we u_dma_port.s2_err} \
    "~(\$r(u_store_buf.count\[2\]) ^ $carry1)"] 1 store_room]

# The core's scratchpad access in S1 and the DMA's request are for the same scratchpad way, which
# is the claim of the base's dma_conflict without core_live.
set names {}
set window {}
set error {}
set way_terms {}
for {set entry 0} {$entry < 3} {incr entry} {
    lappend names u_core_port.issue_ptr\[$entry\] u_core_port.g_entry\[$entry\].spm_q u_core_port.entry_fill_err\[$entry\] \
        u_core_port.g_entry\[$entry\].addr_q\[12\] u_core_port.g_entry\[$entry\].addr_q\[13\]
    lappend window "(\$r(u_core_port.issue_ptr\[$entry\]) & \$r(u_core_port.g_entry\[$entry\].spm_q))"
    lappend error "(\$r(u_core_port.issue_ptr\[$entry\]) & \$r(u_core_port.entry_fill_err\[$entry\]))"
}
set way_low [join [lmap entry {0 1 2} {format {($r(u_core_port.issue_ptr[%d]) & $r(u_core_port.g_entry[%d].addr_q[12]))} $entry $entry}] |]
set way_high [join [lmap entry {0 1 2} {format {($r(u_core_port.issue_ptr[%d]) & $r(u_core_port.g_entry[%d].addr_q[13]))} $entry $entry}] |]
lappend names u_dma_port.s1_way\[0\] u_dma_port.s1_way\[1\]
for {set way 0} {$way < 4} {incr way} {
    lappend names u_repart.way_spm\[$way\]
    set low [expr {$way & 1 ? "($way_low)" : "~($way_low)"}]
    set high [expr {$way & 2 ? "($way_high)" : "~($way_high)"}]
    lappend way_terms "($low & $high & [dma_way_term $way])"
}
set claim_way [root_net [find_function core_spm_ways&dma_ways $names \
    "([join $window |]) & ~([join $error |]) & ([join $way_terms |])"] 1 core_spm_ways&dma_ways]

# dma_reads is the header's read flag, a register. The header's write flag and way and the
# scratchpad ways feed a faster dma_store. The way is taken from its flops, since the base's copies
# of it lie behind a buffer of 49 loads.
set dma_reads_n [register_complement u_dma_port.header_read]
set header_we_n [register_complement u_dma_port.header_we]
foreach bit {0 1} {
    set header_way_n($bit) [register_complement u_dma_port.s1_way\[$bit\]]
}
foreach bit {0 1 2 3} {
    set name u_repart.way_spm\[$bit\]
    set way_spm($bit) [root_net [find_function $name [list $name] "\$r($name)"] 1 $name]
}

# The rows of the core's request and of the DMA's, for the claim of a full core store. The core's row
# is bits 11 to 4 of its S1 address, which the issue pointer selects, and the DMA's is the header's row
# register. Each bit is wanted in both polarities: the base's net of each polarity whose driver lies
# nearest the arbiter's spares, and where the base has none, a spare inverter's output.
proc nearest_net {found polarity} {
    global near_x near_y dbu
    set best ""
    set best_distance 0
    foreach pair $found {
        lassign $pair net net_polarity
        if {$net_polarity != $polarity} continue
        set point [driver_point $net]
        if {![llength $point]} continue
        lassign [lindex $point 0] x y
        set distance [expr {hypot($x - $near_x, $y - $near_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}
for {set bit 0} {$bit < 8} {incr bit} {
    set address [expr {$bit + 4}]
    set names {}
    set terms {}
    for {set entry 0} {$entry < 3} {incr entry} {
        lappend names u_core_port.issue_ptr\[$entry\] u_core_port.g_entry\[$entry\].addr_q\[$address\]
        lappend terms "(\$r(u_core_port.issue_ptr\[$entry\]) & \$r(u_core_port.g_entry\[$entry\].addr_q\[$address\]))"
    }
    set row_found(core,$bit) [find_function core_row\[$bit\] $names [join $terms |]]
    set name u_dma_port.s1_row\[$bit\]
    set row_found(dma,$bit) [find_function dma_row\[$bit\] [list $name] "\$r($name)"]
}

# NAMED BASE GATES
# core_live and each way's core_data_live are made from the core's whole request and the engine's
# holds, too wide a support for the search, so they are named. The claim of the base's dma_conflict
# ANDs core_live with the way match found above in one gate.
set core_live [base_net _06265_]
set claim_gate [$block findInst _41506_]
if {$claim_gate eq "NULL" || [[[$claim_gate findITerm A1] getNet] getName] ne [$core_live getName]
    || [[[$claim_gate findITerm A2] getNet] getName] ne [$claim_way getName]} {
    respin_fail "no gate reads core_live and the claimed way as the base's dma_conflict does"
}
set core_data_live(0) [base_net _09701_]
set core_data_live_n(1) [base_net _09262_]
set core_data_live_n(2) [base_net _09414_]
set core_data_live_n(3) [base_net _09575_]

# The base merges the store half of dma_allowed (a store without dma_store_room) into two terms: one
# reads dma_store, and the other, which holds the rest of the room count, is store-only and drives
# dma_allowed and each way's yield through buffers.
set store_term [base_net _09302_]

# The loads of drain_urgent, by role. The base shares one load among the rule's terms: drain_open
# (urgent or the way is not claimed by the core) and core_conflict keep drain_urgent, the drain's own
# terms against the DMA take drain_forced. A load that merges drain_open with the yield of its way
# takes urgent and (not armed or the core claims the way), since the yield is clear whenever the core
# claims the way. One that merges the sure drain of ways 1 and 2 takes urgent and (not armed or
# neither is read), and way 3's sure drain takes the complement of urgent and (not armed or not read).
set urgent_roles {
    _27267_ keep _27223_ keep _27214_ keep _27578_ keep
    _27660_ keep _27655_ keep _27637_ keep _27654_ keep
    _27270_ forced _27244_ forced _27397_ forced _27576_ forced _27219_ forced_n
    _27821_ way0 _27487_ way1 _36015_ way2 _36014_ way3
    _27252_ sure12 _27209_ sure3_n
}
set urgent_nets [lmap pair $drain_urgent {[lindex $pair 0] getName}]
set urgent_loads {}
foreach pair $drain_urgent {
    lassign $pair net polarity
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        set name [$inst getName]
        set repeats 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getName] in $urgent_nets} {
                set repeats 1
            }
        }
        if {$repeats} continue
        if {![dict exists $urgent_roles $name]} {
            respin_fail "drain_urgent has a load with no role: $name [pin_nets $inst]"
        }
        set role [dict get $urgent_roles $name]
        if {$role in {forced way0 way1 way2 way3 sure12} && !$polarity || $role in {forced_n sure3_n} && $polarity} {
            respin_fail "$name reads drain_urgent in the other polarity"
        }
        dict lappend urgent_loads $role $iterm
    }
}
if {[llength [concat {*}[dict values $urgent_loads]]] != [dict size $urgent_roles]} {
    respin_fail "[dict size $urgent_roles] loads of drain_urgent named, [llength [concat {*}[dict values $urgent_loads]]] found"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
if {$route} {
    global_route -start_incremental
}

# FLOPS
# The spare flops keep their clock leaf and scan chain, and D takes the next state. The history and
# armed flops are taken between the DMA port's valid and the arbiter, the entry wait's between the
# arbiter and the store buffer's room.
set arbiter_points [concat [driver_point $core_valid] [driver_point $core_live]]
foreach {register points} [list \
    dma_history0 [concat [driver_point $dma_valid_n] $arbiter_points] \
    dma_history1 [concat [driver_point $dma_valid_n] $arbiter_points] \
    dma_history2 [concat [driver_point $dma_valid_n] $arbiter_points] \
    dma_armed [concat [driver_point $dma_valid_n] $arbiter_points] \
    entry_wait [concat [driver_point $store_room] $arbiter_points]] {
    lassign [take_spare SDFHx1_ASAP7_75t_L $register $points] length flop
    set flops($register) $flop
    set state_n($register) [[$flop findITerm QN] getNet]
    if {$state_n($register) eq "NULL"} {
        respin_fail "[$flop getName] drives no net from QN"
    }
    lassign [$flop getLocation] x y
    lappend used [format "%s SDFHx1_ASAP7_75t_L at %.1f %.1f um, %s, inverted on %s" [$flop getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $register [$state_n($register) getName]]
}

# LOADS THAT MOVE
# Every load is taken before a new gate reads the same net.
foreach name {core_request core_claim_live drain_forced drain_forced_n urgent_way0 urgent_way1 urgent_way2
    urgent_way3 urgent_sure12 urgent_sure3_n dma_store_tight store_term_tight request_entry
    request_dma dma_ahead_n ahead_n ahead_late_n dma_store_fast store_low store_high
    write_low write_high header_way0 header_way1 entry_full entry_other entry_open entry_low entry_high entry_n entry_claim claim_n
    full_store_n entry_wait_next tight_n store_request store_one armed read3_armed_n armed_read12 armed_busy0
    armed_busy1 armed_busy2 armed_busy3 armed_drain armed_next dma_valid_late dma_valid history1_q
    history1_next history2_next claim_row claim_store_n claim_full_n rows_differ
    rows_low rows_high rows_pair0 rows_pair1 rows_pair2 rows_pair3
    row_equal0 row_equal1 row_equal2 row_equal3 row_equal4 row_equal5 row_equal6 row_equal7} {
    set eco($name) [respin_net respin_a_$name]
}
foreach {role name} {forced drain_forced forced_n drain_forced_n way0 urgent_way0 way1 urgent_way1
    way2 urgent_way2 way3 urgent_way3 sure12 urgent_sure12 sure3_n urgent_sure3_n} {
    move_loads [dict get $urgent_loads $role] $eco($name)
}
move_loads [input_loads $core_valid] $eco(core_request)
move_loads [list [$claim_gate findITerm A1]] $eco(core_claim_live)
move_loads [input_loads $dma_store] $eco(dma_store_tight)
move_loads [input_loads $store_term] $eco(store_term_tight)
respin_connect [$flops(dma_history0) findITerm D] $eco(dma_valid)
respin_connect [$flops(dma_history1) findITerm D] $eco(history1_next)
respin_connect [$flops(dma_history2) findITerm D] $eco(history2_next)
respin_connect [$flops(dma_armed) findITerm D] $eco(armed_next)
respin_connect [$flops(entry_wait) findITerm D] $eco(entry_wait_next)
set armed_n $state_n(dma_armed)

# The two polarities of each row bit. Where the base has only one, a spare inverter makes the other
# once its loads are connected.
set row_inverters {}
for {set bit 0} {$bit < 8} {incr bit} {
    foreach side {core dma} {
        set true [nearest_net $row_found($side,$bit) 1]
        set complement [nearest_net $row_found($side,$bit) 0]
        if {$true eq "" && $complement eq ""} {
            respin_fail "no driven net carries the ${side} row's bit $bit"
        }
        if {$true eq ""} {
            set true [respin_net respin_a_${side}_row$bit]
            lappend row_inverters $complement $true
        } elseif {$complement eq ""} {
            set complement [respin_net respin_a_${side}_row${bit}_n]
            lappend row_inverters $true $complement
        }
        set row($side,$bit) $true
        set row_n($side,$bit) $complement
    }
}

# GATES
# Each gate is placed after its loads, in order of the base's slack on the paths it joins, so that
# the tightest take the spares nearest their base loads: the store term of dma_allowed, the core's
# request and the drain's loads first.
set AO22 AO22x1_ASAP7_75t_L
set NAND2 NAND2xp5_ASAP7_75t_L
set NOR2 NOR2xp33_ASAP7_75t_L
set INV INVx1_ASAP7_75t_L

# dma_store_tight: the store half of dma_allowed counts only while the DMA is not armed and the core's
# request is a store, or the core's store has no room
respin_gate $AO22 [list A1 $store_term A2 $eco(tight_n) B1 $store_term B2 $eco(tight_n)] Y $eco(store_term_tight)

# core_request
# core_valid and not (the DMA goes ahead or a DMA entry goes ahead), arranged so that store_room, the
# latest input, passes two gates, and the DMA's part comes from the armed and history flops.
respin_gate $AO22 [list A1 $eco(request_dma) A2 $eco(request_entry) B1 $eco(request_dma) B2 $eco(request_entry)] Y \
    $eco(core_request)
respin_gate $AO22 [list A1 $state_n(entry_wait) A2 $store_room B1 $eco(entry_open) B2 $eco(entry_open)] Y $eco(request_entry)
respin_gate $AO22 [list A1 $core_valid A2 $eco(dma_ahead_n) B1 $core_valid B2 $eco(dma_ahead_n)] Y $eco(request_dma)
# not (dma_valid and armed and (history 2 or a read or a core write))
respin_gate $AO22 [list A1 $eco(ahead_n) A2 $eco(ahead_n) B1 $state_n(dma_history2) B2 $eco(ahead_late_n)] Y $eco(dma_ahead_n)
respin_gate $NAND2 [list A $eco(dma_valid) B $eco(armed)] Y $eco(ahead_n)
respin_gate $AO22 [list A1 $dma_reads_n A2 $core_we_n B1 $dma_reads_n B2 $core_we_n] Y $eco(ahead_late_n)

# drain_forced and the merged loads of drain_urgent
respin_gate $AO22 [list A1 $urgent A2 $armed_n B1 $urgent B2 $armed_n] Y $eco(drain_forced)
respin_gate $NAND2 [list A $urgent B $armed_n] Y $eco(drain_forced_n)
respin_gate $NAND2 [list A $urgent B $eco(read3_armed_n)] Y $eco(urgent_sure3_n)
respin_gate $NOR2 [list A $urgent_n B $eco(armed_busy0)] Y $eco(urgent_way0)
respin_gate $NOR2 [list A $urgent_n B $eco(armed_read12)] Y $eco(urgent_sure12)
for {set way 1} {$way < 4} {incr way} {
    respin_gate $NOR2 [list A $urgent_n B $eco(armed_busy$way)] Y $eco(urgent_way$way)
}

# The claim's gate reads the way match, which holds only for a scratchpad access, and there
# core_store equals core_we: a read, or a core write that is not a full store to another row.
respin_gate $AO22 [list A1 $core_live A2 $eco(claim_row) B1 $core_live B2 $eco(claim_row)] Y $eco(core_claim_live)
respin_gate $NAND2 [list A $dma_reads_n B $eco(claim_store_n)] Y $eco(claim_row)
respin_gate $NAND2 [list A $core_we B $eco(claim_full_n)] Y $eco(claim_store_n)
respin_gate $NAND2 [list A $core_full B $eco(rows_differ)] Y $eco(claim_full_n)
respin_gate $NAND2 [list A $eco(rows_low) B $eco(rows_high)] Y $eco(rows_differ)
respin_gate $NOR2 [list A $eco(rows_pair0) B $eco(rows_pair1)] Y $eco(rows_low)
respin_gate $NOR2 [list A $eco(rows_pair2) B $eco(rows_pair3)] Y $eco(rows_high)
for {set pair 0} {$pair < 4} {incr pair} {
    respin_gate $NAND2 [list A $eco(row_equal[expr {2 * $pair}]) B $eco(row_equal[expr {2 * $pair + 1}])] Y $eco(rows_pair$pair)
}
for {set bit 0} {$bit < 8} {incr bit} {
    respin_gate $AO22 [list A1 $row(core,$bit) A2 $row(dma,$bit) B1 $row_n(core,$bit) B2 $row_n(dma,$bit)] Y $eco(row_equal$bit)
}
foreach {source net} $row_inverters {
    respin_gate $INV [list A $source] Y $net
}

respin_gate $AO22 [list A1 $eco(dma_store_fast) A2 $eco(tight_n) B1 $eco(dma_store_fast) B2 $eco(tight_n)] Y \
    $eco(dma_store_tight)
# One free entry is enough once armed, or beside a core request that is not a store.
respin_gate $NAND2 [list A $eco(store_one) B $store_room] Y $eco(tight_n)
respin_gate $NAND2 [list A $armed_n B $eco(store_request)] Y $eco(store_one)
respin_gate $AO22 [list A1 $core_valid A2 $core_we B1 $core_valid B2 $core_we] Y $eco(store_request)

# dma_armed from its flop, and armed with the core's data claim clear, or with a read of ways 1, 2 or 3
respin_gate $NOR2 [list A $armed_n B $core_data_live(0)] Y $eco(armed_busy0)
for {set way 1} {$way < 4} {incr way} {
    respin_gate $AO22 [list A1 $eco(armed_drain) A2 $core_data_live_n($way) B1 $eco(armed_drain) B2 $core_data_live_n($way)] Y \
        $eco(armed_busy$way)
}
respin_gate $NOR2 [list A $armed_n B $dma_read12_n] Y $eco(armed_read12)
respin_gate $NAND2 [list A $eco(armed_drain) B $dma_read3] Y $eco(read3_armed_n)
# A second copy of dma_armed for the drain's ways, whose loads lie apart from the others
respin_gate $INV [list A $armed_n] Y $eco(armed_drain)
respin_gate $INV [list A $armed_n] Y $eco(armed)

# The armed flop's next state: the DMA's request is valid and was for two cycles, or for one as a store
respin_gate $AO22 [list A1 $eco(dma_valid) A2 $eco(history1_q) B1 $eco(history1_next) B2 $eco(dma_store_fast)] Y \
    $eco(armed_next)

# dma_store again, from the header's registers in two gates, since the base's own arrives late
respin_gate $AO22 [list A1 $eco(write_low) A2 $eco(store_low) B1 $eco(write_high) B2 $eco(store_high)] Y $eco(dma_store_fast)
respin_gate $AO22 [list A1 $header_way_n(0) A2 $way_spm(0) B1 $eco(header_way0) B2 $way_spm(1)] Y $eco(store_low)
respin_gate $AO22 [list A1 $header_way_n(0) A2 $way_spm(2) B1 $eco(header_way0) B2 $way_spm(3)] Y $eco(store_high)
respin_gate $NOR2 [list A $eco(header_way1) B $header_we_n] Y $eco(write_low)
respin_gate $NOR2 [list A $header_way_n(1) B $header_we_n] Y $eco(write_high)
respin_gate $INV [list A $header_way_n(0)] Y $eco(header_way0)
respin_gate $INV [list A $header_way_n(1)] Y $eco(header_way1)

# A DMA entry goes ahead unless the core's request is a full store, when it waited or the core's
# store has no room
respin_gate $NAND2 [list A $eco(entry_full) B $eco(entry_other)] Y $eco(entry_open)
respin_gate $AO22 [list A1 $eco(entry_low) A2 $eco(full_store_n) B1 $eco(entry_high) B2 $eco(full_store_n)] Y \
    $eco(entry_full)
respin_gate $NAND2 [list A $state_n(entry_wait) B $core_we_n] Y $eco(entry_other)

# entry_wait: a DMA entry beside the core's request for the DMA's way, when that request reads it.
# core_data_rd & dma_ways is the claimed way of a request that is not a full store.
respin_gate $AO22 [list A1 $eco(core_request) A2 $eco(entry_claim) B1 $eco(core_request) B2 $eco(entry_claim)] Y \
    $eco(entry_wait_next)
respin_gate $NOR2 [list A $eco(entry_n) B $eco(claim_n)] Y $eco(entry_claim)
respin_gate $NAND2 [list A $claim_way B $eco(full_store_n)] Y $eco(claim_n)
respin_gate $NAND2 [list A $core_we B $core_full] Y $eco(full_store_n)
respin_gate $NOR2 [list A $eco(entry_low) B $eco(entry_high)] Y $eco(entry_n)
foreach {half low high} {entry_low 0 1 entry_high 2 3} {
    respin_gate $AO22 [list A1 $slot_flag(u_store_buf.slot_valid\[$low\]) A2 $slot_flag(u_store_buf.g_slot\[$low\].dma_q) \
        B1 $slot_flag(u_store_buf.slot_valid\[$high\]) B2 $slot_flag(u_store_buf.g_slot\[$high\].dma_q)] Y $eco($half)
}

# DMA history
respin_gate $INV [list A $state_n(dma_history1)] Y $eco(history1_q)
# The history's loads are kept off the base's dma_valid behind a buffer.
respin_gate $INV [list A $eco(dma_valid_late)] Y $eco(dma_valid)
respin_gate $NOR2 [list A $eco(dma_valid_late) B $state_n(dma_history0)] Y $eco(history1_next)
respin_gate $NOR2 [list A $eco(dma_valid_late) B $state_n(dma_history1)] Y $eco(history2_next)
respin_gate BUFx2_ASAP7_75t_L [list A $dma_valid_n] Y $eco(dma_valid_late)

foreach line $used {
    puts "respin_a: spare $line"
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
foreach flop [array names flops] {
    foreach pin {CLK SE SI} {
        if {[[$flops($flop) findITerm $pin] getNet] eq "NULL"} {
            respin_fail "[$flops($flop) getName] lost its $pin"
        }
    }
}
foreach name [array names eco] {
    if {[driver_of $eco($name)] eq "NULL" || [llength [input_loads $eco($name)]] == 0} {
        respin_fail "respin_a_$name has no driver or no load"
    }
}

if {!$route} {
    write_db $build/respin_a_logic.odb
    write_verilog -remove_cells $fill_cells $build/respin_a_logic.v
    puts "respin_a: logic written to $build without routing in [expr {[clock seconds] - $start}] s"
    exit 0
}

# ROUTING OF THE CHANGED NETS
foreach touched_net [dict values $touched] {
    if {[$touched_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$touched_net getWire]
    }
}
puts "respin_a: [llength $used] spare cells connected, [dict size $touched] nets to route again"
global_route -end_incremental

set drc_report $build/reports/respin_a_drc.rpt
file mkdir [file dirname $drc_report]
# As in the partition's ECO (eco_held_route): held, every other net keeps its wire exactly
# (flow/common/held_route.tcl); otherwise the router works over the whole block from the wires as they
# stand, which changes metal only.
if {$eco_held_route} {
    set held [held_route_hold [dict keys $touched]]
}
detailed_route -output_drc $drc_report -droute_end_iter 8 -or_seed 1 -verbose 1
if {$eco_held_route} {
    held_route_release $held
}
set violations [llength [regexp -all -inline -line {^\s*violation type} [read [open $drc_report]]]]
puts "respin_a: $violations detailed-routing violations"

# Antenna repair would add diodes, which a metal-only change can't, so antennas are only reported.
set antennas [check_antennas -report_file $build/reports/respin_a_antennas.rpt]
puts "respin_a: $antennas antenna violations"

set unrouted {}
foreach touched_net [dict values $touched] {
    if {[$touched_net getWire] eq "NULL" && [llength [$touched_net getITerms]] + [llength [$touched_net getBTerms]] > 1} {
        lappend unrouted [$touched_net getName]
    }
}

stage_save 8_final
write_def $build/8_final.def
write_verilog -remove_cells $fill_cells $build/8_final.v
puts "respin_a: written to $build in [expr {[clock seconds] - $start}] s"

if {[llength $unrouted] > 0} {
    respin_fail "nets left without wires: [join $unrouted { }]"
}
if {$violations > 0 || $antennas > 0} {
    respin_fail "$violations routing and $antennas antenna violations, see $build/reports"
}
