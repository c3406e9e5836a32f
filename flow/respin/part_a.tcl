source flow/common/stage.tcl
source flow/common/spares.tcl
source flow/common/held_route.tcl
source flow/respin/spare_pick.tcl
source $::env(FLOW_SETTINGS)

# RESPIN (A) ON THE ROUTED BASE
# The count of the DMA's lost cycles sits in three spare flops beside the arbiter and its logic in
# spare gates. The only change to existing logic is that every load of core_valid and of drain_urgent
# moves to a copy gated by the count. The netlist is flat, so each base signal is found by its
# function over registers whose names survive, or through the gate that reads it.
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

# SPARES
# A spare is free while each input is on its group's tie-low net and its output drives nothing. Gates
# are taken nearest the arbiter first, which is the arbiter's own group in the base.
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
puts [format "respin_a: arbiter's registers centred at %.1f %.1f um" $near_x $near_y]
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

# A net with the function in the wanted polarity: the found net nearest the arbiter, else a spare
# inverter on the other polarity, taken nearest the arbiter or, with beside set, nearest that net's
# driver.
proc signal_net {found polarity name {beside 0}} {
    global dbu near_x near_y
    set best {}
    foreach pair $found {
        lassign $pair net sign
        if {$sign != $polarity} continue
        set driver [driver_of $net]
        set distance 1e9
        if {$driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {hypot($x / double($dbu) - $near_x, $y / double($dbu) - $near_y)}]
        }
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best ne ""} {
        return [lindex $best 1]
    }
    foreach pair $found {
        if {[lindex $pair 1] != $polarity} {
            set points [expr {$beside ? [driver_point [lindex $pair 0]] : {}}]
            return [spare_gate INVx1_ASAP7_75t_L [list A [lindex $pair 0]] Y $name $points]
        }
    }
    respin_fail "no net for $name"
}

# BASE SIGNALS
# core_valid: an issued entry is waiting and the miss unit is idle.
set core_valid [find_function core_valid \
    {u_core_port.unissued[0] u_core_port.unissued[1] u_miss.state[0] u_miss.state[1] u_miss.state[2]} \
    {($r(u_core_port.unissued[0]) | $r(u_core_port.unissued[1])) & ~($r(u_miss.state[0]) | $r(u_miss.state[1]) | $r(u_miss.state[2]))}]

# dma_valid: a header waits, S2 and the response register are free, and a write has its data.
set dma_valid [find_function dma_valid \
    {u_dma_port.header_valid u_dma_port.header_done u_dma_port.rsp_valid u_dma_port.header_we u_dma_port.data_valid} \
    {$r(u_dma_port.header_valid) & ~$r(u_dma_port.header_done) & ~$r(u_dma_port.rsp_valid)
     & (~$r(u_dma_port.header_we) | $r(u_dma_port.data_valid))}]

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

# The way of the core's access in S1: the issue pointer selects one of three entries.
foreach bit {12 13} {
    set names {}
    set terms {}
    for {set entry 0} {$entry < 3} {incr entry} {
        lappend names u_core_port.issue_ptr\[$entry\] u_core_port.g_entry\[$entry\].addr_q\[$bit\]
        lappend terms "(\$r(u_core_port.issue_ptr\[$entry\]) & \$r(u_core_port.g_entry\[$entry\].addr_q\[$bit\]))"
    }
    set core_way($bit) [find_function core_s1_addr\[$bit\] $names [join $terms |]]
    set dma_way($bit) [find_function dma_s1_way\[[expr {$bit - 12}]\] [list u_dma_port.s1_way\[[expr {$bit - 12}]\]] \
        "\$r(u_dma_port.s1_way\[[expr {$bit - 12}]\])"]
}

# core_s1_spm: the selected entry is in the scratchpad window, carries no fill error, and its way is
# a scratchpad way.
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
for {set way 0} {$way < 4} {incr way} {
    lappend names u_repart.way_spm\[$way\]
    set low [expr {$way & 1 ? "($way_low)" : "~($way_low)"}]
    set high [expr {$way & 2 ? "($way_high)" : "~($way_high)"}]
    lappend way_terms "(\$r(u_repart.way_spm\[$way\]) & $low & $high)"
}
set core_spm [find_function core_s1_spm $names \
    "([join $window |]) & ~([join $error |]) & ([join $way_terms |])"]

