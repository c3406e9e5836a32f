# Test case for the partition grid's own check (pdn_odd_m4_vias in flow/common/pdn_vias.tcl).
# The grid stage runs as written, with its via replacement disabled: the shape edits that the repair
# makes become no-ops, so the grid keeps the tag macros' M4-M5 vias with their 96 nm M4 box, which the
# deck's rule M4.W.3 forbids. The stage's check must then stop the stage before it saves a database.
# Run with FLOW_BUILD at a scratch folder that holds the partition's 2_floorplan.odb (mk/flow_part.mk,
# target part-pdn-bad).
rename odb::dbSBox_destroy odb_dbSBox_destroy_kept
rename odb::dbSBox_create odb_dbSBox_create_kept
proc odb::dbSBox_destroy {args} {}
proc odb::dbSBox_create {args} {}
source flow/part/pdn.tcl
