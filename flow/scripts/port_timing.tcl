# ---------------------------------------------------------------------------
# port_timing.tcl   Timing at each port of a linked, constrained design
# ---------------------------------------------------------------------------

# Every figure counts from the clock port's edge, so that a model and the
# flat netlist give the same numbers when the model is right:
#   setup   latest arrival at an input that meets setup (arrival + slack)
#   hold    earliest arrival at an input that meets hold (arrival - slack)
#   delay   arrival at an output from a register, latest and earliest
#   through delay from an input to an output, longest and shortest
# A startpoint or endpoint inside the design has a hierarchical name, a
# port has none.

proc inside {pin} {
    expr {[string first / [get_full_name $pin]] >= 0}
}

proc first_arrival {path_end} {
    get_property [lindex [get_property $path_end points] 0] arrival
}

proc last_arrival {path_end} {
    get_property [lindex [get_property $path_end points] end] arrival
}

# worst path end whose endpoint (or startpoint) lies inside, or on a port
proc pick {path_ends side want_inside} {
    foreach path_end $path_ends {
        if {[inside [get_property $path_end $side]] == $want_inside} {
            return $path_end
        }
    }
    return ""
}

set timing [open $::env(PORT_TIMING_OUT) w]
set outputs [all_outputs]

# ===========================================================================
# Inputs
# ===========================================================================

foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]

    foreach {delay figure sign} {max setup 1 min hold -1} {
        set path_ends [find_timing_paths -from $port -path_delay $delay -group_path_count 50 -endpoint_path_count 1 \
                           -unique_paths_to_endpoint -sort_by_slack]
        set path_end [pick $path_ends endpoint 1]
        if {$path_end ne ""} {
            set value [expr {[first_arrival $path_end] + $sign * [get_property $path_end slack]}]
            puts $timing "$name $figure $value"
        }
    }

    foreach {delay figure} {max through_max min through_min} {
        set path_ends [find_timing_paths -from $port -to $outputs -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        set path_end [pick $path_ends endpoint 0]
        if {$path_end ne ""} {
            puts $timing "$name $figure [expr {[last_arrival $path_end] - [first_arrival $path_end]}]"
        }
    }
}

# ===========================================================================
# Outputs
# ===========================================================================

foreach port $outputs {
    set name [get_full_name $port]

    foreach {delay figure} {max delay_max min delay_min} {
        set path_ends [find_timing_paths -to $port -path_delay $delay -group_path_count 50 -endpoint_path_count 50 \
                           -unique_paths_to_endpoint -sort_by_slack]
        set path_end [pick $path_ends startpoint 1]
        if {$path_end ne ""} {
            puts $timing "$name $figure [last_arrival $path_end]"
        }
    }
}

close $timing
