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
set die_width 150.0
set die_height 126.0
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

# PLACEMENT
set place_density 0.60
set scan_chains {clk {0 1}}   ;# clock port, then the scan_in and scan_out bits of its chains

# SPARES
# An 8 x 7 grid over the core has cells of 18.5 x 17.7 um, so no cell is more than 11.6 um from the
# centre of its own. One group more stands by the bank arbiter, for the arbiter's respin.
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
