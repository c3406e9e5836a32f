# Whether an instance stands between a port and logic as sign-off counts it: a buffer, a delay cell,
# an inverter or a macro.
proc port_is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(BUF|HB|INV)} [$master getName]]}]
}

# Ports whose net meets logic other than buffers: an input's loads, an output's driver and any other
# load on its net. Sign-off's electrical check allows no such port (53 core port inputs of the
# partition in run l1d_part_route_4, after setup repair had taken out their buffers).
# Clock ports are left to the tree builder: before the tree their nets are not yet marked as clocks, so
# they are told from the constraints.
proc port_bare_list {} {
    set bare {}
    set data_inputs [dict create]
    foreach port [all_inputs -no_clocks] {
        dict set data_inputs [get_full_name $port] 1
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getIoType] ni {INPUT OUTPUT}} continue
        if {[$bterm getIoType] eq "INPUT" && ![dict exists $data_inputs [$bterm getName]]} continue
        set cells 0
        set logic 0
        foreach iterm [$net getITerms] {
            incr cells
            if {![port_is_buffer [$iterm getInst]]} { set logic 1 }
        }
        if {$cells && $logic} { lappend bare $bterm }
    }
    return $bare
}

# Each bare port gets a buffer of its own beside it: an input's buffer takes over every load of the
# port's net, and an output's buffer drives the port's net from a new net that takes the old driver
# and loads. The detailed placer then puts it on a legal site.
proc port_buffer {bterms buffer} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set master [$db findMaster $buffer]
    foreach bterm $bterms {
        set net [$bterm getNet]
        # A bus bit's brackets would have to be escaped in an instance or net name, as the database
        # keeps hierarchical names, or the written parasitics no longer match the netlist.
        set name [regsub -all {[][]} [$bterm getName] _]
        set inst [odb::dbInst_create $block $master "port_buffer_$name"]
        set new [odb::dbNet_create $block "port_net_$name"]
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $new
            }
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $new
        } else {
            # The port keeps its net, which carries its name into the netlist; the driver and any
            # load inside move to the new net, which the buffer reads.
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $new
            }
            [$inst findITerm A] connect $new
            [$inst findITerm Y] connect $net
        }
        set box [$bterm getBBox]
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus PLACED
    }
}
