source flow/common/kit.tcl

# DATABASE
read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set design [$block getName]
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir

set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { lappend macros [$master getName] }
    }
}

set placed 1
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { set placed 0; break }
}
set routed 0
set clocked 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1 }
    if {[string match clknet_* [$net getName]]} { set clocked 1 }
    if {$routed && $clocked} break
}

# LEF VIEW
# The obstructions that write_abstract_lef draws follow the shapes of the stage it reads, so the views of
# the placed and the final partition differed in ten rectangles (run top_route_3). They are replaced by
# the whole outline on every routing layer of the partition, so that the view is fixed from the power
# grid on and changes only if a pin moves.
if {$::env(ABSTRACT_CORNER) eq "LEF"} {
    write_abstract_lef $out_dir/$design.lef.raw
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
    set obstructions "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6} {
        append obstructions "    LAYER $layer ;\n      RECT $outline ;\n"
    }
    append obstructions "  END\n"
    set in [open $out_dir/$design.lef.raw]
    set text [read $in]
    close $in
    if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
        error "abstract: no obstruction section in the view written from $::env(ABSTRACT_DB)"
    }
    set out [open $out_dir/$design.lef w]
    puts -nonewline $out $text
    close $out
    file delete $out_dir/$design.lef.raw
    exit
}

