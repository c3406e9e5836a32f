source flow/common/stage.tcl
source flow/part/settings.tcl
source flow/common/pdn_vias.tcl

stage_open 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# STANDARD CELL GRID
# The M6 straps are the partition's supply pins, which the top joins from M7.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap -starts_with POWER
add_pdn_stripe -grid core -layer M6 {*}$m6_strap -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The kit's SRAMs have their supply pins as M4 bars across their whole width, and obstruct M1 to M4 only.
# The core grid's M5 straps run over the data macros, and their grid drops vias from every strap to
# every bar. A tag macro draws about half a data macro's current from a seventh of its area, which
# three straps and one M6 crossing could not carry (1.45 % of drop in run l1d_part_route_4), so the
# tag macros get wide M5 straps of their own at a fifth of the core pitch. Halving the M6 pitch as well
# took the data macros' write data round the macros at global route (a 55 fF net into a data macro).
# The cells in the channel between the tag pairs, the tags' clock buffer among them, then had the worst
# drop (0.61 %, run l1d_part_route_5): the tag grid reaches into that channel and feeds its rails.
define_pdn_grid -name tags -macro -cells fakeram7_64x28 -halo $tag_grid_halo
add_pdn_stripe -grid tags -layer M5 {*}$tag_m5_strap -snap_to_grid
add_pdn_connect -grid tags -layers {M2 M5}
# One row of wide cuts a crossing: the tag macros' supply bars are 96 nm tall, and two rows need an
# M4 box of 104 nm or more, which would reach past the bar. pdn_odd_m4_vias then gives the via an M4
# box of 72 nm (rule M4.W.3; run top_route_8 found 206 such markers in the top's deck run).
add_pdn_connect -grid tags -layers {M4 M5} -max_rows 1
add_pdn_connect -grid tags -layers {M5 M6}

define_pdn_grid -name data -macro -cells fakeram_256x64 -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid data -layers {M4 M5}

pdngen
pdn_odd_m4_vias

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

stage_save 3_pdn
