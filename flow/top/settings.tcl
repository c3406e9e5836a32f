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
# Above M6 the grid carries four partitions of about 105 mA each. With M7 pairs at 10.8 um and M8 and
# M9 pairs at one bump pitch (40 um), the drop at top_route_5 was 6.76 % on VDD, nearly all of it on the
# way down to the partitions' M6 pin straps. M7 pairs at 5.4 um, M8 pairs at 5.2 um (1.0 um inside and
# between the pairs, the deck's M8.S.8 spacing for wide metal) and M9 pairs at 20 um measured 1.26 % on
# VDD and 0.82 % on VSS on top_route_5's routed database (run top_route_5, IR section).
set m7_strap {-width 0.544 -spacing 0.48 -pitch 5.4 -offset 4.0}
set m8_strap {-width 1.6 -spacing 1.0 -pitch 5.2 -offset 10.0}
set m9_strap {-width 1.6 -spacing 8.4 -pitch 20.0 -offset 10.0}
set victim_m5_strap {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0}

# PLACEMENT
set place_density 0.60
set port_buffer_cell BUFx2_ASAP7_75t_L
set scan_chains {clk {8 9 10} clk_cfg {11}}   ;# clock port, then the scan_in and scan_out bits of its chains

# SPARES
# Every region of rows gets a grid of groups whose cells are at most 21.2 um on a side, so no cell is
# more than 15 um from a group. The pitch shrinks further until the groups make up the share of the
# cell area at global placement. Repair adds about a quarter to that area, so 4.5 % there leaves
# about 3.5 % in the placed top. The spine west of the notch holds full groups, and the margins, the
# channel and the strips, which carry only buffers and repeaters, hold small ones without a flop: a
# spare flop there had no clock leaf within 200 um, and its scan net ran through a partition.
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
    nand0 NAND2xp5_ASAP7_75t_L
    nor0 NOR2xp33_ASAP7_75t_L
    tie_high TIEHIx1_ASAP7_75t_L
    tie_low TIELOx1_ASAP7_75t_L
}
set spare_channel_pitch 20.0
set spare_channel_width 12.0
set spare_near {u_victim_buf.free_count}   ;# one more full group there, for the victim buffer's respin

# CLOCK TREE
# The register files hang on their own buffer beside the victim buffer. The partitions stay on the tree,
# which reads their internal latency from their view. clk_cfg, whose tree is far smaller, is delayed
# until its registers meet the clk registers, since values pass between the two every cycle.
set level_blocks {l1d_part}
set clock_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# Leaf clusters of at most 12 registers within 25 um keep the clock slew under the specification's 60 ps
# at the typical corner (67.7 ps on long leaf nets behind the store buffer's slot gates, run
# l1d_part_route_4, with the builder's defaults).
set clock_cluster_size 12
set clock_cluster_diameter 25
set branch_skew_limit 15    ;# ps between a branch's registers and the registers' mean, slow corner
set branch_move_leaves 1    ;# a subtree of the spine's west region came 100 ps late (run top_route_3)
set macro_clock_pins {wclk rclk}
set macro_clock_lead 50     ;# ps ahead of the registers' mean, slow corner
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_groups {
    clk {
        victim {^u_victim_buf}
    }
}
set balanced_clocks {clk clk_cfg}
set balance_buffer BUFx4_ASAP7_75t_L
# The tree aims the partitions' registers block_clock_lag ps after the top's register mean, from which
# the core ports' input budget counts, by balancing against a view latency that much shorter; the
# block reports give arrivals against that aim. On top_route_12 u_part0's registers came 24 ps before
# the mean and its input core_req_valid missed setup by 30.5 ps at sign-off. On top_route_14, aimed 15
# ps late, they came 3.4 ps early at the final stage: the partition's final view has 14.4 ps less
# latency than its global-route view, against which the tree is built, and the top's mean rose 15 ps
# from the tree's estimate to the extracted database. core_req_valid then missed by 19.0 ps, while the
# paths that the partitions launch into top logic kept 45 ps or more (u_part1, 17 ps late).
set block_clock_lag 40
set block_latency [dict create l1d_part [dict create \
    slow [expr {[string trim [read [open $abstract_dir/l1d_part_slow_latency.txt]]] - $block_clock_lag}] \
    fast [string trim [read [open $abstract_dir/l1d_part_fast_latency.txt]]]]]

# TIMING REPAIR
set setup_margin 10
set hold_margin 5
# Setup slack, in ps, that hold repair leaves before routing: three delay cells put on dma_wvalid at the
# tree stage left it -77.9 ps once routed, 56 to 78 ps worse than the estimate (run top_route_5). The
# ECO repairs the rest of hold on routed parasitics.
set hold_setup_margin 80
# Hold that the ECO leaves on the routed top, which the new nets' estimates overstate: a margin of 0
# left -4.15 ps at the fast corner once the first round's changes were routed (top_route_7), and 5 ps
# left -8.37 ps after the second round (top_route_8).
set eco_hold_margin 10
# Setup slack that the ECO asks for: repaired to 0 ps on the extracted database, the third round's
# new strip nets into u_part3 came out at -6.2 ps once routed (top_route_8).
set eco_setup_margin 5
# The top's ECO rounds hold every net that they do not touch: routing the whole die again takes about
# as long as its first routing (2 hours 31 minutes on top_route_6), against 54 minutes held. In
# top_route_8 the whole die's routing in the last round stopped in its third pass, after 2 hours 15
# minutes, on DRT-1231 (a flop's D pin without an access point, where pin access had found none
# missing), so every round holds. Held routing leaves spacing errors against the held wires, since the
# router does not test them as it tests routed wires (top_route_7: 74 corner-spacing, 9 end-of-line,
# 15 shorts), and shorts where a held wire crosses a cell that the round placed; nets with a wire over
# such a cell are routed again (flow/common/held_route.tcl). ECO_HELD_ROUTE=0 routes the whole die.
set eco_held_route 1
if {[info exists ::env(ECO_HELD_ROUTE)]} {
    set eco_held_route $::env(ECO_HELD_ROUTE)
}
# Edges into the partitions' input pins that the ECO buffers (flow/common/eco.tcl).
set eco_block_input_slew_ps 150.0
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# GLOBAL ROUTE
set min_clock_routing_layer M4
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# FILL
# Each threshold voltage has its own implant, so its cells are filled with fill cells of the same kind.
set fill_cells {}
foreach vt $level_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_[kit_vt_tag $vt]
    }
}
