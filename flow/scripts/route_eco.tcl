# ---------------------------------------------------------------------------
# route_eco.tcl   Reroute of the nets the router left in violation
# ---------------------------------------------------------------------------

# The router can end with a few violations that its own iterations no longer
# touch (one V4 cut spacing between two signal nets on the partition routed
# at 23:24). Their nets lose their wires and are routed again on their
# global guides, at most three rounds.
proc violation_nets {report} {
    set nets {}
    if {![file exists $report]} {
        return $nets
    }
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {![string match "*srcs:*" $line]} continue
        foreach word [lrange [split [string trim $line]] 1 end] {
            if {[string match "net:*" $word]} {
                set name [string range $word 4 end]
                if {[lsearch -exact $nets $name] < 0} {
                    lappend nets $name
                }
            }
        }
    }
    close $handle
    return $nets
}

set eco_report $::env(REPORTS_DIR)/5_route_drc.rpt
set eco_block [ord::get_db_block]
for {set eco_round 1} {$eco_round <= 3} {incr eco_round} {
    set eco_nets {}
    foreach name [violation_nets $eco_report] {
        set net [$eco_block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        lappend eco_nets $net
    }
    if {[llength $eco_nets] == 0} {
        puts "route_eco: no signal net in violation"
        break
    }
    puts "route_eco: round $eco_round, [llength $eco_nets] nets routed again: [lmap net $eco_nets {$net getName}]"

    global_route -start_incremental
    foreach net $eco_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    set eco_args [list -output_drc $eco_report -verbose 1]
    foreach {variable option} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                               VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            lappend eco_args $option $::env($variable)
        }
    }
    detailed_route {*}$eco_args
}
