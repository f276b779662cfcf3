# ---------------------------------------------------------------------------
# eco_repair.tcl   Timing repair of the routed ECO
# ---------------------------------------------------------------------------

# The ECO script has set every start cell and net dont_touch, so only the
# new cells and nets are sized or buffered. Routes that the repair changes
# are routed again by it, and nets left in violation by the ECO's own loop.
source flow/scripts/stage_margin.tcl
set margins [stage_margin route]

repair_routed_timing -setup_margin [dict get $margins setup] -hold_margin [dict get $margins hold] \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -skip_layers \
    -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]

source flow/scripts/route_eco.tcl
