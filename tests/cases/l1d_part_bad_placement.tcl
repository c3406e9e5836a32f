read_db $::env(FLOW_BUILD)/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc move {name dx dy} {
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}

# overlap: tag 1 moved onto tag 0
set tag0 [$block findInst u_tag0.u_macro]
set tag1 [$block findInst u_tag1.u_macro]
$tag1 setPlacementStatus PLACED
$tag1 setLocation {*}[$tag0 getLocation]

# outside: the east block's outer macro pushed past the die
move u_data6.u_macro [expr {5 * $dbu}] 0

# grid: a macro moved by 10 nm, off the M4 tracks
move u_data4.u_macro 0 10

# blockage: a placement blockage laid over a macro
set box [[$block findInst u_data3.u_macro] getBBox]
odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]

# unconstrained: one flop cut from its clock
foreach inst [$block getInsts] {
    if {[string match u_miss.state* [$inst getName]]} {
        [$inst findITerm CLK] disconnect
        break
    }
}

# supply: one cell taken off VDD
foreach inst [$block getInsts] {
    if {[string match u_lookup* [$inst getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

write_db $::env(FLOW_BUILD)/bad_placement.odb
