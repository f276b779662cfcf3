# ---------------------------------------------------------------------------
# grt_finish.tcl   Fresh route, second repair, SLVT cap and slack record
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_margin.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] grt_estimate.tcl]
stage_margin grt

# Every estimate of this step carries the set-up's clock-net correction
# (grt_estimate.tcl). The stock step before this hook repairs on the plain
# estimate.
set clock_rc [file join [file dirname $::env(STAGE_MARGINS_TCL)] clock_rc.tcl]
set estimate_work [file join $::env(OBJECTS_DIR) grt_estimate]

# Fresh global route
# Each repair round of the stock global-route step routes its changed nets
# again incrementally, around the routes already laid, and those are the
# nets of the critical paths. On the partition routed at 03:50 that left
# the estimate of the 1,000 worst endpoints 48.8 ps (mean magnitude) from
# sign-off, while a fresh global route of the same netlist, with the same
# layer adjustments, came to 29.9 ps (runs/2026-12-21_grt_correlation.rst).
# So every net is routed once more from scratch before the last repair.
# A fresh route with no repair after it left one SRAM write-data net at a
# 540 ps slew and the routed setup slack at 44 ps against 98, so the
# repair rounds below follow it.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_fresh.rpt
estimate_global_route_parasitics $clock_rc $estimate_work

# Second repair: limits, then timing, each followed by an incremental
# route of the nets it changed.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair_design.rpt

estimate_global_route_parasitics $clock_rc $estimate_work
if {[worst_slack -max] < $::env(SETUP_SLACK_MARGIN) || [worst_slack -min] < 0} {
    global_route -start_incremental
    repair_timing_helper
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
}

# The cap ranks SLVT cells on placement estimates; global route parasitics
# are estimated again after it.
source [file join [file dirname [info script]] vt_cap.tcl]

estimate_global_route_parasitics $clock_rc $estimate_work
stage_report grt
