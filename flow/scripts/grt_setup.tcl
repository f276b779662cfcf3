# ---------------------------------------------------------------------------
# grt_setup.tcl   Cell list and margin ahead of global route repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_margin.tcl]
source [file join [file dirname [info script]] dont_use.tcl]
stage_margin grt

# Layer room of global route, where the level's route.mk sets it
# (GRT_LAYER_ADJUSTMENTS, pairs of layer and adjustment), over the
# platform's one adjustment for every layer.
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)] && $::env(GRT_LAYER_ADJUSTMENTS) ne ""} {
    foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
        puts "grt_setup: layer adjustment $layer $adjustment"
    }
}
