# ---------------------------------------------------------------------------
# spares.tcl   Spare modules placed after global placement
# ---------------------------------------------------------------------------

# Each module holds the kinds of spares.txt. Modules first cover every
# register of the level within SPARE_REACH, then further modules go among
# the registers named by SPARE_FOCUS until the spares reach SPARE_SHARE of
# the cells. Gates are dont_touch with every input on a tie cell of their
# module and outputs open, so that a metal-only change can take any of them.
# Flip-flops take their clock's root net and stay free, so that the tree
# builder balances them with the rest.

# The flow sources this file inside a procedure, so what the procedures
# below share is global.
global dbu bin_um sites row_spans row_base row_height blocked

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set reach_um       $::env(SPARE_REACH)
set focus_reach_um $::env(SPARE_FOCUS_REACH)
set clock_reach_um $::env(SPARE_CLOCK_REACH)
set share_goal     $::env(SPARE_SHARE)
set focus_patterns [expr {[info exists ::env(SPARE_FOCUS)] ? $::env(SPARE_FOCUS) : ""}]
set bin_um         5.0

# ===========================================================================
# Module contents
# ===========================================================================

set kinds {}
set spec [open $::env(SPARE_SPEC)]
foreach line [split [read $spec] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line kind master_name count clock
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 901 "spares: no master $master_name for kind $kind"
    }
    lappend kinds [list $kind $master $count $clock]
}
close $spec

set clocks {}
foreach entry $kinds {
    set clock [lindex $entry 3]
    if {$clock ne "-" && [lsearch $clocks $clock] < 0} {
        lappend clocks $clock
    }
}

# ===========================================================================
# Registers and their clocks
# ===========================================================================

set clock_of {}
foreach clock $clocks {
    foreach cell [all_registers -edge_triggered -cells -clock [get_clocks $clock]] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}

# registers binned on a 5 um grid, with the clocks found in each bin
set bins {}
set focus_bins {}
set registers 0
set cells_placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells_placed
    set name [$inst getName]
    if {![regexp {^(DFF|SDF)} [$master getName]]} continue
    if {![dict exists $clock_of $name]} {
        utl::warn FLW 902 "spares: register $name has no clock of spares.txt"
        continue
    }
    incr registers
    set box [$inst getBBox]
    set bx [expr {int((([$box xMin] + [$box xMax]) / 2.0 / $dbu) / $bin_um)}]
    set by [expr {int((([$box yMin] + [$box yMax]) / 2.0 / $dbu) / $bin_um)}]
    dict set bins "$bx $by" [dict get $clock_of $name] 1
    foreach pattern $focus_patterns {
        if {[string match $pattern $name]} {
            dict set focus_bins "$bx $by" 1
            break
        }
    }
}
puts "spares: $registers registers in [dict size $bins] bins, $cells_placed cells placed"

# ===========================================================================
# Candidate module sites
# ===========================================================================

# A site must lie in a row, 1.5 um inside its ends, and outside every
# placement blockage. Rows are looked up by their index from the lowest.
set core [$block getCoreArea]
set rows [$block getRows]
set row_height [[lindex $rows 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set row_base [[lindex $rows 0] getBBox]
set row_base [$row_base yMin]
foreach row $rows {
    set row_base [expr {min($row_base, [[$row getBBox] yMin])}]
}
set row_spans {}
foreach row $rows {
    set box [$row getBBox]
    dict lappend row_spans [expr {([$box yMin] - $row_base) / $row_height}] [list [$box xMin] [$box xMax]]
}
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc site_free {x y} {
    global row_spans row_base row_height blocked
    set margin 1500
    set index [expr {($y - $row_base) / $row_height}]
    if {![dict exists $row_spans $index]} {
        return 0
    }
    set inside 0
    foreach span [dict get $row_spans $index] {
        lassign $span xlo xhi
        if {$x >= $xlo + $margin && $x <= $xhi - $margin} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        return 0
    }
    foreach box $blocked {
        lassign $box xlo ylo xhi yhi
        if {$x >= $xlo && $x <= $xhi && $y >= $ylo && $y <= $yhi} {
            return 0
        }
    }
    return 1
}

set sites {}
set step [expr {int($bin_um * $dbu)}]
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
        if {[site_free $x $y]} {
            lappend sites [list $x $y]
        }
    }
}
puts "spares: [llength $sites] candidate sites"

# bins within a distance of a site, Manhattan, measured between bin centres
proc bins_near {site bin_set reach_um} {
    global dbu bin_um
    lassign $site x y
    set sx [expr {$x / double($dbu)}]
    set sy [expr {$y / double($dbu)}]
    set near {}
    dict for {bin value} $bin_set {
        lassign $bin bx by
        set distance [expr {abs(($bx + 0.5) * $bin_um - $sx) + abs(($by + 0.5) * $bin_um - $sy)}]
        if {$distance <= $reach_um} {
            lappend near $bin
        }
    }
    return $near
}

