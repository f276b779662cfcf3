# ---------------------------------------------------------------------------
# ir_top.tcl   Static drop of the top's grid with the partitions' current
#              spread over their supply pins
# ---------------------------------------------------------------------------

# Inputs come in the environment: IR_LEFS, IR_DEF, IR_NET, IR_VOLTS,
# IR_OHMS (layer and ohms a square, or ohms a cut, in pairs), IR_POWER
# (instance and watts, one pair a line), IR_SOURCES (layer x y in um, one
# point a line), IR_SOURCE_SIZE (um), IR_VOLTAGE_FILE and IR_RESULT.
#
# Each partition draws its current through every node of its supply pins
# here, as its cells do through its own grid; the partition's own drop
# below its pins is judged by its own sign-off run.

foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the kit's resistances
foreach {layer ohms} $::env(IR_OHMS) {
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} {
        error "ir_top: no layer $layer in the technology"
    }
    $found setResistance $ohms
}

foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_VOLTS)
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}

# instance powers, by name without the layout's escapes
set listing [open $::env(IR_POWER)]
set powers [dict create]
foreach line [split [read $listing] "\n"] {
    if {[llength $line] != 2} continue
    dict set powers [lindex $line 0] [lindex $line 1]
}
close $listing
set count 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $powers $name]} continue
    set watts [dict get $powers $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr count
    set total [expr {$total + $watts}]
}
if {$count != [dict size $powers]} {
    error "ir_top: [expr {[dict size $powers] - $count}] instances with power are not in the layout"
}
puts [format "ir_top: %d instances with power, %.2f mW in all" $count [expr {$total * 1e3}]]

# The net's pins become plain wires, and the bump feed points its only pin,
# so that the net is fed at the bumps alone.
set net [$block findNet $::env(IR_NET)]
if {$net eq "NULL"} {
    error "ir_top: no net $::env(IR_NET)"
}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_source]
}
set pin [odb::dbBPin_create $port]
set half [ord::microns_to_dbu [expr {$::env(IR_SOURCE_SIZE) / 2.0}]]
set listing [open $::env(IR_SOURCES)]
set points 0
foreach line [split [read $listing] "\n"] {
    if {[llength $line] != 3} continue
    lassign $line layer x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr points
}
close $listing
if {$points == 0} {
    error "ir_top: no feed points for $::env(IR_NET)"
}
$pin setPlacementStatus FIRM
puts "ir_top: $points feed points on $::env(IR_NET)"

analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(IR_VOLTAGE_FILE) -error_file $::env(IR_RESULT).errors

set result [open $::env(IR_RESULT) w]
puts $result "done 1"
close $result
