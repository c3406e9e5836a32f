# Cell count, areas and utilization as the specification counts them: standard cells with taps plus
# macros over the core area. Fill, decap and taps are left out of the cell count.
proc layout_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set um2 [expr {double($dbu) * $dbu}]
    set cells 0
    set cell_area 0
    set taps 0
    set tap_area 0
    set macros 0
    set macro_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $um2}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
        } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
            continue
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $um2}]
    set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    return [dict create cells $cells cell_area_um2 $cell_area taps $taps tap_area_um2 $tap_area \
        macros $macros macro_area_um2 $macro_area core_area_um2 $core_area utilization_pct $utilization]
}

proc write_figures {file figures} {
    set out [open $file w]
    dict for {key value} $figures {
        puts $out [format "%-18s %s" $key [expr {[string is integer $value] ? $value : [format %.2f $value]}]]
    }
    close $out
    puts [exec cat $file]
}
