source flow/common/stage.tcl
source $::env(FLOW_SETTINGS)

# HAND-OFF FILES OF A FINAL DATABASE
# The DEF and the netlist without fill, for a final database that a stage other than the final one
# wrote (respin (b), after its corner-spacing repair).
read_db $build/8_final.odb
write_def $build/8_final.def
write_verilog -remove_cells $fill_cells $build/8_final.v
puts "write_final: $build/8_final.def and $build/8_final.v"
