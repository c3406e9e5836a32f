set source $::env(BAD_SOURCE)
set out $::env(BAD_DIR)
set corner $::env(BAD_CORNER)
file mkdir $out

proc slurp {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}
proc spill {file text} {
    set stream [open $file w]
    puts -nonewline $stream $text
    close $stream
}

# unlinked instances: one buffer of the top names a cell that no library holds
set netlist [slurp $source/l1d_top/layout/final.v]
if {![regsub {\mBUFx2_ASAP7_75t_L\M} $netlist BUFx2_ASAP7_75t_X netlist]} {
    error "the top's netlist has no BUFx2_ASAP7_75t_L"
}
spill $out/l1d_top.v $netlist

# unannotated nets: twenty loaded nets taken out of one copy's parasitics
# negative setup slack: a flop's output net given 5 pF, as a broken wire would add
set sections [split [string map [list "\n*D_NET " \x01] [slurp $source/l1d_part/parasitics/$corner.spef]] \x01]
set kept [list [lindex $sections 0]]
set dropped 0
set loaded 0
foreach net [lrange $sections 1 end] {
    if {[regexp {\n\*I \S+ O } $net] && [regexp {\n\*I \S+ I } $net]} {
        incr loaded
        if {$dropped < 20 && $loaded % 100 == 0} {
            incr dropped
            continue
        }
        if {![info exists slowed] && [regexp {\n\*I \S+:QN O } $net]} {
            regexp {^\S+} $net slowed
            regsub {(\n\*CAP\n1 \S+ )\S+} $net {\15000} net
        }
    }
    lappend kept $net
}
if {$dropped < 20 || ![info exists slowed]} {
    error "the partition's parasitics hold too few loaded nets"
}
spill $out/l1d_part.$corner.spef [join $kept "\n*D_NET "]
puts "flat_timing_bad: $corner, $dropped nets left out and $slowed given 5 pF in $out/l1d_part.$corner.spef"
