source flow/common/stage.tcl
source flow/top/settings.tcl

# NETLIST
kit_read_lefs $level_vts $level_macros
read_lef $abstract_dir/l1d_part.lef
read_verilog $build/synth.v
link_design $level
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The box follows from the partition's outline, the channel between the columns, the port margins
# and the spine. The notch sits at the middle of the east edge, inside the spine, and the two strips
# beside it carry the east links west.
set part_master [[ord::get_db] findMaster l1d_part]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

# Rows end on a whole site, so the width is rounded down to the site grid and the channel gives up the rest.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        set site_width [expr {[$site getWidth] / double($dbu)}]
        set row_height [expr {[$site getHeight] / double($dbu)}]
    }
}
set die_width [expr {floor((2 * $part_width + $channel) / $site_width) * $site_width}]
set channel [expr {$die_width - 2 * $part_width}]
set spine_bottom [expr {$margin + $part_height}]
set spine_top [expr {$spine_bottom + 2 * $strip + $notch_height}]
set die_height [expr {$spine_top + $part_height + $margin}]
set notch_bottom [expr {$spine_bottom + $strip}]
set notch_top [expr {$notch_bottom + $notch_height}]

# OpenROAD takes a rectilinear die and cuts the rows to it, so the notch is left out of the die itself.
set outline [list 0 0 $die_width 0 $die_width $notch_bottom $spine_west $notch_bottom \
                 $spine_west $notch_top $die_width $notch_top $die_width $die_height 0 $die_height]
# The core leaves out one row at the north and south edges, where the rails' vias would cross the die.
set core_bottom $row_height
set core_top [expr {floor($die_height / $row_height - 1) * $row_height}]
set core_outline [list 0 $core_bottom $die_width $core_bottom $die_width $notch_bottom $spine_west $notch_bottom \
                      $spine_west $notch_top $die_width $notch_top $die_width $core_top 0 $core_top]
initialize_floorplan -die_area $outline -core_area $core_outline -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# The global router works on the bounding box, so every layer is also blocked over the notch.
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($spine_west * $dbu)}] [expr {round($notch_bottom * $dbu)}] \
        [expr {round($die_width * $dbu)}] [expr {round($notch_top * $dbu)}]
}

# MACRO ALIGNMENT
# A mirrored macro keeps its pins on the top's tracks only at some origins. Starting from the wanted
# corner and moving in the given direction, this finds the first origin at which one pin of every
# pin layer lands on a track of that layer. Note that no such origin exists for a mirrored copy
# whose pins use both M3 and M5. Mirroring keeps both on track only where twice their track offsets
# agree modulo 12 nm, and the kit's offsets of 9 and 12 nm do not.
proc on_track_origin {master orient x y step_x step_y {layers {}}} {
    global block dbu
    set width [$master getWidth]
    set height [$master getHeight]
    set rules {}
    set seen {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] in $seen} continue
                if {[llength $layers] && [$layer getName] ni $layers} continue
                lappend seen [$layer getName]
                set grid [$block findTrackGrid $layer]
                if {[$layer getDirection] eq "VERTICAL"} {
                    set local [expr {([$box xMin] + [$box xMax]) / 2}]
                    if {$orient in {MY R180}} { set local [expr {$width - $local}] }
                    lassign [$grid getGridPatternX 0] origin count pitch
                    lappend rules x $local $origin $pitch
                } else {
                    set local [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {$orient in {MX R180}} { set local [expr {$height - $local}] }
                    lassign [$grid getGridPatternY 0] origin count pitch
                    lappend rules y $local $origin $pitch
                }
            }
        }
    }
    set found {}
    foreach axis {x y} start [list $x $y] step [list $step_x $step_y] {
        set position [expr {round($start * $dbu)}]
        for {set tries 0} {$tries < 10000} {incr tries} {
            set aligned 1
            foreach {rule_axis local origin pitch} $rules {
                if {$rule_axis eq $axis && ($position + $local - $origin) % $pitch != 0} { set aligned 0 }
            }
            if {$aligned} break
            incr position $step
        }
        if {!$aligned} {
            error "no origin puts every pin of [$master getName] $orient on the tracks of its layer ($seen)"
        }
        lappend found [expr {$position / double($dbu)}]
    }
    return $found
}

# Lower-left corner in um. place_macro would refuse a mirrored partition whose pins are not all on
# track, so the macros are placed in the database, at origins that on_track_origin has checked.
proc place_at {inst x y orient} {
    global dbu
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# PARTITIONS
# Mirrored pairs put every core port on the outer edge and every link on the spine.
set part_x(u_part0) 0.0
set part_y(u_part0) [expr {$spine_top}]
set part_x(u_part1) [expr {$part_width + $channel}]
set part_y(u_part1) [expr {$spine_top}]
set part_x(u_part2) 0.0
set part_y(u_part2) $margin
set part_x(u_part3) [expr {$part_width + $channel}]
set part_y(u_part3) $margin

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "l1d_part"} { lappend partitions [$inst getName] }
}
if {[lsort $partitions] ne {u_part0 u_part1 u_part2 u_part3}} {
    error "expected partitions u_part0 to u_part3, found: $partitions"
}
# The east column moves west, narrowing the channel, until its pins land on the tracks.
foreach name $partitions {
    set step_x [expr {$part_x($name) > 0 ? -1 : 1}]
    set step_y [expr {$part_y($name) > $margin ? 1 : -1}]
    set origin [on_track_origin $part_master $part_orient($name) $part_x($name) $part_y($name) \
                    $step_x $step_y $part_pin_layer]
    place_at [$block findInst $name] {*}$origin $part_orient($name)
}

