# LEVEL
set level l1d_part
set level_vts {LVT RVT}
set level_macros {fakeram_256x64 fakeram7_64x28}
set level_sdc(func) {constraints/l1d_part.drive.sdc constraints/l1d_part.func.sdc}
set level_sdc(scan_shift) {constraints/l1d_part.drive.sdc constraints/l1d_part.scan_shift.sdc}

# FLOORPLAN
# The core margin is 1.08 um, so that rows and the M2 track pattern, which the kit lays out from the die
# origin on a 0.27 um pitch, stay in step. Macros stand on a 2.16 um grid, where the row pitch meets the
# M4 track pitch (0.048), so that their pins lie on M4 tracks.
# The outline is the planned die area's largest (19,200 um2): with 126 um of height the tree, repair and
# ECO cells took the final utilization to 55.9 % (run top_route_18), above the 53 % +/- 2 that holds.
set die_width 150.0
set die_height 128.0
set core_margin 1.08
set target_utilization 53.0
set utilization_tolerance 2.0
set macro_grid 2.16
set macro_halo 2.0

set data_pattern {^u_data([0-7])\.}   ;# macro m holds bits 63:0 (m even) or 127:64 (m odd) of way m / 2
set tag_pattern {^u_tag([0-3])\.}     ;# way
set data_channel 10.0
set tag_channel 10.0

set core_pin_span 60.0      ;# centred on the north edge
set link_pin_span 75.0      ;# from the west end of the south edge
set control_pin_span 6.0    ;# clock, reset and scan, at the east end of the link's span
set pin_layers {M5}     ;# one layer, so mirrored copies keep every pin on the top's tracks

set min_routing_layer M2
set max_routing_layer M6

# POWER GRID
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set tag_m5_strap {-width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3}
# The tag grid reaches 4 um into the 10 um channel between the tag pairs from each side, and drops vias
# to the channel's M2 rails (0.61 % of drop at the tags' clock buffer there, run l1d_part_route_5).
set tag_grid_halo {4.0 2.0 4.0 2.0}   ;# west, south, east and north

# PLACEMENT
set place_density 0.60
set port_buffer_cell BUFx2_ASAP7_75t_L
set scan_chains {clk {0 1}}   ;# clock port, then the scan_in and scan_out bits of its chains

# SPARES
# An 8 x 7 grid over the core has cells of 18.5 x 17.7 um, so no cell is more than 11.6 um from the
# centre of its own. One larger group stands by the bank arbiter, for the arbiter's respin.
set spare_grid {8 7}
set spare_near {u_bank_arb}
set spare_cells {
    flop0 SDFHx1_ASAP7_75t_L
    flop1 SDFHx1_ASAP7_75t_L
    nand0 NAND2xp5_ASAP7_75t_L
    nand1 NAND2xp5_ASAP7_75t_L
    nor0 NOR2xp33_ASAP7_75t_L
    nor1 NOR2xp33_ASAP7_75t_L
    inverter0 INVx1_ASAP7_75t_L
    inverter1 INVx1_ASAP7_75t_L
    andor0 AO22x1_ASAP7_75t_L
    andor1 AO22x1_ASAP7_75t_L
    buffer0 BUFx2_ASAP7_75t_L
    buffer1 BUFx2_ASAP7_75t_L
    tie_high TIEHIx1_ASAP7_75t_L
    tie_low TIELOx1_ASAP7_75t_L
}

