read_db $::env(SIM_DB)
set block [ord::get_db_block]
set level [$block getName]
set out_dir $::env(SIM_DIR)
file mkdir $out_dir

# NETLIST
set physical {}
foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        dict set physical [[$inst getMaster] getName] 1
    }
}

# Verilog keeps instances and nets in one name space, the database does not.
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        puts "note: instance [$inst getName] is written as [$inst getName]_cell, since a net has its name"
        $inst rename [$inst getName]_cell
    }
}
write_verilog -remove_cells [dict keys $physical] $out_dir/$level.v
