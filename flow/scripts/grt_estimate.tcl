# ---------------------------------------------------------------------------
# grt_estimate.tcl   Global-route parasitics with the clock-net correction
# ---------------------------------------------------------------------------

# The global-route estimate charges a clock wire the capacitance per micron
# of its layer, as it does a signal wire; extraction of the routed layout
# gives the tree's wires less (fewer neighbours, and twice the spacing on
# the trunk). The set-up's clock_rc.tcl holds one factor for the clock nets
# with the tree's non-default rule and one for the other clock nets, fitted
# by scripts/clock_rc_fit.py. This estimates every net from the global
# routes, writes the estimate as SPEF, scales the clock nets' capacitance by
# their factors (flow/scripts/clock_estimate.py) and reads those nets back
# over the estimate; all other nets keep the estimate as it is.
#
# clock_rc is the set-up's clock_rc.tcl, work a folder for the files.
proc estimate_global_route_parasitics {clock_rc work} {
    if {![file exists $clock_rc]} {
        error "estimate_global_route_parasitics: no set-up file $clock_rc"
    }
    source $clock_rc
    file mkdir $work
    set spef [file join $work grt_estimate.spef]
    set nets [file join $work grt_clock_nets.txt]
    foreach path [concat [list $nets] [glob -nocomplain -directory $work grt_estimate*.spef grt_clock*.spef]] {
        file delete -force $path
    }
    estimate_parasitics -global_routing -spef_file $spef
    set out [open $nets w]
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set kind [expr {[$net getNonDefaultRule] eq "NULL" ? "other" : "ndr"}]
        puts $out "[$net getName] $kind"
        incr count
    }
    close $out
    if {$count == 0} {
        error "estimate_global_route_parasitics: the database has no clock net"
    }
    # With several corners the estimate writes one file a corner,
    # grt_estimate_CORNER.spef, and each is read back for its corner.
    if {[file exists $spef]} {
        set files [list $spef ""]
    } else {
        set files {}
        foreach path [lsort [glob -nocomplain -directory $work grt_estimate_*.spef]] {
            regexp {grt_estimate_(.+)\.spef$} [file tail $path] -> corner
            lappend files $path $corner
        }
    }
    if {[llength $files] == 0} {
        error "estimate_global_route_parasitics: the estimate wrote no SPEF in $work"
    }
    foreach {path corner} $files {
        set clock [file join $work "grt_clock[expr {$corner eq "" ? "" : "_$corner"}].spef"]
        puts [exec python3 $::grt_estimate_script --spef $path --nets $nets \
            --ndr [dict get $::clock_c_factors ndr] --other [dict get $::clock_c_factors other] --out $clock]
        if {$corner eq ""} {
            read_spef $clock
        } else {
            read_spef -corner $corner $clock
        }
    }
}

# The script folder is taken when this file is read, since a procedure's
# [info script] names the file that calls it.
set ::grt_estimate_script [file join [file dirname [file normalize [info script]]] clock_estimate.py]
