# ---------------------------------------------------------------------------
# eco.tcl   Functional ECO of the routed top from synthesized cones
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_start.odb 5_0_eco_start.sdc
source $::env(ECO_CONES)

set db [ord::get_db]
set block [ord::get_db_block]
set changes [open $::env(ECO_CHANGES) w]
set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] 1
}
set function_nets {}
set pending_leaves {}
set root_places {}
set tied_roots {}
set root_of_tie {}
set new_insts {}

# outputs whose last gate stays, with the port on its other input
set keep_last {}
if {[info exists ::env(ECO_KEEP_LAST)]} {
    set keep_last $::env(ECO_KEEP_LAST)
}

# Global routing starts from the released routes, before any edit.
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
    source $::env(FASTROUTE_TCL)
}
set_global_routing_layer_adjustment M6-M7 $::env(UPPER_LAYER_ADJUSTMENT)
global_route -start_incremental

# ===========================================================================
# Netlist helpers
# ===========================================================================

proc is_buffer {inst} {
    return [regexp {^(BUFx|HB[0-9])} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match *_ASAP7_* $master] && ![regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $master]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc readers_of {net} {
    set readers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend readers $iterm
        }
    }
    return $readers
}

proc readers_of_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets of a net's buffer tree, the root first
proc buffer_tree {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [readers_of [lindex $nets $index]] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

# ===========================================================================
# Released cones of the changed outputs
# ===========================================================================

# An output keeps its own buffers. Its cone ends at the net in front of
# them, whose driver is the old cone's last gate.
set global_route_started 0
set old_drivers {}
set old_cone_nets {}
set touched_nets {}
foreach output $eco_outputs {
    lassign $output port reference
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 61 "eco: no port $port"
    }
    set net [$bterm getNet]
    set driver [driver_of $net]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $net]
    }
    if {$driver eq "NULL" || ![is_gate [$driver getInst]]} {
        utl::error FLW 62 "eco: the cone of $port does not end at a gate"
    }
    if {[llength [readers_of $net]] != 1 || [llength [$net getBTerms]] != 0} {
        utl::error FLW 63 "eco: net [$net getName] in front of $port has other readers"
    }

    # Where the old last gate takes a port (a reset) on one input, the gate
    # and that input stay, and only the cone of its other input is
    # replaced: by the new cone with the port held at 1, inverted where the
    # old gate reads the port inverted.
    if {[dict exists $keep_last $port]} {
        set keep_port [dict get $keep_last $port]
        set port_tree [buffer_tree [[$block findBTerm $keep_port] getNet]]
        set last [$driver getInst]
        set data_pin ""
        set inverted ""
        foreach iterm [readers_of_inputs $last] {
            set input [$iterm getNet]
            set source [driver_of $input]
            if {[lsearch -exact $port_tree $input] >= 0} {
                set inverted 0
            } elseif {$source ne "NULL" && [regexp {^INVx} [[[$source getInst] getMaster] getName]]
                      && [lsearch -exact $port_tree [[[$source getInst] findITerm A] getNet]] >= 0} {
                set inverted 1
            } else {
                set data_pin [[$iterm getMTerm] getName]
            }
        }
        set last_master [[$last getMaster] getName]
        if {$inverted eq "" || $data_pin eq "" || [llength [readers_of_inputs $last]] != 2
            || ($inverted && ![string match NOR2x* $last_master]) || (!$inverted && ![string match AND2x* $last_master])} {
            utl::error FLW 73 "eco: the last gate [$last getName] of $port does not take $keep_port on one input"
        }
        set net [[$last findITerm $data_pin] getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_gate [$driver getInst]] || [llength [readers_of $net]] != 1} {
            utl::error FLW 74 "eco: input $data_pin of [$last getName] is not driven by a cone of its own"
        }
        $driver disconnect
        if {$inverted} {
            set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] eco_keep_inv_$port]
            lappend new_insts $inverter
            [$inverter findITerm Y] connect $net
            set net [odb::dbNet_create $block eco_keep_net_$port]
            [$inverter findITerm A] connect $net
            puts $changes "added eco_keep_inv_$port INVx1_ASAP7_75t_R"
        }
        set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] eco_keep_tie_$port]
        lappend new_insts $tie
        set tie_net [odb::dbNet_create $block eco_keep_tie_net_$port]
        [$tie findITerm H] connect $tie_net
        dict set tied_roots [lindex $reference 1] [list $keep_port $tie_net]
        puts $changes "added eco_keep_tie_$port TIEHIx1_ASAP7_75t_R"
        puts "eco: $port keeps its last gate [$last getName] and the $keep_port input; its input $data_pin takes the new cone"
        set port "$port (input $data_pin of [$last getName])"
        lappend touched_nets $net $tie_net
    }
    dict set function_nets [lindex $reference 1] $net
    lappend old_drivers [$driver getInst]
    dict set root_places [lindex $reference 1] [center [$driver getInst]]
    lappend touched_nets $net

    set stack [list [$driver getInst]]
    set seen {}
    while {[llength $stack]} {
        set inst [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[lsearch -exact $seen $inst] >= 0} continue
        lappend seen $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            set input [$iterm getNet]
            lappend old_cone_nets $input
            set source [driver_of $input]
            if {$source ne "NULL" && [is_gate [$source getInst]]} {
                lappend stack [$source getInst]
            }
        }
    }
    puts "eco: $port is driven by [[$driver getInst] getName] on [$net getName]; [llength $seen] gates in its cone"
}