# TIMING VIEW
# One corner per session, because with several corners loaded every view gets the slow corner's
# clock-to-output. The partition's drivers are left out, because write_timing_model would count the
# clock port's driving cell into every arc.
set corner $::env(ABSTRACT_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
kit_read_libs $corner {LVT RVT SLVT} $macros

# From a routed database the parasitics are extracted, so the arcs carry the built tree's latency. The
# extraction reaches the timer only through a SPEF: without it, 26,471 drivers had no parasitics and the
# views of l1d_part_route_5 gave a latency of 174.9 ps at the slow corner for 233.9 ps with wires, and
# a setup check at core_req_valid of 86.5 ps for 283.8 ps. Every driver with a load must be annotated.
if {$routed} {
    kit_set_cut_resistances
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $out_dir/${design}_$role.spef
    read_spef $out_dir/${design}_$role.spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    # The report lists one driver pin a line. Tie cells drive constants, which carry no timing.
    set bare {}
    set listed 0
    foreach line [split $annotation "\n"] {
        if {![regexp {^\s+(\S+)\s*$} $line -> pin_name]} continue
        incr listed
        set iterm [$block findITerm $pin_name]
        if {$iterm ne "NULL"} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} continue
        } elseif {[set bterm [$block findBTerm $pin_name]] ne "NULL"} {
            set net [$bterm getNet]
        } else {
            error "abstract: the unannotated driver $pin_name is not in the database"
        }
        if {$net eq "NULL"} continue
        set loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { incr loads }
        }
        if {$loads} {
            lappend bare $pin_name
        }
    }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> found] || $found != $listed} {
        error "abstract: the annotation report could not be read ($listed drivers listed)"
    }
    if {[llength $bare]} {
        error "abstract: [llength $bare] drivers with loads have no parasitics, [lrange $bare 0 9]"
    }
    puts "abstract: every driver with a load has parasitics"
} elseif {$placed} {
    source $kit_dir/setRC.tcl
    estimate_parasitics -placement
}
if {$clocked} {
    set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
if {$clocked} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The registers' mean clock latency, which the top's tree balances against its own registers.
set out [open $out_dir/${design}_${role}_latency.txt w]
puts $out [format "%.1f" [mean_clock_arrival clk]]
close $out
write_timing_model -library_name ${design}_$role -cell_name $design $out_dir/${design}_$role.lib

# Every signal input carries the kit's slew limit, which the partition's port cells have: without it
# the top's timer held no limit at the partitions' pins, and routed strip nets reached them with edges
# of up to 687.6 ps (run top_route_7). The clock pins' edges are the clock tree's.
set kit_max_slew_ps 320    ;# max_transition of every input of the kit's cells
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set stream [open $out_dir/${design}_$role.lib]
set text [read $stream]
close $stream

# DERATED INPUT CHECKS
# write_timing_model times the paths behind each input nominally, without the constraints' derates,
# and from an ideal edge at the pin, and writes one setup and one hold value a pin. The top times the
# partition's arcs as a cell's, so its derates reach the output arcs (cell delays) but not the input
# checks, and its edges at the partition's pins come at up to 150 ps (eco_block_input_slew_ps). On
# l1d_part_route_9 and top_route_8, flat timing found u_part3/dmareq_strb[15] 44 ps worse than the
# view did: 24.6 ps from the derates on 264 ps of data path and 228 ps of clock inside the partition
# (the view's 29.1 ps setup is the nominal value exactly), and about 23 ps from the 84 ps edge at the
# pin into its two hold buffers. Each setup and hold value therefore becomes a table over the pin's own
# edge: the view's value plus the difference between the nominal slack from an ideal edge and the
# derated slack from that edge, both timed here from the pin.
set check_slews_ps {5 40 80 150 320}
set check_ports {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    lappend check_ports $name
}
# Worst slack of the paths from a port at one edge, in ps, or "" where none is timed.
proc abstract_port_slack {name edge delay} {
    set ends [find_timing_paths -${edge}_from [get_ports $name] -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    set worst ""
    foreach end $ends {
        set slack [expr {1e12 * [$end slack]}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
# The ports' budgets count from the registers' mean arrival, which the derates move too (12.2 ps at
# dmareq_strb[15]), so each port is launched here from the clock's ideal edge instead: the difference
# of two slacks then holds the paths inside the partition alone.
if {[llength [all_clocks]] != 1} {
    error "abstract: the derated checks assume one clock, the view has [llength [all_clocks]]"
}
set_input_delay 0 -clock [all_clocks] [get_ports $check_ports]
set derated [dict create]
foreach slew $check_slews_ps {
    set_input_transition $slew [get_ports $check_ports]
    foreach name $check_ports {
        foreach edge {rise fall} {
            dict set derated $name $edge $slew max [abstract_port_slack $name $edge max]
            dict set derated $name $edge $slew min [abstract_port_slack $name $edge min]
        }
    }
}
unset_timing_derate
set_input_transition 0 [get_ports $check_ports]
set nominal [dict create]
foreach name $check_ports {
    foreach edge {rise fall} {
        dict set nominal $name $edge max [abstract_port_slack $name $edge max]
        dict set nominal $name $edge min [abstract_port_slack $name $edge min]
    }
}
set template "  lu_table_template(check_slew) {\n    variable_1 : constrained_pin_transition;\n"
append template "    index_1(\"[join $check_slews_ps {, }]\");\n  }\n"
if {![regsub {\n  lu_table_template\(template_1\) \{} $text "\n$template  lu_table_template(template_1) \{" text]} {
    error "abstract: no table template in the view to add the check template beside"
}
# The view is edited line by line: a pin's block opens with pin("name") and its direction, a check
# with its timing_type, and each constraint of a check is a scalar with one values line.
set checks 0
set lines [split $text "\n"]
set out_lines {}
set pin ""
set type ""
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
        set pin [expr {[string match "*direction : input;*" [lindex $lines [expr {$index + 1}]]] ? $name : ""}]
        set type ""
    } elseif {[regexp {^\s+timing_type : (\S+);$} $line -> found]} {
        set type $found
    } elseif {$pin ne "" && $type in {setup_rising hold_rising}
              && [regexp {^(\s+)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]
              && [regexp {^\s+values\("([^"]+)"\);$} [lindex $lines [expr {$index + 1}]] -> old]} {
        set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
        if {![dict exists $nominal $pin]} {
            error "abstract: the view checks $pin, which is not an input port here"
        }
        set base [dict get $nominal $pin $edge $delay]
        if {$base eq ""} {
            error "abstract: the view checks $pin ($type, $edge) but no path from it is timed"
        }
        set values {}
        foreach slew $check_slews_ps {
            set slack [dict get $derated $pin $edge $slew $delay]
            if {$slack eq ""} {
                error "abstract: no path from $pin ($type, $edge) is timed at a $slew ps edge"
            }
            lappend values [format %.5f [expr {$old + $base - $slack}]]
        }
        lappend out_lines "${indent}${edge}_constraint(check_slew) \{"
        lappend out_lines "$indent  index_1(\"[join $check_slews_ps {, }]\");"
        lappend out_lines "$indent  values(\"[join $values {, }]\");"
        incr index
        incr checks
        continue
    }
    lappend out_lines $line
}
set edited [join $out_lines "\n"]
if {$checks == 0} {
    error "abstract: no input check found in the view [file tail $out_dir/${design}_$role.lib]"
}
set text $edited
puts "abstract: $checks input checks derated over edges of $check_slews_ps ps"
set limited 0
set edited ""
set start 0
foreach {match name} [regexp -all -inline -indices {pin\("([^"]+)"\) \{\n\s+direction : input;\n} $text] {
    set pin [string range $text {*}$name]
    append edited [string range $text $start [lindex $match 1]]
    set start [expr {[lindex $match 1] + 1}]
    if {$pin in $clock_ports || $pin in {VDD VSS}} continue
    append edited "      max_transition : $kit_max_slew_ps;\n"
    incr limited
}
append edited [string range $text $start end]
if {$limited == 0} {
    error "abstract: no input pin found in the view [file tail $out_dir/${design}_$role.lib]"
}
set stream [open $out_dir/${design}_$role.lib w]
puts -nonewline $stream $edited
close $stream
puts "abstract: $limited input pins limited to $kit_max_slew_ps ps"
