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
# Balance of the partitions against the top's registers
# ===========================================================================

# The tree builder balances each partition by the clock tree path of its
# timing view. On the top routed at 04:27 that left the partitions'
# registers 9 to 41 ps ahead of the top's own at sign-off (u_engine_4 at
# 40.8 ps, against the 30 ps of the specification's clock section, in the
# project's clock-tree check). A partition's registers arrive at its clock
# pin's arrival plus its own mean insertion, which the session of its slow
# view records; on that layout this sum gave each partition's offset 4 to
# 6 ps more negative than the check. A BUFx12 in front of a partition's
# clock pin delays it by about 20 ps at the slow corner (a BUFx4 by 40 ps,
# with a 68 ps slew into the pin's 19.6 fF), so a partition gets one
# while it is early by more than about half of that past the aim below. A
# partition that is late is left as it is and reported.
set engine_insertion_file $::env(ENGINE_INSERTION_FILE)
if {![file readable $engine_insertion_file]} {
    utl::error FLW 36 "no partition insertion record $engine_insertion_file"
}
set handle [open $engine_insertion_file]
set engine_insertion [lindex [read $handle] 0]
close $handle
if {![string is double -strict $engine_insertion] || $engine_insertion <= 0.0} {
    utl::error FLW 37 "unreadable partition insertion in $engine_insertion_file"
}

proc top_register_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "rqd_engine"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 38 "no top register of clk_core has a clock arrival"
    }
    return [expr {$total / $count}]
}

proc partition_offset {name insertion} {
    set arrival [get_property [get_pins $name/clk_core] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        utl::error FLW 39 "no clock arrival at $name/clk_core"
    }
    return [expr {$arrival + $insertion - [top_register_mean]}]
}

# Offset in ps below which a partition gets a buffer, and most buffers for
# one partition. The estimate of this stage reads each partition 9 to 14 ps
# earlier than the routed block does at sign-off (the top routed at 20:35:
# +1.3 to +8.0 ps here, +10.1 to +20.9 ps in the project's clock-tree
# check). About 5 ps of that is the 32 ps slew at the partition's clock pin,
# which the insertion of its timing view, taken at an ideal edge, leaves
# out, and the rest is the routed tree. The buffers therefore aim 10 ps
# early, and a partition gets one while it is early by more than that and
# half a buffer.
set partition_early_limit -22.0
set partition_buffers_max 2
set partition_buffers 0
foreach partition [get_cells -filter "ref_name == rqd_engine" *] {
    set name [get_full_name $partition]
    set offset [partition_offset $name $engine_insertion]
    set before $offset
    set added 0
    while {$offset < $partition_early_limit && $added < $partition_buffers_max} {
        insert_buffer -load_pins [get_pins $name/clk_core] -buffer_cell BUFx12_ASAP7_75t_L \
            -buffer_name ${name}_clock_balance -net_name ${name}_clock_balance
        incr added
        estimate_parasitics -placement
        set offset [partition_offset $name $engine_insertion]
    }
    incr partition_buffers $added
    puts "cts_finish: $name registers [format %+.1f $before] ps from the top's own, [format %+.1f $offset] ps\
          after $added balance buffers (insertion [format %.1f $engine_insertion] ps)"
}
puts "cts_finish: $partition_buffers partition balance buffers"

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
