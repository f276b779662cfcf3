# ---------------------------------------------------------------------------
# view_layout.tcl   Routed level's abstract and netlists
# ---------------------------------------------------------------------------

read_db $::env(VIEW_ODB)

set block [ord::get_db_block]

# ===========================================================================
# Abstract
# ===========================================================================

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# ===========================================================================
# Netlists
# ===========================================================================

# Fill, tap, decap and edge cells have no signal pin, which is what marks
# them physical-only here.
set physical_masters {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    set signal_pins 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins == 0} {
        lappend physical_masters $master
    }
}
puts "physical-only masters: $physical_masters"

write_verilog -remove_cells $physical_masters $::env(VIEW_NETLIST)

# The netlist with physical cells also carries the supplies, which are all
# that those cells connect.
write_verilog -include_pwr_gnd $::env(VIEW_PHYSICAL_NETLIST)
