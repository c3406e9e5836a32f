# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# KIT MACROS
# The kit's SRAMs and register files have a typical view only, so they carry 10 % on their arcs in place of 5 %.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fake*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fake*]
