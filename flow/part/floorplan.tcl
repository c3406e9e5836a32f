source flow/common/stage.tcl
source flow/part/settings.tcl

# NETLIST
kit_read_lefs $level_vts $level_macros
kit_read_libs SS $level_vts $level_macros
read_verilog $build/synth.v
link_design $level
stage_read_constraints func

# OUTLINE
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Lower-left corner and orientation in um. Every fakeram has its pins on the west edge in R0, so MY
# turns them to the east edge.
proc place_macro_at {inst x y orient} {
    global dbu
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# MACROS BY ROLE
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]   ;# the netlist escapes brackets in flattened names
    if {$master eq "fakeram_256x64" && [regexp $data_pattern $name -> index]} {
        set data([expr {$index / 2}],[expr {$index % 2 ? "hi" : "lo"}]) $inst
    } elseif {$master eq "fakeram7_64x28" && [regexp $tag_pattern $name -> way]} {
        set tag($way) $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "macro $name ($master) has no place in the floorplan"
    }
}
if {[array size data] != 8 || [array size tag] != 4} {
    error "found [array size data] data and [array size tag] tag macros, expected 8 and 4"
}

set data_width [expr {[[$data(0,lo) getMaster] getWidth] / double($dbu)}]
set data_height [expr {[[$data(0,lo) getMaster] getHeight] / double($dbu)}]
set tag_width [expr {[[$tag(0) getMaster] getWidth] / double($dbu)}]
set tag_height [expr {[[$tag(0) getMaster] getHeight] / double($dbu)}]

# DATA MACROS
# Ways 0 and 1 form the west block and ways 2 and 3 the east block, against the north edge of the core,
# the lower way of each to the south. A way's two macros face each other across the data channel, and
# its low half stands at the outer edge. The band below the blocks is left to the miss unit and the link.
# The two ways of a block stand one grid step apart. The lowest pin of a macro (rd_out[0]) lies 0.048 um
# above its edge, and beside an abutting macro no M4 wire can reach it without breaking the spacing to
# that macro's obstruction.
set site 0.054
set stack_gap $macro_grid
set block_width [expr {2 * $data_width + $data_channel}]
set block_south [snap_down [expr {$core_top - 2 * $data_height - $stack_gap}] $macro_grid]
set inner_offset [snap [expr {$data_width + $data_channel}] $site]
set block_west(0) $core_left
set block_west(1) [expr {$core_left + [snap_down [expr {$core_right - $core_left - $inner_offset - $data_width}] $site]}]

foreach way {0 1 2 3} {
    set side [expr {$way / 2}]
    set y [expr {$block_south + ($way % 2) * ($data_height + $stack_gap)}]
    set west_x $block_west($side)
    set east_x [expr {$block_west($side) + $inner_offset}]
    if {$side == 0} {
        place_macro_at $data($way,lo) $west_x $y MY
        place_macro_at $data($way,hi) $east_x $y R0
    } else {
        place_macro_at $data($way,hi) $west_x $y MY
        place_macro_at $data($way,lo) $east_x $y R0
    }
}

# TAG MACROS
# The tags stand in the middle as two pairs facing each other across the tag channel, ways 0 and 1 on
# the west, at the height of the data blocks' centre. The compare logic sits around the channel, and the
# arbiter, store buffer and response register between it and the core port.
set centre_x [expr {$die_width / 2}]
set tag_south [snap [expr {$block_south + $data_height - $tag_height}] $macro_grid]
set tag_west [snap [expr {$centre_x - $tag_channel / 2 - $tag_width}] $site]
set tag_east [snap [expr {$centre_x + $tag_channel / 2}] $site]
place_macro_at $tag(0) $tag_west $tag_south MY
place_macro_at $tag(1) $tag_west [expr {$tag_south + $tag_height + $stack_gap}] MY
place_macro_at $tag(2) $tag_east $tag_south R0
place_macro_at $tag(3) $tag_east [expr {$tag_south + $tag_height + $stack_gap}] R0

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set core_ports [port_names {core_*}]
set control_ports [port_names {clk rst_n scan_*}]
set link_ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $core_ports && $name ni $control_ports} {
        lappend link_ports $name
    }
}

set core_from [expr {$centre_x - $core_pin_span / 2}]
set core_to [expr {$centre_x + $core_pin_span / 2}]
set link_to [expr {$link_pin_span - $control_pin_span}]
set_io_pin_constraint -pin_names $core_ports -region top:$core_from-$core_to
set_io_pin_constraint -pin_names $link_ports -region bottom:0-$link_to
set_io_pin_constraint -pin_names $control_ports -region bottom:$link_to-$link_pin_span
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

stage_save 2_floorplan
