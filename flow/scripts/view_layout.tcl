# ---------------------------------------------------------------------------
# view_layout.tcl   Routed level's abstract, netlists and parasitics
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

# ===========================================================================
# Parasitics
# ===========================================================================

# The extraction rules hold no via resistance, so the cut layers take the
# set-up's values, given there in kilohms.
set layer_rc [open $::env(VIEW_LAYER_RC)]
foreach line [split [read $layer_rc] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) +-resistance (\S+)} $line -> via kilohms]} {
        set layer [[ord::get_db_tech] findLayer $via]
        if {$layer ne "NULL"} {
            $layer setResistance [expr {$kilohms * 1000.0}]
        }
    }
}
close $layer_rc

# The kit has one set of extraction rules, so there is one extraction corner.
define_process_corner -ext_model_index 0 $::env(VIEW_RC_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $::env(VIEW_SPEF)
