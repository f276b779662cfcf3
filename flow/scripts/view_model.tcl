# ---------------------------------------------------------------------------
# view_model.tcl   Timing model of one corner and one mode
# ---------------------------------------------------------------------------

# One corner and one mode are loaded per session, so the model carries that
# corner's own clock-to-output and checks.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The parasitics come first, so that the port budgets count from the mean
# clock arrival of the extracted tree.
read_spef $::env(VIEW_SPEF)

# The constraints are the mode's own without set_driving_cell, which would
# count the port driver into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)
