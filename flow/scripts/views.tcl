# ---------------------------------------------------------------------------
# views.tcl   Routed partition LEF and one corner's timing view
# ---------------------------------------------------------------------------

# One corner is loaded per session, so the view carries that corner's own
# clock-to-output and checks.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The constraints come without set_driving_cell. The scan enable is left
# free so that the view keeps its scan arcs for shift mode.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(VIEW_SPEF)

# The top supplies the source latency.
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max
report_worst_slack -min

# Mean clock arrival at the partition's registers from its clock port, which
# the top's tree balance adds to the arrival at each partition's clock pin.
# The SRAMs' clock pins (clk) are left out, as in the project's clock-tree
# check.
if {[info exists ::env(VIEW_INSERTION)] && $::env(VIEW_INSERTION) ne ""} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins -edge_triggered] {
        if {[string match */clk [get_full_name $pin]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "views: no register of clk_core has a clock arrival"
    }
    set handle [open $::env(VIEW_INSERTION) w]
    puts $handle [format "%.1f %d" [expr {$total / $count}] $count]
    close $handle
    puts "views: mean register clock arrival [format %.1f [expr {$total / $count}]] ps over $count registers"
}

write_timing_model -library_name rqd_engine_$::env(VIEW_CORNER) -cell_name rqd_engine $::env(VIEW_LIB)

if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
