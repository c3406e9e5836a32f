source flow/common/kit.tcl

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

if {$level eq "l1d_part"} {
    # utilization: the core cut to its lower half
    set core [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {([$core yMin] + [$core yMax]) / 2}]]
} else {
    # channel: the east column moved 3 um further east
    foreach name {u_part1 u_part3} {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 3 * $dbu}] $y
    }

    # notch: the die made a plain box
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}

# slvt: every second LVT cell swapped for its SLVT twin
read_lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [string match spare_* [$inst getName]]} continue
    if {[incr count] % 2} continue
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}

# spare_share: every group cut down to its tie-low cell
# spare_distance: every group west of the middle taken out whole
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_(\w+)$} [$inst getName] -> role]} continue
    if {$role ne "tie_low" || [lindex [$inst getLocation] 0] < $middle} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
        }
        odb::dbInst_destroy $inst
    }
}

write_db $::env(BAD_DB)