# ===========================================================================
# New flip-flops
# ===========================================================================

# Each new flip-flop stands beside its sibling, the released flip-flop of
# the next lower bit of the same register (else the next higher), takes
# that flip-flop's clock leaf and scan enable, and follows it in its chain.
# Indices are tried from the last one in the name.
proc sibling_of {block name} {
    global start_insts
    set matches [regexp -all -inline -indices {\\\[(\d+)\\\]} $name]
    for {set index [expr {[llength $matches] - 1}]} {$index > 0} {incr index -2} {
        lassign [lindex $matches $index] first last
        set bit [string range $name $first $last]
        foreach other [list [expr {$bit - 1}] [expr {$bit + 1}]] {
            if {$other < 0} continue
            set candidate [string replace $name $first $last $other]
            if {![dict exists $start_insts $candidate]} continue
            set inst [$block findInst $candidate]
            if {$inst ne "NULL"} {
                return $inst
            }
        }
    }
    return NULL
}

proc clock_root {net} {
    while 1 {
        if {[llength [$net getBTerms]]} {
            return [list clock_port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list none [$net getName]]
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [list clock_gate [$inst getName]]
        }
        set net [[lindex [readers_of_inputs $inst] 0] getNet]
    }
}

# scan chains of the release: chain, position, flip-flop
set chains {}
set handle [open $::env(ECO_SCAN_RECORD_IN)]
foreach line [split [string trim [read $handle]] "\n"] {
    lassign [split [string trim $line] " "] chain position name
    dict lappend chains $chain $name
}
close $handle

set anchors {}
set new_nets {}
set net_count 0

proc new_net {name} {
    global block new_nets function_nets touched_nets
    if {[dict exists $new_nets $name]} {
        return [dict get $new_nets $name]
    }
    if {[dict exists $function_nets $name]} {
        set net [dict get $function_nets $name]
    } else {
        set net [odb::dbNet_create $block $name]
    }
    dict set new_nets $name $net
    lappend touched_nets $net
    return $net
}

