# ---------------------------------------------------------------------------
# picture_common.tcl   Shared steps of the layout pictures
# ---------------------------------------------------------------------------

# Highlight groups: 0 green, 1 yellow, 2 cyan, 3 magenta, 4 red, 5 dark green,
# 6 blue, 7 orange.

proc picture_read_layout {} {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
    read_def $::env(PICTURE_DEF)
}

# The top's M8 and M9 mesh covers the die, so supply wiring and the supply
# pins on it are taken out of this session's copy before the picture.
proc picture_drop_supply_mesh {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    }
}

# Outlines of cells and macros, the die's own pins and a scale bar, with
# no wiring and no cell pins.
proc picture_base_controls {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Labels" visible true
}

# Standard cells are far below a pixel at these scales and would not be
# drawn, so they are filled through a highlight group instead.
proc picture_highlight_cells {group} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        gui::highlight_inst [$inst getName] $group
    }
}

proc picture_highlight_macros {group} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        gui::highlight_inst [$inst getName] $group
    }
}

# Die pins are a few tens of nanometres wide, so each gets a marker that
# shows at the picture's scale.
proc picture_mark_pins {color size} {
    set block [ord::get_db_block]
    set scale [expr {2.0 * [$block getDbUnitsPerMicron]}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / $scale}]
            set y [expr {([$box yMin] + [$box yMax]) / $scale}]
            add_label -position [list $x $y] -color $color -size $size "+"
        }
    }
}

# Spare modules, too small to see at these scales, each get a marker at the
# mean position of their cells.
proc picture_mark_spares {color size} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set modules {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_m[0-9]+)_} [$inst getName] -> module]} continue
        set box [$inst getBBox]
        dict lappend modules $module [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    dict for {module points} $modules {
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set count [llength $points]
        add_label -position [list [expr {$x / $count / $scale}] [expr {$y / $count / $scale}]] -color $color -size $size "o"
    }
}
