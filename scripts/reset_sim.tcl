source scripts/sim_netlist.tcl

# PORTS
set ports [dict create]
set indices [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![regexp {^([^\[]+)(\[(\d+)\])?$} [$bterm getName] -> name - index]} {
        error "port [$bterm getName] has an unexpected name"
    }
    dict set ports $name [$bterm getIoType]
    if {$index ne ""} {
        dict lappend indices $name $index
    }
}

# CONTROL OUTPUTS
# Every pattern of SIM_CONTROLS must match an output, so that a renamed port is not left unchecked.
set controls {}
foreach pattern $::env(SIM_CONTROLS) {
    set matched 0
    foreach name [lsort [dict keys $ports]] {
        if {[dict get $ports $name] eq "OUTPUT" && [string match $pattern $name]} {
            if {$name ni $controls} { lappend controls $name }
            set matched 1
        }
    }
    if {!$matched} {
        puts "FAIL: $level has no output that matches $pattern"
        exit 1
    }
}

# BENCH HEADER
# The control outputs are gathered into one vector, and every other input is held at 0. A bus is
# written from its highest bit down, so its slice of the vector takes its bits in rising order.
set bits {}
set connections {}
foreach name [lsort [dict keys $ports]] {
    if {$name in {clk clk_cfg rst_n rst_cfg_n}} {
        lappend connections ".$name ($name)"
    } elseif {[dict get $ports $name] eq "INPUT"} {
        lappend connections ".$name ('0)"
    } elseif {$name in $controls} {
        set first [llength $bits]
        if {[dict exists $indices $name]} {
            foreach index [lsort -integer [dict get $indices $name]] {
                lappend bits "$name\[$index\]"
            }
        } else {
            lappend bits $name
        }
        lappend connections ".$name (controls\[[expr {[llength $bits] - 1}]:$first\])"
    } else {
        lappend connections ".$name ()"
    }
}

set names {}
foreach bit $bits {
    lappend names "    [llength $names]: return \"$bit\";"
}
set header [open $out_dir/reset_dut.svh w]
puts $header "parameter LEVEL = \"$level\";"
puts $header "localparam int CONTROLS = [llength $bits];"
puts $header "wire \[CONTROLS-1:0\] controls;"
puts $header "$level dut (\n  [join $connections ",\n  "]\n);"
puts $header "function automatic string control_name(input int index);\n  case (index)"
puts $header [join $names \n]
puts $header "    default: return \"?\";\n  endcase\nendfunction"
close $header
puts "reset: $level has [llength $bits] control output bits: [join $controls]"
