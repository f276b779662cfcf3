# ---------------------------------------------------------------------------
# route_repair.tcl   Timing repair on extracted routes
# ---------------------------------------------------------------------------

source flow/scripts/stage_margin.tcl
source flow/scripts/dont_use.tcl
set margins [stage_margin route]

repair_routed_timing -setup_margin [dict get $margins setup] -hold_margin [dict get $margins hold] \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

# A level's own step on the repaired routes, if it has one
if {[info exists ::env(ROUTE_BALANCE_TCL)] && $::env(ROUTE_BALANCE_TCL) ne ""} {
    source $::env(ROUTE_BALANCE_TCL)
}

# Nets left in violation are routed again.
source flow/scripts/route_eco.tcl