foreach register $eco_registers {
    lassign $register name master connections
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
        utl::error FLW 64 "eco: no scan twin for $master of $name"
    }
    set sibling [sibling_of $block $name]
    if {$sibling eq "NULL"} {
        utl::error FLW 65 "eco: no sibling flip-flop for $name"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    lappend new_insts $inst
    dict set anchors $inst $sibling
    $inst setOrient [$sibling getOrient]
    $inst setLocation [[$sibling getBBox] xMin] [[$sibling getBBox] yMin]
    puts $changes "added $name [[$inst getMaster] getName] beside [$sibling getName]"

    foreach connection $connections {
        lassign $connection pin reference
        if {$pin eq "CLK"} {
            set clock_net [[$sibling findITerm CLK] getNet]
            set root [clock_root $clock_net]
            if {[lindex $root 0] ne [lindex $reference 0] || [lindex $root 1] ne [lindex $reference 1]} {
                utl::error FLW 66 "eco: $name is on $reference, its sibling on $root"
            }
            [$inst findITerm CLK] connect $clock_net
            lappend touched_nets $clock_net
        } elseif {[lindex $reference 0] eq "new"} {
            [$inst findITerm $pin] connect [new_net [lindex $reference 1]]
        } else {
            dict set pending_leaves $inst $pin $reference
        }
    }
    set enable_net [[$sibling findITerm SE] getNet]
    [$inst findITerm SE] connect $enable_net
    lappend touched_nets $enable_net
}

# ===========================================================================
# Scan stitching
# ===========================================================================

set new_chains $chains
dict for {inst sibling} $anchors {
    set found 0
    dict for {chain members} $new_chains {
        set position [lsearch -exact $members [$sibling getName]]
        if {$position < 0} continue
        set found 1
        if {$position == [llength $members] - 1} {
            utl::error FLW 67 "eco: [$sibling getName] ends chain $chain"
        }
        set next [$block findInst [lindex $members [expr {$position + 1}]]]
        set scan_net [[$next findITerm SI] getNet]
        [$inst findITerm SI] connect $scan_net
        [$next findITerm SI] disconnect
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "[$inst getName]__scan_qn"]
            [$inst findITerm QN] connect $output
        }
        [$next findITerm SI] connect $output
        lappend touched_nets $scan_net $output
        dict set new_chains $chain [linsert $members [expr {$position + 1}] [$inst getName]]
        puts $changes "chain $chain: [$inst getName] after [$sibling getName], before [$next getName]"
        break
    }
    if {!$found} {
        utl::error FLW 68 "eco: [$sibling getName] is in no chain"
    }
}

set handle [open $::env(ECO_SCAN_RECORD) w]
dict for {chain members} $new_chains {
    set position 0
    foreach name $members {
        puts $handle "$chain $position $name"
        incr position
    }
}
close $handle

# ===========================================================================
# New gates
# ===========================================================================

foreach gate $eco_gates {
    lassign $gate name master connections
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
        utl::error FLW 69 "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $master_object $name]
    lappend new_insts $inst
    puts $changes "added $name $master"
    foreach connection $connections {
        lassign $connection pin reference
        if {[lindex $reference 0] eq "new"} {
            [$inst findITerm $pin] connect [new_net [lindex $reference 1]]
        } else {
            dict set pending_leaves $inst $pin $reference
        }
    }
}

# ===========================================================================
# Inputs from the release
# ===========================================================================

# A cone input that the old cone read takes the same net, the one nearest
# the old gates, so that paths from ports keep their buffers. Other port inputs take the net of the
# port's buffer tree nearest the new cells.
set anchor_x 0
set anchor_y 0
dict for {inst sibling} $anchors {
    lassign [center $sibling] x y
    incr anchor_x $x
    incr anchor_y $y
}
set anchor_x [expr {$anchor_x / [dict size $anchors]}]
set anchor_y [expr {$anchor_y / [dict size $anchors]}]

