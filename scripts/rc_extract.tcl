# ---------------------------------------------------------------------------
# rc_extract.tcl   Unmerged OpenRCX extraction of a routed layout
# ---------------------------------------------------------------------------

# Inputs come in the environment: RC_LEFS (technology first), RC_DEF,
# RC_RULES, RC_SPEF and RC_CUTS (cut layer and ohms a via, in pairs).
foreach lef $::env(RC_LEFS) {
    read_lef $lef
}
read_def $::env(RC_DEF)

# via resistance
foreach {layer ohms} $::env(RC_CUTS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# No merging, so that each node's capacitance belongs to the wire segments
# that meet there, and node coordinates, so that each segment has a layer.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES) -max_res 0 -no_merge_via_res
write_spef -coordinates $::env(RC_SPEF)
