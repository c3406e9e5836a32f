# LEVEL
set level l1d_top
set level_vts {LVT RVT}
set level_macros {fakeregfile_128x64}
set level_sdc(func) {constraints/l1d_top.func.sdc}
set level_sdc(scan_shift) {constraints/l1d_top.scan_shift.sdc}
set abstract_dir [expr {[info exists ::env(TOP_ABSTRACT_DIR)] ? $::env(TOP_ABSTRACT_DIR) : "$build/abstract"}]

# FLOORPLAN
# The box is derived from the partition's outline. The channel is the specification's maximum and
# shrinks to the site and track grids.
set channel 12.0
set margin 10.0             ;# north and south of the partitions, for the core ports' buffers
set strip 40.0              ;# beside the notch, one east link each
set notch_height 100.0
set spine_west 82.0         ;# spine west of the notch
set victim_west 30.0        ;# west edge of the victim buffer's macros
set victim_channel 10.0     ;# between the two columns of register files

# A mirrored copy keeps its pins on the top's tracks on one vertical layer only, so every partition
# pin must be on M5. Pins on other layers are reported.
set part_pin_layer M5

set part_orient(u_part0) R0
set part_orient(u_part1) MY
set part_orient(u_part2) MX
set part_orient(u_part3) R180

set min_routing_layer M2
set max_routing_layer M7
set strip_m2_adjustment 0.9   ;# share of M2 held back in the strips beside the notch

# POWER GRID
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0}
set bump_strap {-width 1.6 -spacing 18.4 -pitch 40.0 -offset 10.0}   ;# M8 and M9, one bump pitch
set victim_m5_strap {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0}

# PLACEMENT
set place_density 0.60
set scan_chains {clk {8 9 10} clk_cfg {11}}   ;# clock port, then the scan_in and scan_out bits of its chains

# SPARES
# Every region of rows gets a grid of groups whose cells are at most 21.2 um on a side, so no cell is
# more than 15 um from a group. The pitch shrinks further until the groups make up the share of the
# cell area at global placement. Repair adds about a quarter to that area, so 4.5 % there leaves
# about 3.5 % in the placed top. The spine west of the notch holds full groups, and the margins, the
# channel and the strips, which carry only buffers and repeaters, hold small ones.
set spare_pitch 21.2
set spare_share 4.5
set spare_full_cells {
    flop0 SDFHx1_ASAP7_75t_L
    nand0 NAND2xp5_ASAP7_75t_L
    nor0 NOR2xp33_ASAP7_75t_L
    inverter0 INVx1_ASAP7_75t_L
    andor0 AO22x1_ASAP7_75t_L
    buffer0 BUFx2_ASAP7_75t_L
    tie_high TIEHIx1_ASAP7_75t_L
    tie_low TIELOx1_ASAP7_75t_L
}
set spare_small_cells {
    flop0 SDFHx1_ASAP7_75t_L
    nand0 NAND2xp5_ASAP7_75t_L
    nor0 NOR2xp33_ASAP7_75t_L
    tie_high TIEHIx1_ASAP7_75t_L
    tie_low TIELOx1_ASAP7_75t_L
}
set spare_near {u_victim_buf.free_count}   ;# one more full group there, for the victim buffer's respin