# Respin (a) takes 4 flops and 52 gates on the partition of top_route_15 (18 AO22, 14 NAND2, 14 NOR2,
# 5 inverters and a buffer), 22 of them from the arbiter's group and the rest from the grid groups
# nearest their loads.
set spare_near_cells {
    flop0 SDFHx1_ASAP7_75t_L
    flop1 SDFHx1_ASAP7_75t_L
    flop2 SDFHx1_ASAP7_75t_L
    flop3 SDFHx1_ASAP7_75t_L
    nand0 NAND2xp5_ASAP7_75t_L
    nand1 NAND2xp5_ASAP7_75t_L
    nand2 NAND2xp5_ASAP7_75t_L
    nand3 NAND2xp5_ASAP7_75t_L
    nand4 NAND2xp5_ASAP7_75t_L
    nand5 NAND2xp5_ASAP7_75t_L
    nand6 NAND2xp5_ASAP7_75t_L
    nor0 NOR2xp33_ASAP7_75t_L
    nor1 NOR2xp33_ASAP7_75t_L
    nor2 NOR2xp33_ASAP7_75t_L
    nor3 NOR2xp33_ASAP7_75t_L
    nor4 NOR2xp33_ASAP7_75t_L
    nor5 NOR2xp33_ASAP7_75t_L
    nor6 NOR2xp33_ASAP7_75t_L
    nor7 NOR2xp33_ASAP7_75t_L
    nor8 NOR2xp33_ASAP7_75t_L
    nor9 NOR2xp33_ASAP7_75t_L
    nor10 NOR2xp33_ASAP7_75t_L
    nor11 NOR2xp33_ASAP7_75t_L
    inverter0 INVx1_ASAP7_75t_L
    inverter1 INVx1_ASAP7_75t_L
    inverter2 INVx1_ASAP7_75t_L
    inverter3 INVx1_ASAP7_75t_L
    inverter4 INVx1_ASAP7_75t_L
    inverter5 INVx1_ASAP7_75t_L
    inverter6 INVx1_ASAP7_75t_L
    inverter7 INVx1_ASAP7_75t_L
    inverter8 INVx1_ASAP7_75t_L
    inverter9 INVx1_ASAP7_75t_L
    andor0 AO22x1_ASAP7_75t_L
    andor1 AO22x1_ASAP7_75t_L
    andor2 AO22x1_ASAP7_75t_L
    andor3 AO22x1_ASAP7_75t_L
    andor4 AO22x1_ASAP7_75t_L
    andor5 AO22x1_ASAP7_75t_L
    andor6 AO22x1_ASAP7_75t_L
    andor7 AO22x1_ASAP7_75t_L
    andor8 AO22x1_ASAP7_75t_L
    andor9 AO22x1_ASAP7_75t_L
    andor10 AO22x1_ASAP7_75t_L
    andor11 AO22x1_ASAP7_75t_L
    andor12 AO22x1_ASAP7_75t_L
    buffer0 BUFx2_ASAP7_75t_L
    buffer1 BUFx2_ASAP7_75t_L
    tie_high TIEHIx1_ASAP7_75t_L
    tie_low TIELOx1_ASAP7_75t_L
}

# A second group stands by the store buffer, whose room and drain rules respin (a)'s DMA writes touch:
# the count of free entries, the DMA's room and the drain order of the DMA's entries.
set spare_store {u_store_buf}
set spare_store_cells {
    flop0 SDFHx1_ASAP7_75t_L
    flop1 SDFHx1_ASAP7_75t_L
    nand0 NAND2xp5_ASAP7_75t_L
    nand1 NAND2xp5_ASAP7_75t_L
    nand2 NAND2xp5_ASAP7_75t_L
    nand3 NAND2xp5_ASAP7_75t_L
    nand4 NAND2xp5_ASAP7_75t_L
    nand5 NAND2xp5_ASAP7_75t_L
    nor0 NOR2xp33_ASAP7_75t_L
    nor1 NOR2xp33_ASAP7_75t_L
    nor2 NOR2xp33_ASAP7_75t_L
    nor3 NOR2xp33_ASAP7_75t_L
    nor4 NOR2xp33_ASAP7_75t_L
    nor5 NOR2xp33_ASAP7_75t_L
    nor6 NOR2xp33_ASAP7_75t_L
    nor7 NOR2xp33_ASAP7_75t_L
    inverter0 INVx1_ASAP7_75t_L
    inverter1 INVx1_ASAP7_75t_L
    inverter2 INVx1_ASAP7_75t_L
    inverter3 INVx1_ASAP7_75t_L
    inverter4 INVx1_ASAP7_75t_L
    inverter5 INVx1_ASAP7_75t_L
    andor0 AO22x1_ASAP7_75t_L
    andor1 AO22x1_ASAP7_75t_L
    andor2 AO22x1_ASAP7_75t_L
    andor3 AO22x1_ASAP7_75t_L
    andor4 AO22x1_ASAP7_75t_L
    andor5 AO22x1_ASAP7_75t_L
    andor6 AO22x1_ASAP7_75t_L
    andor7 AO22x1_ASAP7_75t_L
    buffer0 BUFx2_ASAP7_75t_L
    buffer1 BUFx2_ASAP7_75t_L
    buffer2 BUFx2_ASAP7_75t_L
    buffer3 BUFx2_ASAP7_75t_L
    tie_high TIEHIx1_ASAP7_75t_L
    tie_low TIELOx1_ASAP7_75t_L
}

