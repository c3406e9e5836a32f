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

# From a routed database the parasitics are extracted, so the arcs carry the built tree's latency.
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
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
