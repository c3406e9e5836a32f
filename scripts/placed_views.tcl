source flow/common/kit.tcl
set_thread_count 4

# DATABASE
# The views go where a sign-off run keeps its own, so that the flat timing reads either.
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set out $::env(VIEWS_DIR)
file mkdir $out/layout $out/parasitics

set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock] && [$master getName] ne "l1d_part"} { lappend macros [$master getName] }
    }
}
kit_read_libs SS {LVT RVT SLVT} $macros

# NETLIST
# Taps and end caps have no signal pin and no Liberty view, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/layout/final.v

# PARASITICS
# Placement estimates stand in for extraction. The kit has one set of layer RC values, so the slow
# and fast files are the same.
source $kit_dir/setRC.tcl
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
puts "views: [$block getName] written to $out"
