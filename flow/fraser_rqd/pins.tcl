# ---------------------------------------------------------------------------
# pins.tcl   Pin regions of the cluster top by interface
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMin]]
set die_x2 [ord::dbu_to_microns [$die xMax]]
set middle [expr {($die_x1 + $die_x2) / 2.0}]

# central channel from the floorplan, in um
lassign $::env(CENTRAL_CHANNEL) channel_x1 channel_y1 channel_x2 channel_y2

# ports by name pattern, in bit order
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                lappend names $name
            }
        }
    }
    return [lsort -dictionary -unique $names]
}

# Pins stand two tracks apart on both layers of an edge and fill at most
# four fifths of their stretch.
proc stretch {count pitches} {
    set per_um 0.0
    foreach pitch $pitches {
        set per_um [expr {$per_um + 1.0 / (2 * $pitch)}]
    }
    return [expr {$count / $per_um / 0.8}]
}

# ===========================================================================
# North edge: ingress, AHB, clocks and resets
# ===========================================================================

set north [ports {sym_in_* ahb_* clk_* rst_*}]
set span [stretch [llength $north] {0.048 0.064}]
set_io_pin_constraint -pin_names $north \
    -region [format "top:%.2f-%.2f" [expr {$middle - $span / 2}] [expr {$middle + $span / 2}]]

# ===========================================================================
# South edge: egress
# ===========================================================================

set south [ports {sym_out_*}]
set span [stretch [llength $south] {0.048 0.064}]
set_io_pin_constraint -pin_names $south \
    -region [format "bottom:%.2f-%.2f" [expr {$middle - $span / 2}] [expr {$middle + $span / 2}]]

# ===========================================================================
# West and east edges at the central channel: pass-through and scan
# ===========================================================================

# The pass-through data pins keep bit order on both edges, so the bus runs
# straight across the channel.
set west_region [format "left:%.2f-%.2f" $channel_y1 $channel_y2]
set east_region [format "right:%.2f-%.2f" $channel_y1 $channel_y2]

set_io_pin_constraint -pin_names [ports {pt_in_* scan_in* scan_en scan_mode}] -region $west_region
set_io_pin_constraint -pin_names [ports {pt_out_* scan_out*}] -region $east_region

set_io_pin_constraint -group -order -pin_names [ports {pt_in_data*}]
set_io_pin_constraint -group -order -pin_names [ports {pt_out_data*}]

# ===========================================================================
# Pins of release 1.0
# ===========================================================================

# The pin placer sets each pin by the logic it serves, so a new netlist
# moves pins inside their regions (by 0.9 um on the north edge in the first
# 2.0 build). A later release must keep the pins of the one it replaces, so
# every signal pin takes its shape from the committed table of release
# 1.0's pins, and the placer leaves them as they are.
set tech [[ord::get_db] getTech]
set handle [open $::env(PIN_TABLE)]
set table_pins 0
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
        utl::error FLW 71 "pins: $name on $layer_name of the pin table is not in the design"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    $bpin setPlacementStatus FIRM
    incr table_pins
}
close $handle

set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
if {$table_pins != $signal_pins} {
    utl::error FLW 72 "pins: $table_pins pins in the table against $signal_pins signal pins in the design"
}
puts "pins: $table_pins pins placed from $::env(PIN_TABLE)"
