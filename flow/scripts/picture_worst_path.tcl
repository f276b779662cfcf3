# ---------------------------------------------------------------------------
# picture_worst_path.tcl   Worst setup path drawn on a routed layout
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] picture_common.tcl]

foreach lib $::env(PICTURE_LIBS) {
    read_liberty $lib
}
picture_read_layout
if {[info exists ::env(PICTURE_DROP_SUPPLY)]} {
    picture_drop_supply_mesh
}

# The layout holds its clock tree, so the constraints take the clock
# arrival at the ports from the tree's sinks.
set ::clock_tree_built 1
read_sdc $::env(PICTURE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PICTURE_SPEF)

report_checks -path_delay max -fields {fanout cap slew} -digits 1

# Location in microns of a path pin, a die pin or a cell pin.
proc pin_location {pin} {
    set block [ord::get_db_block]
    if {[get_property $pin is_port]} {
        set box [[[$block findBTerm [get_full_name $pin]] getBPins] getBBox]
    } else {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    }
    set scale [expr {2.0 * [$block getDbUnitsPerMicron]}]
    return [list [expr {([$box xMin] + [$box xMax]) / $scale}] [expr {([$box yMin] + [$box yMax]) / $scale}]]
}

# path cells and nets
set worst_path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set path_slack [get_property $worst_path slack]
set path_points [get_property $worst_path points]
set path_insts {}
set path_nets {}
foreach point $path_points {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
        lappend path_insts [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    }
    # A net that the timer names but the database does not (the port net
    # of a path from port to port) has no wire to draw.
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net ne "NULL"} {
            lappend path_nets [$db_net getName]
        }
    }
}
set path_insts [lsort -unique $path_insts]
set path_nets [lsort -unique $path_nets]
set start_location [pin_location [get_property [lindex $path_points 0] pin]]
set end_location [pin_location [get_property [lindex $path_points end] pin]]
puts "worst setup path: slack $path_slack, [llength $path_insts] instances, [llength $path_nets] nets"

# Square zoom window around the path, kept inside the die.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($scale)}]
set die_height [expr {[$die dy] / double($scale)}]
set xs {}
set ys {}
foreach point $path_points {
    lassign [pin_location [get_property $point pin]] x y
    lappend xs $x
    lappend ys $y
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set zoom_size [expr {1.2 * max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0], 14.0) + 8.0}]
set zoom_size [expr {min($zoom_size, $die_height)}]
set zoom_x [expr {([lindex $xs 0] + [lindex $xs end] - $zoom_size) / 2.0}]
set zoom_y [expr {([lindex $ys 0] + [lindex $ys end] - $zoom_size) / 2.0}]
set zoom_x [expr {min(max($zoom_x, 0.0), $die_width - $zoom_size)}]
set zoom_y [expr {min(max($zoom_y, 0.0), $die_height - $zoom_size)}]

proc draw_picture {} {
    picture_base_controls
    gui::set_display_controls "Instances/StdCells/*" visible true
    picture_highlight_macros 6

    # A partition on the top's path would cover its whole area, so only
    # standard cells are highlighted.
    set block [ord::get_db_block]
    foreach name $::path_insts {
        if {[[[$block findInst $name] getMaster] isBlock]} continue
        gui::highlight_inst $name 1
    }
    foreach name $::path_nets {
        gui::highlight_net $name 4
    }

    # whole layout
    set size $::env(PICTURE_MARK_SIZE)
    add_label -position $::start_location -anchor "bottom right" -color white -size $size "start"
    add_label -position $::end_location -anchor "top left" -color white -size $size "end"
    add_label -position [list 2 2] -anchor "bottom left" -color white -size $size \
        "worst setup slack [format %.1f $::path_slack] ps"
    save_image -resolution $::env(PICTURE_RESOLUTION) [file normalize $::env(PICTURE_PNG)]

    # zoom on the path, as tall as the whole picture
    set pixels [expr {$::die_height / $::env(PICTURE_RESOLUTION)}]
    set zoom_resolution [expr {$::zoom_size / $pixels}]
    set area [list $::zoom_x $::zoom_y [expr {$::zoom_x + $::zoom_size}] [expr {$::zoom_y + $::zoom_size}]]
    save_image -area $area -resolution $zoom_resolution [file normalize $::env(PICTURE_ZOOM_PNG)]
}

gui::show draw_picture false
