read_db $::env(FLOW_BUILD)/4_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# orientation: the low half of way 0 turned to face the west edge
set macro [$block findInst u_data0.u_macro]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y

# pin_side: a core port pin moved to the south edge
place_pin -pin_name core_req_valid -layer M5 -location {100 0} -pin_size {0.024 0.5}

# keep_out: a cell moved next to a tag macro's pins
set tag [[$block findInst u_tag2.u_macro] getBBox]
set cell [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^u_lookup}] 0]
[$block findInst $cell] setLocation [expr {[$tag xMin] - round(0.5 * $dbu)}] [$tag yMin]

# utilization: the core cut to its lower half
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {([$core yMin] + [$core yMax]) / 2}]]

# chain: one flop taken off its chain
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

# layer: a supply strap on M7, above the partition's top layer
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer M7] 0 0 [expr {10 * $dbu}] [expr {$dbu}] STRIPE

write_db $::env(FLOW_BUILD)/bad_floorplan.odb