# Greedy cover: the site that covers the most uncovered bins goes first.
proc cover {bin_set reach_um limit} {
    global sites dbu bin_um
    set coverage {}
    foreach site $sites {
        set near [bins_near $site $bin_set $reach_um]
        if {[llength $near] > 0} {
            lappend coverage [list $site $near]
        }
    }
    set open $bin_set
    set chosen {}
    while {[dict size $open] > 0 && [llength $chosen] < $limit} {
        set best ""
        set best_gain 0
        foreach entry $coverage {
            set gain 0
            foreach bin [lindex $entry 1] {
                if {[dict exists $open $bin]} {
                    incr gain
                }
            }
            if {$gain > $best_gain} {
                set best_gain $gain
                set best $entry
            }
        }
        if {$best_gain == 0} break
        lappend chosen [lindex $best 0]
        foreach bin [lindex $best 1] {
            dict unset open $bin
        }
    }
    # A bin out of reach of every site takes its nearest site.
    while {[dict size $open] > 0 && [llength $chosen] < $limit} {
        set bin [lindex [dict keys $open] 0]
        lassign $bin bx by
        set best ""
        set best_distance 1e9
        foreach site $sites {
            lassign $site x y
            set distance [expr {abs(($bx + 0.5) * $bin_um - $x / double($dbu)) + abs(($by + 0.5) * $bin_um - $y / double($dbu))}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $site
            }
        }
        utl::warn FLW 903 [format "spares: registers at (%.0f, %.0f) um are %.1f um from the nearest site" \
            [expr {($bx + 0.5) * $bin_um}] [expr {($by + 0.5) * $bin_um}] $best_distance]
        lappend chosen $best
        foreach near [bins_near $best $open $reach_um] {
            dict unset open $near
        }
        dict unset open $bin
    }
    return $chosen
}

# The reach is measured between bin centres, so a register can lie up to
# one bin further away.
set modules [cover $bins [expr {$reach_um - $bin_um}] 100000]
puts "spares: [llength $modules] modules cover every register within $reach_um um"

# ===========================================================================
# Further modules among the focus registers
# ===========================================================================

set module_cells 0
foreach entry $kinds {
    incr module_cells [lindex $entry 2]
}

# The tree, repair and the port buffers add cells after this step, so the
# goal is counted against a fifth more cells than are placed now.
set goal [expr {int(ceil($share_goal * $cells_placed * 1.2 / $module_cells))}]
if {[llength $modules] < $goal && [dict size $focus_bins] > 0} {
    set extra [cover $focus_bins $focus_reach_um [expr {$goal - [llength $modules]}]]
    puts "spares: [llength $extra] further modules among the focus registers"
    set modules [concat $modules $extra]
}
if {[llength $modules] < $goal} {
    utl::warn FLW 904 "spares: [llength $modules] modules, under the goal of $goal"
}

# ===========================================================================
# Module cells, ties and clocks
# ===========================================================================

set width_limit [expr {int(6.0 * $dbu)}]

set index 0
set record [open $::env(SPARE_RECORD) w]
set spare_insts {}
set tie_nets {}
set flops 0
foreach site $modules {
    lassign $site x0 y0
    set prefix [format "spare_m%03d" $index]

    # Registers of each clock near the module, with room for the moves of
    # legalization and repair, choose its flip-flops.
    set module_clocks {}
    foreach bin [bins_near $site $bins $clock_reach_um] {
        foreach clock [dict keys [dict get $bins $bin]] {
            if {[lsearch $module_clocks $clock] < 0} {
                lappend module_clocks $clock
            }
        }
    }

    # cells in rows of 6 um about the site
    set x $x0
    set y $y0
    set ties {}
    set members {}
    foreach entry $kinds {
        lassign $entry kind master count clock
        if {$clock ne "-" && [lsearch $module_clocks $clock] < 0} continue
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$n"]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
            if {$x - $x0 > $width_limit} {
                set x $x0
                incr y $row_height
            }
            if {$kind eq "TIE"} {
                set net [odb::dbNet_create $block "${prefix}_tie_$n"]
                [$inst findITerm L] connect $net
                lappend ties $net
                lappend tie_nets $net
            } else {
                lappend members [list $inst $clock]
            }
            lappend spare_insts $inst
        }
    }

    # inputs on the ties in turn; flip-flops on their clock's root net
    set turn 0
    foreach member $members {
        lassign $member inst clock
        set tie [lindex $ties [expr {$turn % [llength $ties]}]]
        incr turn
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] eq "CLK"} {
                $iterm connect [[$block findBTerm $clock] getNet]
                continue
            }
            $iterm connect $tie
        }
        if {$clock ne "-"} {
            incr flops
        }
    }
    puts $record [format "%s %.2f %.2f %s" $prefix [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [join $module_clocks ,]]
    incr index
}
close $record

# ===========================================================================
# Protection
# ===========================================================================

set gates {}
foreach inst $spare_insts {
    if {![[$inst getMaster] isSequential]} {
        lappend gates [$inst getName]
    }
}
set_dont_touch [get_cells $gates]
foreach net $tie_nets {
    set_dont_touch [get_nets [$net getName]]
}
global_connect
puts "spares: [llength $modules] modules, [llength $spare_insts] cells, $flops flip-flops, goal $goal modules"
