source scripts/sim_netlist.tcl

# BENCH HEADER
# Both clock ports take the shift clock. Every other input is held at 0 and the outputs stay open.
set ports [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    regexp {^([^\[]+)} [$bterm getName] -> name
    dict set ports $name [$bterm getIoType]
}
set connections {}
foreach name [lsort [dict keys $ports]] {
    if {$name in {clk clk_cfg}} {
        lappend connections ".$name (clk)"
    } elseif {$name in {scan_en scan_in scan_out}} {
        lappend connections ".$name ($name)"
    } elseif {[dict get $ports $name] eq "INPUT"} {
        lappend connections ".$name ('0)"
    } else {
        lappend connections ".$name ()"
    }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
if {$chains == 0} {
    puts "FAIL: $level has no scan_in port"
    exit 1
}
set header [open $out_dir/scan_dut.svh w]
puts $header "parameter LEVEL = \"$level\";"
puts $header "localparam int CHAINS = $chains;"
puts $header "logic \[[expr {$chains - 1}]:0\] scan_in = '0;"
puts $header "wire \[[expr {$chains - 1}]:0\] scan_out;"
puts $header "$level dut (\n  [join $connections ",\n  "]\n);"
close $header

# PARTITION CHAINS
# A chain of the top that enters a partition's scan_in takes that chain's length and inversion from
# the partition's own trace.
set inner [dict create]
if {[info exists ::env(SIM_PART_CHAINS)]} {
    set file [open $::env(SIM_PART_CHAINS)]
    foreach line [split [read $file] \n] {
        if {[llength $line] >= 3} {
            dict set inner [lindex $line 0] [lrange $line 1 2]
        }
    }
    close $file
}

# NEXT STAGE
# The stages reached from a net through buffers and inverters: flop SI pins, partition scan_in pins
# and scan_out ports, each with the inversion on the way.
proc chain_next {net} {
    set found {}
    set front [list $net 0]
    for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
        set further {}
        foreach {net inverted} $front {
            foreach bterm [$net getBTerms] {
                if {[string match {scan_out*} [$bterm getName]]} {
                    lappend found [list port $bterm $inverted]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                    lappend found [list flop $iterm $inverted]
                } elseif {[$master isBlock] && [string match {scan_in*} $pin]} {
                    lappend found [list part $iterm $inverted]
                } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend further $output $inverted }
                } elseif {[regexp {^(INV|CKINV)} [$master getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend further $output [expr {!$inverted}] }
                }
            }
        }
        set front $further
    }
    return $found
}

# TRACE
set failures 0
set limit [llength [$block getInsts]]
set report [open $out_dir/$level.chains w]
for {set bit 0} {$bit < $chains} {incr bit} {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set inverted 0
    set via {}
    set error {}
    while {$error eq ""} {
        if {$net eq "NULL"} {
            set error "ends on an unconnected pin after $length flops"
            break
        }
        set steps [chain_next $net]
        if {[llength $steps] != 1} {
            set error "has [llength $steps] successors on net [$net getName] after $length flops"
            break
        }
        lassign [lindex $steps 0] kind object step_inverted
        set inverted [expr {$inverted ^ $step_inverted}]
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$bit\]"} {
                set error "reaches [$object getName] instead of scan_out\[$bit\]"
            }
            break
        } elseif {$kind eq "flop"} {
            incr length
            set inverted [expr {!$inverted}]
            set net [[[$object getInst] findITerm QN] getNet]
        } else {
            set inst [$object getInst]
            regexp {\[(\d+)\]} [[$object getMTerm] getName] -> inner_bit
            if {![dict exists $inner $inner_bit]} {
                set error "enters [$inst getName] at chain $inner_bit, which has no trace"
                break
            }
            lassign [dict get $inner $inner_bit] inner_length inner_inverted
            incr length $inner_length
            set inverted [expr {$inverted ^ $inner_inverted}]
            lappend via [$inst getName]/$inner_bit
            set net [[$inst findITerm "scan_out\[$inner_bit\]"] getNet]
        }
        if {$length > $limit} {
            set error "loops"
        }
    }
    if {$error ne ""} {
        puts "FAIL: $level chain $bit $error"
        incr failures
    } else {
        puts $report "$bit $length $inverted $via"
        set polarity [expr {$inverted ? "inverting" : "not inverting"}]
        puts "trace: $level chain $bit has $length flops, $polarity[expr {[llength $via] ? ", through [join $via]" : ""}]"
    }
}
close $report

if {$failures} {
    puts "FAIL: $level has $failures broken chains in the database"
    exit 1
}
