source flow/common/kit.tcl
suppress_msg 1212

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# INPUTS
# FLAT_SPEFS pairs each scope with its file, the top as "top" and each partition copy by its instance.
set netlists [list $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_NETLIST)]
set spefs $::env(FLAT_SPEFS)
set copies {u_part0 u_part1 u_part2 u_part3}
foreach scope [concat top $copies] {
    if {![dict exists $spefs $scope]} {
        fail "missing SPEF: none is given for $scope"
    }
}
dict for {scope file} $spefs {
    if {![file readable $file]} {
        fail "missing SPEF: $scope has no file $file"
        dict unset spefs $scope
    }
}
foreach file $netlists {
    if {![file readable $file]} {
        fail "missing netlist: $file"
        exit 1
    }
}

# LIBRARIES
# The kit's clock gates give their falling arc a condition that is false while SE holds the gate open,
# and OpenSTA then drops the unconditioned rising arc too, so in scan_shift every gated register would
# lose its clock. The session reads copies under the build folder with that condition removed.
set liberty_dir $::env(FLAT_LIBERTY_DIR)
file mkdir $liberty_dir
rename read_liberty kit_read_liberty
proc read_liberty {file} {
    global liberty_dir
    if {![string match *_SEQ_* [file tail $file]]} {
        return [kit_read_liberty $file]
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set copy $liberty_dir/[file tail $file]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    kit_read_liberty $copy
}
kit_read_libs $corner {LVT RVT SLVT} {fakeram_256x64 fakeram7_64x28 fakeregfile_128x64}

# NETLISTS
foreach file $netlists {
    read_verilog $file
}
link_design l1d_top

set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
        lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
    }
}
if {[llength $unlinked] > 0} {
    fail "unlinked instances: [llength $unlinked], [lrange $unlinked 0 4]"
}
foreach copy $copies {
    set inst [get_cells -quiet $copy]
    if {$inst eq "" || [get_property $inst ref_name] ne "l1d_part"} {
        fail "unlinked instances: $copy is not a copy of l1d_part"
    }
}

# PARASITICS
dict for {scope file} $spefs {
    if {$scope eq "top"} {
        read_spef $file
    } else {
        read_spef -path $scope $file
    }
}

# CONSTRAINTS
# After clock tree synthesis the SDC propagates the clocks itself and counts the port budgets from the
# mean register clock arrival.
if {$::env(FLAT_CLOCK_TREE)} {
    set clock_tree_built 1
}
read_sdc constraints/l1d_top.$mode.sdc

# ANNOTATION
# A driver with no load, such as a spare gate's output or an input that nothing reads, has no wire and
# no delay to annotate.
set unannotated {}
set unloaded 0
set partial {}
set counts {}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
foreach line [split $report \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
        dict set counts $section $count
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {$section eq "partially unannotated"} {
        lappend partial $name
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        lappend unannotated $name
        continue
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        if {[[$connected next] is_load]} { incr loads }
    }
    $connected finish
    if {$loads > 0} {
        lappend unannotated $name
    } else {
        incr unloaded
    }
}
if {[dict size $counts] != 2 || [dict get $counts unannotated] != [llength $unannotated] + $unloaded
    || [dict get $counts "partially unannotated"] != [llength $partial]} {
    fail "the parasitic annotation report could not be read"
}
if {[llength $unannotated] > 0 || [llength $partial] > 0} {
    set scopes [dict create]
    foreach name [concat $unannotated $partial] {
        set scope [lindex [split $name /] 0]
        dict incr scopes [expr {$scope in $copies ? $scope : "top"}]
    }
    fail "unannotated nets: [llength $unannotated] drivers with loads and [llength $partial] in part, by scope\
        [join [lmap {scope count} [lsort -stride 2 $scopes] {list $scope $count}] {, }]"
}
puts "flat: $mode $corner: $unloaded drivers without a load have no parasitics"

# ENDPOINTS
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    fail "$mode $corner: [lindex $error 0] [lrange $error 1 5]"
}

# SLACK
set through [get_pins -of_objects [get_cells $copies]]
foreach side {max min} check {setup hold} {
    set worst [sta::worst_slack -$side]
    set crossing [lindex [find_timing_paths -path_delay $side -through $through -group_path_count 1] 0]
    set crossing_slack [expr {$crossing eq "" ? "none" : [format %.1f [get_property $crossing slack]]}]
    puts [format "flat: %s %s %s: worst slack %.1f ps, worst across a partition boundary %s ps" \
        $mode $corner $check $worst $crossing_slack]
    if {$worst < 0} {
        fail "$mode $corner: negative $check slack, [format %.1f $worst] ps"
    }
    report_checks -path_delay $side -group_path_count 10 -format end
    report_checks -path_delay $side -through $through -group_path_count 10 -format end
    report_checks -path_delay $side -through $through -fields {fanout cap slew} -digits 1
}

puts "flat_timing: $mode $corner, $failures failures"
exit [expr {$failures > 0}]
