source flow/common/kit.tcl

set build $::env(FLOW_BUILD)

proc stage_read_constraints {mode} {
    global level_sdc
    foreach sdc $level_sdc($mode) {
        read_sdc $sdc
    }
}

# Read the database of the stage before, the slow corner and the functional constraints.
proc stage_open {name} {
    global build level_vts level_macros
    read_db $build/$name.odb
    kit_read_libs SS $level_vts $level_macros
    if {[info exists ::env(FLOW_DONT_USE)]} {
        set_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]
    }
    stage_read_constraints func
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

proc stage_save {name} {
    global build
    write_db $build/$name.odb.partial
    file rename -force $build/$name.odb.partial $build/$name.odb
}

# From the clock tree on, stages time the slow and the fast corner together, so that hold is repaired
# where it binds. scan_en is released from its functional value, so that shift paths get hold repair
# and the enable's own net is buffered; sign-off's modes hold it by case analysis.
proc stage_open_corners {name} {
    global build level_vts level_macros
    # The fast libraries are a later release, whose XNOR and XOR arcs are grouped differently; the
    # macros' single view is read for both corners.
    suppress_message STA 1111
    suppress_message STA 1140
    define_corners slow fast
    kit_read_libs SS $level_vts $level_macros slow
    kit_read_libs FF $level_vts $level_macros fast

    # A hardened block's views are read ahead of the database, so that its instances link to them.
    global level_blocks abstract_dir
    if {[info exists level_blocks]} {
        foreach design $level_blocks {
            read_liberty -corner slow $abstract_dir/${design}_slow.lib
            read_liberty -corner fast $abstract_dir/${design}_fast.lib
        }
    }
    read_db $build/$name.odb
    if {[info exists ::env(FLOW_DONT_USE)]} {
        set_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]
    }
    stage_read_constraints func
    unset_case_analysis [get_ports scan_en]
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

proc stage_timing_figures {} {
    set figures {}
    foreach corner {slow fast} {
        dict set figures setup_wns_${corner}_ps [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
        dict set figures hold_wns_${corner}_ps [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    }
    dict set figures setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    dict set figures hold_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    return $figures
}
