source flow/part/settings.tcl
lappend level_sdc(func) tests/cases/l1d_part_bad_constraints.sdc
