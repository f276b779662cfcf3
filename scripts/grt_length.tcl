# ---------------------------------------------------------------------------
# grt_length.tcl   Wire length behind the global-route estimate
# ---------------------------------------------------------------------------

# Inputs come in the environment: STAGE_LIBS, STAGE_DB, STAGE_LAYERS and
# STAGE_VIAS (names), and STAGE_SPEF, the stem of the two files written.
foreach lib $::env(STAGE_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)

# Unit values: 1 fF/um of capacitance, then 1 kohm/um of resistance, with
# free vias. The totals are then lengths in um, and in nm for resistance,
# which keeps the estimate's 1 mohm junction resistors out of the figure.
proc unit_estimate {resistance capacitance spef} {
    foreach layer $::env(STAGE_LAYERS) {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach via $::env(STAGE_VIAS) {
        set_layer_rc -via $via -resistance 0.0
    }
    estimate_parasitics -global_routing -spef_file $spef
}

unit_estimate 0.0 1.0 $::env(STAGE_SPEF).capacitance
unit_estimate 1.0 0.0 $::env(STAGE_SPEF).resistance
