# ---------------------------------------------------------------------------
# view_spef.tcl   Routed level's parasitics from its final DEF
# ---------------------------------------------------------------------------

foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

# ===========================================================================
# Cut resistances
# ===========================================================================

# The extraction rules hold no via resistance and the LEF gives none, so the
# cut layers take the set-up's values, given there in kilohms.
set cuts 0
set layer_rc [open $::env(VIEW_LAYER_RC)]
foreach line [split [read $layer_rc] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) +-resistance (\S+)} $line -> via kilohms]} {
        set layer [[ord::get_db_tech] findLayer $via]
        if {$layer eq "NULL"} {
            error "$via of $::env(VIEW_LAYER_RC) is not a layer of the LEF"
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $layer_rc
if {$cuts == 0} {
    error "$::env(VIEW_LAYER_RC) gives no via resistance"
}

foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts [format "cut layer %-3s %6.2f ohm" [$layer getName] [$layer getResistance]]
    }
}

# ===========================================================================
# Extraction
# ===========================================================================

define_process_corner -ext_model_index 0 $::env(VIEW_RC_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $::env(VIEW_SPEF)
