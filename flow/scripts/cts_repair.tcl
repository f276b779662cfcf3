# ---------------------------------------------------------------------------
# cts_repair.tcl   SRAM clocks onto the tree, then timing repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_margin.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
stage_margin cts

# ===========================================================================
# SRAM clocks onto the register tree
# ===========================================================================

# Each SRAM gets a leaf buffer of its own, driven from the parent net of the
# nearest register leaf, so that it is clocked with its registers. Hung on
# a register leaf directly, its 25 fF clock pin and the wire to it slowed
# that leaf's clock edge at every register on it.

# A leaf net of the register tree counts only if buffers alone lead back
# from it to the clock net, so that no SRAM ends up behind a clock gate.
proc ungated_leaf {net root} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[$net getName] eq $root} {
            return 1
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [driver_input $driver]
        if {$net eq ""} {
            return 0
        }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc driver_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]

# register clock pins on ungated leaves, as {x y net}
set registers {}
set leaves [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match *DFF* $master_name] && ![string match SDF* $master_name]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    set name [$net getName]
    if {![dict exists $leaves $name]} {
        dict set leaves $name [ungated_leaf $net [lindex $::sram_clock_pins 0 2]]
    }
    if {![dict get $leaves $name]} continue
    lassign [$clock_pin getAvgXY] found x y
    lappend registers [list $x $y $net]
}
puts "cts_repair: [llength $registers] registers on [llength [dict filter $leaves value 1]] ungated leaves"

set index 0
foreach item $::sram_clock_pins {
    lassign $item sram pin_name root
    set sram_pin [$sram findITerm $pin_name]
    lassign [$sram_pin getAvgXY] found sram_x sram_y

    # nearest register leaf
    set leaf ""
    set best_distance 1e18
    foreach register $registers {
        lassign $register x y net
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$distance < $best_distance} {
            set leaf $net
            set best_distance $distance
            set leaf_x $x
            set leaf_y $y
        }
    }
    if {$leaf eq ""} {
        error "cts_repair: no ungated leaf of $root for [$sram getName]"
    }
    set parent [driver_input [net_driver $leaf]]

    # Own leaf buffer at the SRAM's clock pin, legalized below. Placed
    # beside the register instead, it drove the whole way to a pin 47 um off
    # on the partition routed at 20:28, and that SRAM came 31 ps after the
    # registers it reads from and writes to.
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$index]
    set sram_net [odb::dbNet_create $block clknet_sram_$index]
    $sram_net setSigType CLOCK
    $buffer setLocation [expr {int($sram_x)}] [expr {int($sram_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $sram_net
    $sram_pin connect $sram_net
    set_dont_touch [get_cells clkbuf_sram_$index]
    puts [format "cts_repair: %s on %s from %s, nearest register %.1f um away" [$sram getName] \
        [$buffer getName] [$parent getName] [expr {$best_distance / $microns}]]
    incr index
}
global_connect
detailed_placement

foreach buffer [$block getInsts] {
    if {[string match clkbuf_sram_* [$buffer getName]]} {
        lassign [$buffer getLocation] x y
        puts [format "cts_repair: %s placed at (%.1f, %.1f)" [$buffer getName] [expr {$x / $microns}] [expr {$y / $microns}]]
    }
}

# ===========================================================================
# Constraints behind the tree
# ===========================================================================

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_FLOW_SDC)
set_propagated_clock [all_clocks]

# ===========================================================================
# SRAM clocks against their registers
# ===========================================================================

# Where the rows leave no room beside an SRAM's clock pin, its buffer stands
# far off, and the wire to the pin costs about a level of the tree: on the
# partition routed at 20:51 the rand tables' clocks came 30 ps after the
# registers that they read from and write to. An SRAM that comes more than
# 25 ps late takes its buffer's input one level earlier, unless that leaves
# it further off on the early side. At 15 ps, reducer bank 2 (22 ps late)
# moved as well and came 18 ps early, which cost the partition 41 ps of
# setup at the route stage.
proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$total / $count}]
}

# clock arrival at an SRAM less the mean at the registers around it
proc sram_offset {sram pin_name} {
    set cell [get_cells [$sram getName]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set clock_pins {}
    foreach register [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
                             [get_fanout -from $outputs -endpoints_only -only_cells]] {
        set pin [get_pins -quiet [get_full_name $register]/CLK]
        if {$pin ne ""} {
            lappend clock_pins $pin
        }
    }
    set around [mean_arrival $clock_pins]
    if {$around eq ""} {
        error "cts_repair: no register clock arrival around [$sram getName]"
    }
    return [expr {[get_property [get_pins [get_full_name $cell]/$pin_name] arrival_max_rise] - $around}]
}

proc feed_buffer {buffer net} {
    set input [$buffer findITerm A]
    unset_dont_touch [get_cells [$buffer getName]]
    $input disconnect
    $input connect $net
    set_dont_touch [get_cells [$buffer getName]]
}

set sram_late_limit 25.0
estimate_parasitics -placement
foreach item $::sram_clock_pins {
    lassign $item sram pin_name root
    set offset [sram_offset $sram $pin_name]
    if {$offset <= $sram_late_limit} continue
    set buffer [net_driver [[$sram findITerm $pin_name] getNet]]
    set feed [[$buffer findITerm A] getNet]
    set earlier [driver_input [net_driver $feed]]
    if {$earlier eq ""} continue
    feed_buffer $buffer $earlier
    estimate_parasitics -placement
    set moved [sram_offset $sram $pin_name]
    if {abs($moved) >= abs($offset)} {
        feed_buffer $buffer $feed
        estimate_parasitics -placement
        set moved $offset
    }
    puts [format "cts_repair: %s %+.1f ps from its registers, %+.1f ps fed from %s" [$sram getName] $offset $moved \
        [[[$buffer findITerm A] getNet] getName]]
}

# ===========================================================================
# Repair
# ===========================================================================

estimate_parasitics -placement
repair_timing_helper
detailed_placement

source [file join [file dirname [info script]] vt_cap.tcl]

estimate_parasitics -placement
stage_report cts