proc leaf_net {reference} {
    global block old_cone_nets anchor_x anchor_y
    lassign $reference kind name pin
    if {$kind eq "pin"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
            utl::error FLW 70 "eco: no net on $name/$pin"
        }
        set tree [buffer_tree [[$inst findITerm $pin] getNet]]
    } elseif {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            utl::error FLW 71 "eco: no port $name"
        }
        set tree [buffer_tree [$bterm getNet]]
        if {[llength $tree] > 1} {
            set tree [lrange $tree 1 end]
        }
    } else {
        utl::error FLW 72 "eco: unknown input $reference"
    }
    # the old cone's net deepest in the tree, nearest the old gates
    for {set index [expr {[llength $tree] - 1}]} {$index >= 0} {incr index -1} {
        if {[lsearch -exact $old_cone_nets [lindex $tree $index]] >= 0} {
            return [lindex $tree $index]
        }
    }
    if {$kind eq "pin"} {
        return [lindex $tree 0]
    }
    set best [lindex $tree 0]
    set best_distance inf
    foreach net $tree {
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        lassign [center [$driver getInst]] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# the new last gate of a kept output reads the tie in place of the port
foreach inst $new_insts {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    dict for {name tie} $tied_roots {
        if {[$output getNet] ne [dict get $function_nets $name]} continue
        lassign $tie keep_port tie_net
        dict set root_of_tie $inst 1
        dict for {pin reference} [dict get $pending_leaves $inst] {
            if {[lindex $reference 0] eq "port" && [lindex $reference 1] eq $keep_port} {
                [$inst findITerm $pin] connect $tie_net
                dict unset pending_leaves $inst $pin
            }
        }
    }
}

dict for {inst pins} $pending_leaves {
    dict for {pin reference} $pins {
        set net [leaf_net $reference]
        [$inst findITerm $pin] connect $net
        lappend touched_nets $net
    }
}

# The last gate of each output drives the output's buffers from the old
# gate's place, as the released last gates do in the strongest drive of
# the SLVT flavour, because the worst path of the release ends there.
foreach inst $new_insts {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[lsearch -exact [dict values $function_nets] [$output getNet]] < 0} continue
    if {[dict exists $root_of_tie $inst]} continue
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)x[0-9p]+(f?)_ASAP7_75t_(R|L|SL)$} $name -> function]} continue
    set strongest ""
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp "^${function}x(\\d+)_ASAP7_75t_SL\$" [$master getName] -> drive]} {
                if {$strongest eq "" || $drive > $strongest_drive} {
                    set strongest $master
                    set strongest_drive $drive
                }
            }
        }
    }
    if {$strongest ne "" && [$strongest getName] ne $name} {
        $inst swapMaster $strongest
        puts $changes "sized [$inst getName] $name to [$strongest getName]"
        puts "eco: last gate [$inst getName] sized from $name to [$strongest getName]"
    }
}

# ===========================================================================
# Old cones
# ===========================================================================

# The old last gate lets go of the output's net first; gates that then
# drive nothing are removed, back to registers and ports.
foreach inst $old_drivers {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            if {[lsearch -exact [dict values $function_nets] [$iterm getNet]] >= 0} {
                $iterm disconnect
            }
        }
    }
}

proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [readers_of $net]] || [llength [$net getBTerms]]} {
            return 0
        }
    }
    return 1
}

set removed 0
set queue $old_drivers
while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $new_insts $inst] >= 0 || ![is_gate $inst] || ![drives_nothing $inst]} continue
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs [$iterm getNet]
        } else {
            lappend inputs [$iterm getNet]
        }
    }
    puts $changes "removed [$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    incr removed
    foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    foreach net [lsort -unique $inputs] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            continue
        }
        lappend touched_nets $net
        set source [driver_of $net]
        if {$source ne "NULL"} {
            lappend queue [$source getInst]
        }
    }
}
puts "eco: [llength $new_insts] cells added, $removed removed"

# ===========================================================================
# Placement
# ===========================================================================

