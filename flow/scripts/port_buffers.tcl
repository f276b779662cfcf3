# ---------------------------------------------------------------------------
# port_buffers.tcl   Port buffers moved next to their pins
# ---------------------------------------------------------------------------

# Global placement may put a port buffer anywhere on the line between its
# pin and the logic, since every point there costs the same wire. An output
# buffer far from its pin leaves the pin on a long wire that the level above
# then loads: on the partition routed at 22:45 three output buffers stood
# 136 um from their pins, and the top saw 0.44 ns of slew at those pins.
# Each port buffer therefore goes next to its pin, and the wire behind it
# becomes the partition's own, which repair buffers to the partition's
# limits.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue

    # pin centre, held inside the core by the cell's size
    set pin [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]

    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "port_buffers: $moved port buffers moved next to their pins"
