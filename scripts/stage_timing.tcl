# ---------------------------------------------------------------------------
# stage_timing.tcl   Slack of a flow stage or of the sign-off layout
# ---------------------------------------------------------------------------

# Inputs come in the environment: STAGE_LIBS, either STAGE_DB or
# STAGE_NETLIST, STAGE_TOP and STAGE_SPEF, STAGE_SDC, STAGE_PARASITICS
# (none, placement, global_routing, extraction or spef), STAGE_TREE (1 once
# the clock tree is built), STAGE_LAYER_RC, STAGE_RULES, STAGE_RESULT and
# STAGE_ENDPOINTS.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts grt_estimate.tcl]

foreach lib $::env(STAGE_LIBS) {
    read_liberty $lib
}

if {[info exists ::env(STAGE_DB)]} {
    read_db $::env(STAGE_DB)
} else {
    read_verilog $::env(STAGE_NETLIST)
    link_design $::env(STAGE_TOP)
}

# Before placement the cells have no location, so the floorplan is timed on
# a trial placement between the placed macros and partitions, timing-driven
# and with the buffers on long wires that the placement stage's repair
# gives, as the flow's own placement will be. Without it the wires across
# the top's channels are left out, and the floorplan reads better than the
# routed layout by more than its margin.
if {$::env(STAGE_PARASITICS) eq "trial_placement"} {
    source $::env(STAGE_LAYER_RC)
    set ::clock_tree_built 0
    foreach sdc $::env(STAGE_SDC) {
        read_sdc $sdc
    }
    global_placement -skip_io -timing_driven
    estimate_parasitics -placement
    repair_design
}

proc stage_parasitics {} {
    switch $::env(STAGE_PARASITICS) {
        none {
        }
        trial_placement {
            source $::env(STAGE_LAYER_RC)
            estimate_parasitics -placement
        }
        spef {
            read_spef $::env(STAGE_SPEF)
        }
        extraction {
            extract_parasitics -for_timing -ext_model_file $::env(STAGE_RULES)
        }
        global_routing {
            # the flow's global-route estimate, with the set-up's clock-net
            # correction from the folder of the layer RC
            source $::env(STAGE_LAYER_RC)
            estimate_global_route_parasitics \
                [file join [file dirname $::env(STAGE_LAYER_RC)] clock_rc.tcl] \
                [file dirname $::env(STAGE_RESULT)]
        }
        default {
            source $::env(STAGE_LAYER_RC)
            estimate_parasitics -$::env(STAGE_PARASITICS)
        }
    }
}

# The constraints pick their port reference registers by clock arrival, so
# the parasitics come first; they are read again for the constraints' loads.
stage_parasitics
set ::clock_tree_built $::env(STAGE_TREE)
foreach sdc $::env(STAGE_SDC) {
    read_sdc $sdc
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
stage_parasitics

# slack of every timed endpoint, worst first
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end > $::env(STAGE_ENDPOINTS).max
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format end > $::env(STAGE_ENDPOINTS).min
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

set result [open $::env(STAGE_RESULT) w]
puts $result "setup_wns [worst_slack -max]"
puts $result "hold_wns [worst_slack -min]"
close $result
