set kit_dir $::env(FLOW_HOME)/platforms/asap7

proc kit_vt_tag {vt} {
    return [string map {SLVT SL LVT L RVT R} $vt]
}

proc kit_read_lefs {vts macros} {
    global kit_dir
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vts {
        read_lef $kit_dir/lef/asap7sc7p5t_28_[kit_vt_tag $vt]_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $kit_dir/lef/$macro.lef
    }
}

# Corner is SS, TT or FF. The kit's macros have a single typical view, read at every corner. With a
# scene name, the libraries go to that corner of a session that defined several.
proc kit_read_libs {corner vts macros {scene ""}} {
    global kit_dir
    set lib $kit_dir/lib/NLDM
    set to [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach vt $vts {
        read_liberty {*}$to $lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$to $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty {*}$to $lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$to $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty {*}$to $lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    foreach macro $macros {
        read_liberty {*}$to $lib/$macro.lib
    }
}

# One SIMPLE library has a timing group on an output pin, which OpenSTA reports and skips.
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
}

# VIA RESISTANCE
# The kit's extraction rules hold no via resistance and its technology LEF gives the cut layers none,
# so an extraction would take every via as 0 ohm, where sign-off extracts with the kit's values. Those
# are the platform's RC script's (kilo-ohms a cut), set on the cut layers before every extraction, so
# that the ECO rounds, the final stage and the partition's timing views time the wires as sign-off does.
proc kit_set_cut_resistances {} {
    global kit_dir
    set stream [open $kit_dir/setRC.tcl]
    set text [read $stream]
    close $stream
    set tech [ord::get_db_tech]
    set count 0
    foreach {- via kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $text] {
        set layer [$tech findLayer $via]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
            error "kit: $via of $kit_dir/setRC.tcl is no cut layer of the technology"
        }
        $layer setResistance [expr {1000.0 * $kohms}]
        incr count
    }
    if {$count == 0} {
        error "kit: no via resistance found in $kit_dir/setRC.tcl"
    }
    puts "kit: resistance set on $count cut layers"
    return $count
}
