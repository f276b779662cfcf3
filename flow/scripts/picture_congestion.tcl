# ---------------------------------------------------------------------------
# picture_congestion.tcl   RUDY wire density over a routed layout
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] picture_common.tcl]

picture_read_layout
if {[info exists ::env(PICTURE_DROP_SUPPLY)]} {
    picture_drop_supply_mesh
}

# RUDY spreads each net's wire length over its bounding box, so the map
# needs placement only and no global route guides.
proc draw_picture {} {
    picture_base_controls
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_heatmap RUDY ShowLegend 1

    save_image -resolution $::env(PICTURE_RESOLUTION) [file normalize $::env(PICTURE_PNG)]
}

gui::show draw_picture false
