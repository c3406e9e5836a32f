source flow/common/stage.tcl
source flow/top/settings.tcl

read_db $build/2_floorplan.odb

# SUPPLY NETS
set_voltage_domain -power VDD -ground VSS

# TOP GRID
# Rails and the M5 and M6 straps feed the top's own rows. M7 runs over everything and joins the
# partitions' M6 straps. M8 and M9 form the mesh under the bumps, and M9 is the supply pin layer.
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 {*}$m5_strap -starts_with POWER
add_pdn_stripe -grid top -layer M6 {*}$m6_strap -starts_with POWER
add_pdn_stripe -grid top -layer M7 {*}$m7_strap -starts_with POWER
add_pdn_stripe -grid top -layer M8 {*}$m8_strap -starts_with POWER
add_pdn_stripe -grid top -layer M9 {*}$m9_strap -starts_with POWER

# The default cut arrays break the deck's via spacing above M6. These pitches keep 45 nm between
# V6 cuts and clear the V8 rule.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# A partition's supply pins are its M6 straps, which the top's M7 straps cross.
define_pdn_grid -name partitions -macro -cells l1d_part -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# VICTIM BUFFER
# The register files' supply pins are M4 bars across their width. M5 straps at a finer pitch over each
# macro take every bar up to the M6 straps.
define_pdn_grid -name victim -macro -cells $level_macros -halo {1 1 1 1}
add_pdn_stripe -grid victim -layer M5 {*}$victim_m5_strap -starts_with POWER
add_pdn_connect -grid victim -layers {M4 M5}
add_pdn_connect -grid victim -layers {M5 M6}

pdngen

# The platform gives M8 and M9 no resistance, and a drop analysis then stops (PSM-0021). The values are
# those of the kit's extraction rules, and the database keeps them for later stages.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

stage_save 3_pdn
