source flow/common/kit.tcl

set build $::env(FLOW_BUILD)
set_thread_count 4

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
