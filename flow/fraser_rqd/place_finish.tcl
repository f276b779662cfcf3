# ---------------------------------------------------------------------------
# place_finish.tcl   Logic out of the plain channels, port gates, SLVT cap
# ---------------------------------------------------------------------------

# The soft keep-outs hold the global placer's cells out of the plain
# channels, but legalization and repair still put a few logic cells there
# next to the pins. Each is moved to the nearest point of the central
# channel and legalized again; buffers stay where repair put them.
set block [ord::get_db_block]
lassign $::env(CENTRAL_CHANNEL) channel_x1 channel_y1 channel_x2 channel_y2
set channel_x1 [ord::microns_to_dbu $channel_x1]
set channel_y1 [ord::microns_to_dbu $channel_y1]
set channel_x2 [ord::microns_to_dbu $channel_x2]
set channel_y2 [ord::microns_to_dbu $channel_y2]

set keep_outs {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y box} {
    lassign $box x1 y1 x2 y2
    return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}

# logic cells whose centre lies in a keep-out
proc stray_cells {block keep_outs} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isBlock]} continue
        if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach keep_out $keep_outs {
            if {[inside $x $y $keep_out]} {
                lappend found [list $inst $x $y]
                break
            }
        }
    }
    return $found
}

set strays [stray_cells $block $keep_outs]
foreach stray $strays {
    lassign $stray inst x y
    set master [$inst getMaster]
    set new_x [expr {min(max($x, $channel_x1), $channel_x2 - [$master getWidth])}]
    set new_y [expr {min(max($y, $channel_y1), $channel_y2 - [$master getHeight])}]
    $inst setLocation $new_x $new_y
}
puts "place_finish: [llength $strays] logic cells moved out of the plain channels"

# For that legalization the keep-outs turn hard for a moment, and the
# buffers inside them are held where they are.
if {[llength $strays]} {
    set held {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        foreach keep_out $keep_outs {
            if {[inside [$box xMin] [$box yMin] $keep_out]} {
                $inst setPlacementStatus FIRM
                lappend held $inst
                break
            }
        }
    }
    set hard {}
    foreach keep_out $keep_outs {
        lappend hard [odb::dbBlockage_create $block {*}$keep_out]
    }

    detailed_placement

    foreach blockage $hard {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # A moved cell can leave a long wire to the buffers it drove, so the
    # placement repair runs once more.
    source flow/scripts/place_repair.tcl

    set left [llength [stray_cells $block $keep_outs]]
    if {$left} {
        utl::warn FLW 51 "place_finish: $left logic cells still lie in the plain channels"
    }
}

source flow/fraser_rqd/port_gate.tcl

source flow/scripts/vt_cap.tcl

# The placement's slack as this stage sees it, for the stage record
source flow/scripts/stage_report.tcl
estimate_parasitics -placement
stage_report place