# Each output's new last gate takes the old last gate's place, next to the
# output's buffers and on the same reset net. Each new flip-flop stands at
# its sibling. Every other gate goes to the one of these places nearest the
# mean place of what it connects to.
set places {}
dict for {inst sibling} $anchors {
    set place($inst) [center $sibling]
    lappend places $place($inst)
}
foreach inst $new_insts {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    dict for {name net} $function_nets {
        if {[$output getNet] eq $net} {
            set place($inst) [dict get $root_places $name]
            lappend places $place($inst)
        }
    }
}
set fixed_places [array names place]
foreach inst $new_insts {
    if {![info exists place($inst)]} {
        set place($inst) [list $anchor_x $anchor_y]
    }
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        if {[lsearch -exact $fixed_places $inst] >= 0} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            foreach other [[$iterm getNet] getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[info exists place($neighbour)]} {
                    lassign $place($neighbour) x y
                } else {
                    lassign [center $neighbour] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
set area_of_place {}
foreach inst $new_insts {
    lassign $place($inst) x y
    set best [lindex $places 0]
    set best_distance inf
    foreach candidate $places {
        lassign $candidate px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    set place($inst) $best
    set master [$inst getMaster]
    dict incr area_of_place $best [expr {[$master getWidth] * [$master getHeight]}]
    lassign $best x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Fill and decap cells nearest each place give way, three times the area
# of the cells that go there.
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
set candidates {}
foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]] || ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    lassign [center $inst] x y
    dict for {candidate area} $area_of_place {
        lassign $candidate px py
        if {abs($px - $x) < $reach && abs($py - $y) < $reach} {
            dict lappend candidates $candidate [list [expr {hypot($px - $x, $py - $y)}] $inst]
        }
    }
}
set fill_removed 0
set removed_fill {}
dict for {candidate area} $area_of_place {
    set freed 0
    foreach item [lsort -real -index 0 [dict get $candidates $candidate]] {
        if {$freed >= 3 * $area} break
        set inst [lindex $item 1]
        if {[dict exists $removed_fill $inst]} continue
        set master [$inst getMaster]
        incr freed [expr {[$master getWidth] * [$master getHeight]}]
        dict set removed_fill $inst 1
        puts $changes "fill removed [$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "eco: $fill_removed fill cells removed"

set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    dict set statuses $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "COVER"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement -verbose

dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
foreach inst $new_insts {
    lassign [center $inst] x y
    puts $changes "placed [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
global_connect

# ===========================================================================
# Routing
# ===========================================================================

# Every net whose pins changed loses its wires and is routed again on new
# guides; the router may move neighbours' wires to make room.
set rerouted {}
foreach net [lsort -unique $touched_nets] {
    if {[catch {$net getName} name]} continue
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
puts "eco: [llength $rerouted] nets lose their wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
foreach {variable option} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend route_args $option $::env($variable)
    }
}
detailed_route {*}$route_args
source flow/scripts/route_eco.tcl

# Rerouted long nets can break antenna rules again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}

# The routed ECO is repaired on extracted routes at the routing stage's
# margins. Only new cells are sized, and buffers go only on the nets that
# new cells touch, such as a released register's output that now also
# reaches a new gate far away; every other start cell and net is kept from
# the repair. The flow's repair hook does the work, and reroutes what it
# changes.
set kept_flags {}
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
        dict set kept_flags $inst [$inst isDoNotTouch]
        $inst setDoNotTouch 1
    }
}
set cone_nets {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set cone_nets [[$iterm getNet] getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {![dict exists $cone_nets [$net getName]] && ![regexp {^eco_|__scan_qn$} [$net getName]]} {
        dict set kept_flags $net [$net isDoNotTouch]
        $net setDoNotTouch 1
    }
}
set before_repair {}
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
        dict set before_repair $inst 1
    }
}
set_propagated_clock [all_clocks]
source $::env(ECO_REPAIR_TCL)
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]] && ![dict exists $before_repair $inst]} {
        lappend new_insts $inst
        puts $changes "added [$inst getName] [[$inst getMaster] getName] by the repair"
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend rerouted [[$iterm getNet] getName]
            }
        }
    }
}
set rerouted [lsort -unique $rerouted]

# The repair may take fill cells out where its buffers go.
dict for {object flag} $kept_flags {
    catch {$object setDoNotTouch $flag}
}

# ===========================================================================
# Fill and results
# ===========================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

close $changes

set handle [open $::env(ECO_NETS) w]
puts $handle [join [lsort $rerouted] "\n"]
close $handle

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_0_eco_start.sdc $::env(RESULTS_DIR)/5_route.sdc