# The 10 um channels between facing data macros hold rows of about 6 um, so they get smaller groups of
# their own, 20 um apart.
set spare_channel_pitch 20.0
set spare_channel_width 12.0
set spare_channel_cells {
    flop0 SDFHx1_ASAP7_75t_L
    nand0 NAND2xp5_ASAP7_75t_L
    nor0 NOR2xp33_ASAP7_75t_L
    inverter0 INVx1_ASAP7_75t_L
    buffer0 BUFx2_ASAP7_75t_L
    tie_high TIEHIx1_ASAP7_75t_L
    tie_low TIELOx1_ASAP7_75t_L
}

# CLOCK TREE
# M5 carries the tree, so wires are estimated with its resistance, not the platform's blend.
set clock_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# Leaf clusters of at most 12 registers within 25 um keep the clock slew under the specification's 60 ps
# at the typical corner (67.7 ps on long leaf nets behind the store buffer's slot gates, run
# l1d_part_route_4, with the builder's defaults).
set clock_cluster_size 12
set clock_cluster_diameter 25
set branch_skew_limit 15    ;# ps between a branch's registers and the registers' mean, slow corner
set branch_move_leaves 1    ;# the core port's response registers came 73 ps after the mean (run l1d_part_route_5)
set macro_clock_pins {clk}
set macro_clock_lead 50     ;# ps ahead of the registers' mean, slow corner
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_groups {
    clk {
        way0 {^u_data[01]\.}
        way1 {^u_data[23]\.}
        way2 {^u_data[45]\.}
        way3 {^u_data[67]\.}
        tag {^u_tag}
    }
}
set balanced_clocks {clk}
set block_latency {}
# The tag macros and their M5 grid count as an area that a moved clock wire goes round, and no buffer of
# the register tree stands in the channel between the tag pairs (runs l1d_part_route_6 and 7).
set clock_move_macros {{^u_tag}}
proc clock_keepouts {} {
    global tag_pattern
    set west {}
    set east {}
    set south {}
    set north {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp $tag_pattern [$inst getName]]} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            lappend west [$box xMax]
        } else {
            lappend east [$box xMin]
        }
        lappend south [$box yMin]
        lappend north [$box yMax]
    }
    if {![llength $west] || ![llength $east]} {
        error "clock: the tag pairs were not found"
    }
    return [list [list [tcl::mathfunc::max {*}$west] [tcl::mathfunc::min {*}$south] [tcl::mathfunc::min {*}$east] \
        [tcl::mathfunc::max {*}$north]]]
}

# TIMING REPAIR
set setup_margin 10
set hold_margin 5
set hold_setup_margin 0    ;# ps of setup slack that hold repair leaves
set eco_hold_margin 6     ;# ps left on the routed partition, since flat timing reads hold inside it a few ps worse
# The partition's ECO routes the whole block again round the changed nets. Holding every untouched
# net took a round from 45 to about 15 minutes, but the router then left corner-spacing errors between
# new routes and held wires that sign-off finds (42 and 3 end-of-line errors on l1d_part_route_8, 43 on
# l1d_part_route_7), and routing the nets of each error again with the rest held still left 37 of 41.
set eco_held_route 0
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# GLOBAL ROUTE
# The cells' pins are reached on M2 and M3, so the global router leaves more of those layers' tracks to
# the detailed router (0.6 and 0.45) and less of the upper ones (0.2). With a flat 0.25 the detailed
# router took 30 to 45 minutes a pass and had not converged after two hours (run l1d_part_route_1);
# lower layers kept freer halved detailed routing on other kits.
set min_clock_routing_layer M4
set route_adjustments {M2 0.6 M3 0.45 M4 0.2 M5 0.2 M6 0.2}

# FILL
# Each threshold voltage has its own implant, so its cells are filled with fill cells of the same kind.
set fill_cells {}
foreach vt $level_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_[kit_vt_tag $vt]
    }
}
