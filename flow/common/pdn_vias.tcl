# The kit's SRAM supply bars are 96 nm tall on M4, an even multiple of M4's minimum width, which the
# deck's rule M4.W.3 forbids as a vertical width on M4. The macro GDS carries no bar, so the generated
# M4-M5 via's own M4 box is the only M4 there. Each such via gets a copy whose M4 box is three times
# the minimum width, centred, and every via of the grid is replaced by its copy. The check at the end
# fails the stage if any M4 box of an even multiple is left.
proc pdn_odd_m4_vias {} {
    set block [ord::get_db_block]
    set wmin [[[ord::get_db_tech] findLayer M4] getWidth]
    set half [expr {3 * $wmin / 2}]
    set enclosure 11
    set copies [dict create]
    foreach via [$block getVias] {
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] ne "M4"} continue
            set h [expr {[$box yMax] - [$box yMin]}]
            if {$h % (2 * $wmin) != 0} continue
            set copy [odb::dbVia_create $block "[$via getName]_m4odd"]
            foreach b [$via getBoxes] {
                set layer [$b getTechLayer]
                set y0 [$b yMin]; set y1 [$b yMax]
                if {[$layer getName] eq "M4"} { set y0 [expr {-$half}]; set y1 $half }
                if {[$layer getType] eq "CUT" && ($y0 < -$half + $enclosure || $y1 > $half - $enclosure)} {
                    error "pdn: a cut of [$via getName] ($y0 to $y1) does not fit an M4 box of [expr {2 * $half}] nm"
                }
                odb::dbBox_create $copy $layer [$b xMin] $y0 [$b xMax] $y1
            }
            dict set copies [$via getName] $copy
        }
    }
    set replaced 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
                set name [[$sbox getBlockVia] getName]
                if {![dict exists $copies $name]} continue
                set xy [$sbox getViaXY]
                set type [$sbox getWireShapeType]
                odb::dbSBox_destroy $sbox
                odb::dbSBox_create $swire [dict get $copies $name] [lindex $xy 0] [lindex $xy 1] $type
                incr replaced
            }
        }
    }
    set left 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
                foreach b [[$sbox getBlockVia] getBoxes] {
                    if {[[$b getTechLayer] getName] eq "M4" && ([$b yMax] - [$b yMin]) % (2 * $wmin) == 0} { incr left }
                }
            }
        }
    }
    puts "pdn: $replaced vias given an M4 box of [expr {2 * $half}] nm ([dict size $copies] via types); $left even-multiple M4 boxes left"
    if {$left > 0} { error "pdn: $left supply vias keep an M4 box of an even multiple of the minimum width" }
    return $replaced
}
