# ---------------------------------------------------------------------------
# picture.tcl   Placed or routed picture of the cluster top
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts picture_common.tcl]

picture_read_layout
picture_drop_supply_mesh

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

    # partition names
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $scale)}]
        set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $scale)}]
        add_label -position [list $x $y] -color white -size $::env(PICTURE_LABEL_SIZE) [$inst getName]
    }

    save_image -resolution $::env(PICTURE_RESOLUTION) [file normalize $::env(PICTURE_PNG)]
}

# The image is drawn by the layout viewer, which runs offscreen.
gui::show draw_picture false
