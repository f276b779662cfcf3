# ---------------------------------------------------------------------------
# cts_finish.tcl   Constraints behind the top's tree, then repair
# ---------------------------------------------------------------------------

source flow/scripts/stage_margin.tcl
source flow/scripts/stage_report.tcl
stage_margin cts

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# Skew counts the partitions' own insertion from their timing views.
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# ===========================================================================
# Balance of the two trees
# ===========================================================================

# In shift mode one tester clock drives both clock ports, and the port
# budgets count from the mean arrival of all its registers. The tree builder
# balances each clock net alone: on the top routed at 23:05 the fabric tree
# came out about 0.45 ns shorter than the core tree, whose registers follow
# the partitions' insertion, and the AHB outputs missed hold in shift mode
# by 0.19 ns. Buffers at the fabric root bring its mean arrival up to the
# core's.
proc mean_clock_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 31 "no register of $clock has a clock arrival"
    }
    return [expr {$total / $count}]
}

set fabric_root [get_nets -of_objects [get_ports clk_fabric]]
set balance_step 20.0
set balance_buffers 0
set arrival_gap [expr {[mean_clock_arrival clk_core] - [mean_clock_arrival clk_fabric]}]
puts "cts_finish: core minus fabric mean clock arrival [format %.1f $arrival_gap] ps before balance"
while {$arrival_gap > $balance_step && $balance_buffers < 40} {
    insert_buffer -net $fabric_root -buffer_cell BUFx4_ASAP7_75t_L -buffer_name fabric_balance
    incr balance_buffers
    estimate_parasitics -placement
    set arrival_gap [expr {[mean_clock_arrival clk_core] - [mean_clock_arrival clk_fabric]}]
}
puts "cts_finish: $balance_buffers fabric balance buffers, core minus fabric [format %.1f $arrival_gap] ps"

# ===========================================================================
# Repair
# ===========================================================================

# The scan enable was held constant through placement, so its tree to every
# scan flip-flop and partition gets its slew and load repair here.
repair_design_helper

repair_timing_helper
detailed_placement

source flow/scripts/vt_cap.tcl

estimate_parasitics -placement
stage_report cts
