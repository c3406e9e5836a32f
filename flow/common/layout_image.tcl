read_db $::env(LAYOUT_DB)
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    set resolution 0.1
    if {[info exists ::env(LAYOUT_RESOLUTION)]} {
        set resolution $::env(LAYOUT_RESOLUTION)
    }
    # A window of the die (x0 y0 x1 y1 in um), so that standard cells show at a readable scale.
    set area {}
    if {[info exists ::env(LAYOUT_AREA)]} {
        set area [list -area $::env(LAYOUT_AREA)]
    }
    save_image {*}$area -resolution $resolution $::env(LAYOUT_IMAGE)
} false