# The core's request reads its data unless it is a store with every strobe set. S2 takes the S1
# request's write and full flags in every cycle, so both are found at those registers' inputs.
set core_we [find_function core_s1_we \
    [concat {*}[lmap entry {0 1 2} {list u_core_port.issue_ptr\[$entry\] u_core_port.g_entry\[$entry\].we_q}]] \
    [join [lmap entry {0 1 2} {format {($r(u_core_port.issue_ptr[%d]) & $r(u_core_port.g_entry[%d].we_q))} $entry $entry}] |]]
set core_full [find_function core_s1_full \
    [concat {*}[lmap entry {0 1 2} {list u_core_port.issue_ptr\[$entry\] u_core_port.g_entry\[$entry\].full_q}]] \
    [join [lmap entry {0 1 2} {format {($r(u_core_port.issue_ptr[%d]) & $r(u_core_port.g_entry[%d].full_q))} $entry $entry}] |]]

proc cone_registers {net depth} {
    set registers {}
    set driver [driver_of $net]
    if {$driver eq "NULL" || $depth == 0} {
        return $registers
    }
    set inst [$driver getInst]
    if {[llength [cell_outputs [[$inst getMaster] getName]]] == 0} {
        return [list [regsub {\$.*} [string map {\\ {}} [$inst getName]] {}]]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend registers {*}[cone_registers [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $registers]
}

# dma_grant: the DMA port's S2 valid register takes the grant, cleared in reset. Synthesis makes its
# input a NOR2 of the reset register's complement and the grant's complement, or an AND2 of the reset
# and the grant (l1d_part_route_12). The grant's input is the one whose cone is not the reset register
# alone; an AND2 gives the grant itself, which a spare inverter turns over where the count reads it.
set grant_driver [driver_of [[[dict get $registers u_dma_port.header_done] findITerm D] getNet]]
set grant_gate [$grant_driver getInst]
set grant_master [[$grant_gate getMaster] getName]
if {![string match NOR2* $grant_master] && ![string match AND2* $grant_master]} {
    respin_fail "the DMA's S2 valid register is loaded by $grant_master, not a NOR2 or an AND2"
}
set grant_input {}
foreach pin {A B} {
    set net [[$grant_gate findITerm $pin] getNet]
    if {[cone_registers $net 6] ne {rst_local_n}} {
        lappend grant_input $net
    }
}
if {[llength $grant_input] != 1} {
    respin_fail "no single grant input on [$grant_gate getName] ([pin_nets $grant_gate])"
}
set grant_input [lindex $grant_input 0]
set grant_n [expr {[string match NOR2* $grant_master] ? $grant_input : ""}]
puts "respin_a: [expr {$grant_n eq "" ? "dma_grant" : "~dma_grant"}] on [$grant_input getName] ([$grant_gate getName] [pin_nets $grant_gate])"

# THE ORIGINAL LOADS
# Every load of the nets where core_valid and drain_urgent are made moves to the gated copy. The
# loads are taken now, before the new gates read the same nets.
foreach {what found} [list core_valid $core_valid drain_urgent $drain_urgent] {
    set moved($what) {}
    foreach pair [root_nets $found] {
        lassign $pair net polarity
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend moved($what) [list $iterm $polarity]
            }
        }
    }
    if {[llength $moved($what)] == 0} {
        respin_fail "$what has no loads"
    }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
if {$route} {
    global_route -start_incremental
}

# COUNTER FLOPS
# The spare flops keep their clock leaf and scan chain, and D takes the next count, so that each
# holds its bit of the RTL's count. They have only QN, so the logic reads the count inverted.
set flops {}
set forced_gates {}
for {set bit 0} {$bit < 3} {incr bit} {
    lassign [take_spare SDFHx1_ASAP7_75t_L dma_lost_count\[$bit\]] distance flop
    lappend flops $flop
    set count_n($bit) [[$flop findITerm QN] getNet]
    if {$count_n($bit) eq "NULL"} {
        respin_fail "[$flop getName] drives no net from QN"
    }
    lappend used [format "%s SDFHx1_ASAP7_75t_L %.1f um dma_lost_count\[%d\], inverted on %s" [$flop getName] $distance \
        $bit [$count_n($bit) getName]]
}

# GATED REQUEST AND DRAIN
# Each gated copy is made in the polarity that the moved loads read. The arbiter's nets on its tight
# paths are made some 25 um east of its registers. A gate in the arbiter's group puts that much wire
# on the base's net (the match of the other entries lost 46 ps to it on the bank's address path), so
# the gates that read those nets or drive their loads are taken beside them, and the long wires to
# the counter are the new nets, which have slack.
set nets(core_valid) [signal_net [root_nets $core_valid] 1 respin_a_core_valid 1]
set needed [dict create]
foreach what {core_valid drain_urgent} {
    foreach pair $moved($what) {
        dict set needed $what,[lindex $pair 1] 1
    }
}
set core_loads [lmap pair $moved(core_valid) {lindex $pair 0}]
set core_request_n [spare_gate NAND2xp5_ASAP7_75t_L [list A $nets(core_valid) B $count_n(2)] Y respin_a_core_request_n \
    [list {*}[driver_point $nets(core_valid)] [pin_centre $core_loads]]]
set gated(core_valid,0) $core_request_n
if {[dict exists $needed core_valid,1]} {
    set gated(core_valid,1) [spare_gate INVx1_ASAP7_75t_L [list A $core_request_n] Y respin_a_core_request]
}
set drain_urgent_net [signal_net [root_nets $drain_urgent] 1 respin_a_drain_urgent]
foreach what {core_valid drain_urgent} {
    foreach pair $moved($what) {
        lassign $pair iterm polarity
        if {[info exists gated($what,$polarity)]} {
            respin_connect $iterm $gated($what,$polarity)
        }
    }
}

# Loads, as {iterm x y} in um, split along their wider spread into groups of at most six of about
# equal size.
proc split_loads {loads} {
    set spread_x [expr {[tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]] \
        - [tcl::mathfunc::min {*}[lmap load $loads {lindex $load 1}]]}]
    set spread_y [expr {[tcl::mathfunc::max {*}[lmap load $loads {lindex $load 2}]] \
        - [tcl::mathfunc::min {*}[lmap load $loads {lindex $load 2}]]}]
    set loads [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $loads]
    set groups [expr {int(ceil([llength $loads] / 6.0))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set split {}
    for {set group 0} {$group < $groups} {incr group} {
        lappend split [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    }
    return $split
}

# FORCED DRAIN
# The drain's driver and its loads sit some 25 um east of the arbiter's group, and the way through
# that group (NAND2, inverter and a buffer for the twelve loads) cost 98 ps on the bank's address
# path. Instead the loads are split along their wider spread into groups of at most six, and each
# group gets an AO22 used as an AND, from the spare with the least wire from the drain's driver to the
# group's centre. The late drain takes A1, the faster pin.
set drain_source [lindex [driver_point $drain_urgent_net] 0]
if {$drain_source eq ""} {
    respin_fail "drain_urgent on [$drain_urgent_net getName] has no driver"
}
set drain_loads {}
foreach pair $moved(drain_urgent) {
    lassign $pair iterm polarity
    if {$polarity} {
        lassign [[$iterm getInst] getLocation] x y
        lappend drain_loads [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
if {[llength $drain_loads] > 0} {
    set group -1
    foreach members [split_loads $drain_loads] {
        incr group
        set centre [pin_centre [lmap load $members {lindex $load 0}]]
        set net [spare_gate AO22x1_ASAP7_75t_L [list A1 $drain_urgent_net A2 $count_n(2) B1 LOW B2 LOW] Y \
            respin_a_drain_forced$group [list $drain_source $centre]]
        set gate [[driver_of $net] getInst]
        lappend forced_gates $gate
        lassign [$gate getLocation] x y
        puts [format "respin_a: %s drives %d loads of the forced drain, %.1f um from the drain's driver and %.1f um from the loads' centre" \
            [$gate getName] [llength $members] \
            [expr {hypot($x / double($dbu) - [lindex $drain_source 0], $y / double($dbu) - [lindex $drain_source 1])}] \
            [expr {hypot($x / double($dbu) - [lindex $centre 0], $y / double($dbu) - [lindex $centre 1])}]]
        foreach load $members {
            respin_connect [lindex $load 0] $net
        }
    }
}

# FORCED DRAIN, COMPLEMENT
# The loads that read the drain's complement take AO22s beside them, wired as an OR of the base's
# complement and the count's top bit, so that they stay one gate behind the base's own driver. A NAND2
# of the drain and the inverted count in the arbiter's group, some 30 um away, drove these seven loads
# (14.1 fF) at 165.7 ps and put the same wire on the drain's net, and setup missed by 90.4 ps
# (l1d_part_respin_2). A NAND2 beside the loads, with or without a spare buffer, still follows the
# drain's own gate. One AO22x1 for all 13 loads of l1d_part_route_12's netlist took 97.8 ps at 12.0 fF
# on the bank's address path, 1.7 ps short (l1d_part_respin_7), so the loads are split as the true
# polarity's are, into groups of at most six along their wider spread, each with its own AO22.
set complement_loads {}
foreach pair $moved(drain_urgent) {
    lassign $pair iterm polarity
    if {!$polarity} {
        lassign [[$iterm getInst] getLocation] x y
        lappend complement_loads [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
set forced_complement_gates {}
if {[llength $complement_loads] > 0} {
    set drain_complement [signal_net [root_nets $drain_urgent] 0 respin_a_drain_urgent_n]
    set count_high [spare_gate INVx1_ASAP7_75t_L [list A $count_n(2)] Y respin_a_count2 [driver_point $count_n(2)]]
    lassign [lindex [driver_point $drain_complement] 0] source_x source_y
    set group -1
    foreach members [split_loads $complement_loads] {
        incr group
        set centre [pin_centre [lmap load $members {lindex $load 0}]]
        set net [spare_gate AO22x1_ASAP7_75t_L [list A1 $drain_complement A2 $drain_complement B1 $count_high B2 $count_high] Y \
            respin_a_drain_forced_n$group [list {*}[driver_point $drain_complement] $centre]]
        set gate [[driver_of $net] getInst]
        lappend forced_complement_gates $gate
        lassign [$gate getLocation] x y
        puts [format "respin_a: %s drives %d loads of the forced drain's complement, %.1f um from the complement's driver" \
            [$gate getName] [llength $members] [expr {hypot($x / double($dbu) - $source_x, $y / double($dbu) - $source_y)}]]
        foreach load $members {
            respin_connect [lindex $load 0] $net
        }
    }
}

foreach what {core_valid drain_urgent} {
    foreach pair $moved($what) {
        set net [[lindex $pair 0] getNet]
        if {$net eq "NULL" || ![string match respin_a_* [$net getName]]} {
            respin_fail "a load of $what is not on a gated net: [[[lindex $pair 0] getInst] getName]"
        }
    }
    puts "respin_a: [llength $moved($what)] loads of $what moved to the gated nets"
}

# LOST CYCLE
# The core's request holds the DMA's way when it is a scratchpad access and its way equals the DMA's.
# The scratchpad decode already requires that way to be a scratchpad way. Only the nets where
# core_valid and drain_urgent are made are read, since a buffer or inverter behind them will carry
# the gated copy.
# The core's way is read from one net only, and a spare inverter beside the compare makes the other
# polarity. That net is a buffer's output where the found nets have one, else the true polarity. On
# l1d_part_route_10b the base's complement of bit 12 (_26166_, an INVx1) took 5.6 fF of wire to the
# compare, which slowed the core's issue path into the data macros' enables from +46.8 to -30.2 ps
# (run l1d_part_respin_4); read in the true polarity alone, from the OA222 that selects the entry, the
# path kept -4.1 ps (l1d_part_respin_5).
proc buffered_net {found} {
    foreach pair $found {
        lassign $pair net polarity
        set driver [driver_of $net]
        if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            return $pair
        }
    }
    return {}
}
foreach bit {12 13} {
    set pair [buffered_net $core_way($bit)]
    if {[llength $pair]} {
        lassign $pair read_net polarity
        puts "respin_a: the core's way bit $bit read from the buffer's output [$read_net getName] (polarity $polarity)"
    } else {
        set polarity 1
        set read_net [signal_net $core_way($bit) 1 respin_a_core_way$bit]
    }
    set other_net [spare_gate INVx1_ASAP7_75t_L [list A $read_net] Y respin_a_core_way${bit}_[expr {$polarity ? "n" : "p"}]]
    if {$polarity} {
        set core_true $read_net
        set core_false $other_net
    } else {
        set core_true $other_net
        set core_false $read_net
    }
    set same($bit) [spare_gate AO22x1_ASAP7_75t_L [list \
        A1 $core_true A2 [signal_net $dma_way($bit) 1 respin_a_dma_way$bit] \
        B1 $core_false B2 [signal_net $dma_way($bit) 0 respin_a_dma_way${bit}_n]] \
        Y respin_a_same_way$bit]
}
set other_way [spare_gate NAND2xp5_ASAP7_75t_L [list A $same(12) B $same(13)] Y respin_a_other_way]
# Beside the inverted core_valid, which also drives the gated core request.
set no_claim [spare_gate NAND2xp5_ASAP7_75t_L [list A $nets(core_valid) B [signal_net $core_spm 1 respin_a_core_spm]] Y \
    respin_a_no_claim [driver_point $nets(core_valid)]]
set claim [spare_gate NOR2xp33_ASAP7_75t_L [list A $other_way B $no_claim] Y respin_a_claim]

# DMA ENTRY BESIDE THE CLAIM
# An entry holds a DMA store when it is valid with its DMA flag set, read through the complements.
# The entry waits while the claimed way is read, that is unless the core's request is a store with
# every strobe set.
set entry_terms {}
for {set slot 0} {$slot < 4} {incr slot} {
    set valid_n [register_complement u_store_buf.slot_valid\[$slot\]]
    set dma_n [register_complement u_store_buf.g_slot\[$slot\].dma_q]
    lappend entry_terms [spare_gate NOR2xp33_ASAP7_75t_L [list A $valid_n B $dma_n] Y respin_a_dma_entry$slot \
        [list {*}[driver_point $valid_n] {*}[driver_point $dma_n]]]
}
set entries_low_n [spare_gate NOR2xp33_ASAP7_75t_L [list A [lindex $entry_terms 0] B [lindex $entry_terms 1]] Y \
    respin_a_no_dma_entry01]
set entries_high_n [spare_gate NOR2xp33_ASAP7_75t_L [list A [lindex $entry_terms 2] B [lindex $entry_terms 3]] Y \
    respin_a_no_dma_entry23]
set dma_entry [spare_gate NAND2xp5_ASAP7_75t_L [list A $entries_low_n B $entries_high_n] Y respin_a_dma_entry]
set reads [spare_gate NAND2xp5_ASAP7_75t_L [list A [signal_net $core_we 1 respin_a_core_we] \
    B [signal_net $core_full 1 respin_a_core_full]] Y respin_a_core_reads]
set entry_claim [spare_gate AO22x1_ASAP7_75t_L [list A1 $dma_entry A2 $claim B1 LOW B2 LOW] Y respin_a_entry_claim]
set reads_early [spare_gate AO22x1_ASAP7_75t_L [list A1 $reads A2 $count_n(2) B1 LOW B2 LOW] Y respin_a_reads_early]
set entry_held_n [spare_gate NAND2xp5_ASAP7_75t_L [list A $entry_claim B $reads_early] Y respin_a_entry_held_n]

# NEXT COUNT
# A bit is set in the next cycle when the count goes on and, above bit 0, the bit or the one below it
# is set, as the RTL's shift ORs them. The count goes on while the DMA's request is refused, and while
# its entry waits unless the core was already held for it.
if {$grant_n eq ""} {
    set grant_n [spare_gate INVx1_ASAP7_75t_L [list A $grant_input] Y respin_a_dma_grant_n [driver_point $grant_input]]
}
set keep_n [spare_gate NAND2xp5_ASAP7_75t_L [list A [signal_net $dma_valid 1 respin_a_dma_valid] B $grant_n] Y respin_a_keep_n]
set counting [spare_gate NAND2xp5_ASAP7_75t_L [list A $keep_n B $entry_held_n] Y respin_a_counting]
set counting_n [spare_gate INVx1_ASAP7_75t_L [list A $counting] Y respin_a_counting_n]
respin_connect [[lindex $flops 0] findITerm D] $counting
for {set bit 1} {$bit < 3} {incr bit} {
    set clear [spare_gate AO22x1_ASAP7_75t_L [list A1 $count_n($bit) A2 $count_n([expr {$bit - 1}]) B1 LOW B2 LOW] Y \
        respin_a_stays_clear$bit]
    set next [spare_gate NOR2xp33_ASAP7_75t_L [list A $counting_n B $clear] Y respin_a_next$bit]
    respin_connect [[lindex $flops $bit] findITerm D] $next
}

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
foreach flop $flops {
    foreach pin {CLK SE SI} {
        if {[[$flop findITerm $pin] getNet] eq "NULL"} {
            respin_fail "[$flop getName] lost its $pin"
        }
    }
}

if {!$route} {
    write_db $build/respin_a_logic.odb
    write_verilog -remove_cells $fill_cells $build/respin_a_logic.v
    puts "respin_a: logic written to $build without routing in [expr {[clock seconds] - $start}] s"
    exit 0
}

# ROUTING OF THE CHANGED NETS
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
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
foreach net [dict values $touched] {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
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
