# ---------------------------------------------------------------------------
# picture.tcl   Placed or routed picture of the partition
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] picture_common.tcl]

picture_read_layout

proc draw_picture {} {
    picture_base_controls

    if {$::env(PICTURE_STAGE) eq "routed"} {
        gui::set_display_controls "Nets/*" visible true
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        gui::set_display_controls "Shape Types/Routing/*" visible true
    } else {
        picture_highlight_cells 2
    }
    picture_highlight_macros 4
    picture_mark_pins yellow $::env(PICTURE_MARK_SIZE)
    picture_mark_spares magenta $::env(PICTURE_MARK_SIZE)

    save_image -resolution $::env(PICTURE_RESOLUTION) [file normalize $::env(PICTURE_PNG)]
}

# The image is drawn by the layout viewer, which runs offscreen.
gui::show draw_picture false
