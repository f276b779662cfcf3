# ---------------------------------------------------------------------------
# port_gate.tcl   Last gate of a port-to-port path beside its pin
# ---------------------------------------------------------------------------

# ahb_irq is the bus reset ANDed with the interrupt state, so the path from
# ahb_hresetn to ahb_irq runs from pin to pin on the north edge. The placer
# puts its gate beside the interrupt registers in the central channel,
# 190 um south, and the path then takes that wire twice. The gate and the
# buffers behind it are moved beside the output pin and held there, and
# keep the delay that hold at the pins needs; the wires from the registers
# to the gate have a whole fabric period.
set block [ord::get_db_block]
set ::port_gate_cells {}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

foreach port $::env(PORT_GATE_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || $bterm eq ""} {
        utl::error FLW 60 "port_gate: no port $port"
    }
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # the chain of buffers from the pin back to the first gate
    set chain {}
    set net [$bterm getNet]
    while {1} {
        set iterm [driver_of $net]
        if {$iterm eq ""} {
            utl::error FLW 61 "port_gate: net [$net getName] of $port has no driver"
        }
        set inst [$iterm getInst]
        lappend chain $inst
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }

    # beside the pin, inside the core, with the gate nearest to it
    set core [$block getCoreArea]
    set row_height [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
    set offset 0
    foreach inst [lreverse $chain] {
        set master [$inst getMaster]
        set x [expr {min(max($pin_x - [$master getWidth] / 2 + $offset, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        if {$pin_y < [$core yMin] + $row_height} {
            set y [$core yMin]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [$master getWidth]}]
    }
    puts "port_gate: $port driven by [[lindex $chain end] getName] ([[[lindex $chain end] getMaster] getName]),\
          [llength $chain] cells moved beside the pin"
    lappend ::port_gate_cells {*}$chain
}

detailed_placement
foreach inst $::port_gate_cells {
    $inst setPlacementStatus FIRM
}
check_placement

# The wires from the registers to the moved gates are new, so the placement
# repair runs once more.
source flow/scripts/place_repair.tcl

# Repair can join a moved gate to an input port's net once the two stand
# together, and every input port must meet a buffer first, so a buffer goes
# back between them, beside the pin.
set count 0
foreach inst $::port_gate_cells {
    set by_net [dict create]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
        dict lappend by_net [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    dict for {net pins} $by_net {
        set bterm [lindex [[$block findNet $net] getBTerms] 0]
        set pin_box [$bterm getBBox]
        set location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins -location $location \
            -buffer_name port_gate_input_$count -net_name port_gate_input_net_$count
        incr count
    }
}
if {$count} {
    detailed_placement
    check_placement
}
puts "port_gate: $count input port buffers put back"