# Pins on any other layer are counted where they miss the top's tracks.
set off_track [dict create]
foreach name $partitions {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set box [$iterm getBBox]
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "VERTICAL"} {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            lassign [$grid getGridPatternX 0] origin count pitch
        } else {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            lassign [$grid getGridPatternY 0] origin count pitch
        }
        if {($centre - $origin) % $pitch != 0} { dict incr off_track "$name [$layer getName]" }
    }
}
dict for {key count} $off_track {
    puts "WARNING: $count pins of [lindex $key 0] on [lindex $key 1] are off the top's tracks"
}

# VICTIM BUFFER
# The four register files stand as two pairs in the middle of the spine's west part. The west column is
# mirrored so that the pins of each pair face the 10 um channel between them.
set victim {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend victim [$inst getName] }
}
set victim [lsort -dictionary $victim]
if {[llength $victim] != 4} { error "expected four victim-buffer macros, found: $victim" }
set rf_master [[ord::get_db] findMaster fakeregfile_128x64]
set rf_width [expr {[$rf_master getWidth] / double($dbu)}]
set rf_height [expr {[$rf_master getHeight] / double($dbu)}]
set rf_bottom [expr {($spine_bottom + $spine_top) / 2 - $rf_height}]
foreach name $victim column {0 0 1 1} row {0 1 0 1} {
    set x [expr {$victim_west + $column * ($rf_width + $victim_channel)}]
    set y [expr {$rf_bottom + $row * $rf_height}]
    set orient [expr {$column == 0 ? "MY" : "R0"}]
    place_at [$block findInst $name] {*}[on_track_origin $rf_master $orient $x $y 1 1] $orient
}

# ROWS AND TAPS
# The top places the partitions' tap master, so that the n-wells inside the partitions and those of the
# top are tied by taps of one master.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1 -halo_width_y 1

# PINS
# Each group of ports is spread over its edge segment, alternating between two layers of the edge's
# direction, in the order given.
# A pin's centre is put on the nearest track of its layer. Off its track, a pin as small as these can't
# be reached by the detailed router (DRT-0255 on the DMA pins in run top_route_2).
proc track_position {layer position} {
    global block tech dbu
    set tracks [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
    set index [lsearch -sorted -integer -bisect $tracks [expr {round($position * $dbu)}]]
    set index [expr {max(0, min($index, [llength $tracks] - 2))}]
    set low [lindex $tracks $index]
    set high [lindex $tracks [expr {$index + 1}]]
    set nearest [expr {$position * $dbu - $low < $high - $position * $dbu ? $low : $high}]
    return [expr {$nearest / double($dbu)}]
}

proc spread_pins {names edge from to layers} {
    global tech dbu spine_west
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set position [track_position $layer [expr {$from + ($index + 0.5) * $step}]]
        switch $edge {
            west  { place_pin -pin_name $name -layer $layer -location [list 0 $position] -force_to_die_boundary }
            notch {
                # The pin must lie west of the notch edge, inside the die, so its centre is set back by
                # half the shortest length that meets the layer's minimum area.
                set tech_layer [$tech findLayer $layer]
                set width [$tech_layer getWidth]
                set length [expr {2 * int(ceil([$tech_layer getArea] * $dbu * $dbu / $width / 2.0))}]
                set x [expr {$spine_west - $length / 2.0 / $dbu}]
                place_pin -pin_name $name -layer $layer -location [list $x $position] \
                    -pin_size [list [expr {$length / double($dbu)}] [expr {$width / double($dbu)}]]
            }
        }
        incr index
    }
}

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    return [lsort -dictionary $names]
}

# Core ports stand on the outer edge straight above or below the partition pin that they feed, on M5,
# with one free track between neighbours. Pins keep the partition's order along the edge.
set m5_pitch 0.048
foreach core {0 1 2 3} {
    set inst [$block findInst u_part$core]
    set edge_y [expr {$core < 2 ? $die_height : 0.0}]
    set ordered {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match core_* $pin]} continue
        set box [$iterm getBBox]
        lappend ordered [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] core${core}_[string range $pin 5 end]]
    }
    set last -1.0
    foreach entry [lsort -real -index 0 $ordered] {
        lassign $entry x name
        set x [expr {max($x, $last + 2 * $m5_pitch)}]
        set x [expr {round($x / $m5_pitch) * $m5_pitch}]
        place_pin -pin_name $name -layer M5 -location [list $x $edge_y] -force_to_die_boundary
        set last $x
    }
}

# The west edge carries only the spine, north to south: AXI4-Lite, clocks, resets and scan, then the
# L2 master. The DMA slave stays on the notch's west edge.
set west_pins [concat [port_names cfg_*] \
                   {clk clk_cfg rst_n rst_cfg_n scan_en} [port_names scan_in*] [port_names scan_out*] \
                   [port_names l2_*]]
spread_pins [lreverse $west_pins] west [expr {$spine_bottom + 2}] [expr {$spine_top - 2}] {M4 M6}
spread_pins [port_names dma_*] notch [expr {$notch_bottom + 2}] [expr {$notch_top - 2}] {M4 M6}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

stage_save 2_floorplan
