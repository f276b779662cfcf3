# ---------------------------------------------------------------------------
# route_balance.tcl   Partitions' clock balance on extracted routes
# ---------------------------------------------------------------------------

# The tree stage balances the partitions by an estimate, which the routed
# trunks can leave far behind: on the top routed at 21:44 one trunk net to
# the east pair took 51 um of M2 and 57 um of M4 in detailed routing, and
# sign-off read the partitions -30.9 to +16.9 ps from the top's own
# registers. Here the routed top is extracted, and a partition whose
# registers come more than 18 ps early gets a BUFx12 (about 22 ps) in front
# of its clock pin, routed as an ECO. A late partition is left as it is and
# reported.
set block [ord::get_db_block]
extract_parasitics -ext_model_file $::env(RCX_RULES)

set handle [open $::env(ENGINE_INSERTION_FILE)]
set engine_insertion [lindex [read $handle] 0]
close $handle

proc balance_top_mean {} {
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
        error "route_balance: no top register of clk_core has a clock arrival"
    }
    return [expr {$total / $count}]
}

proc balance_offset {name insertion} {
    set arrival [get_property [get_pins $name/clk_core] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "route_balance: no clock arrival at $name/clk_core"
    }
    return [expr {$arrival + $insertion - [balance_top_mean]}]
}

set early_limit -18.0
set top_mean [balance_top_mean]
set early {}
foreach partition [get_cells -filter "ref_name == rqd_engine" *] {
    set name [get_full_name $partition]
    set offset [balance_offset $name $engine_insertion]
    puts [format "route_balance: %s registers %+.1f ps from the top's own (mean %.1f ps)" $name $offset $top_mean]
    if {$offset < $early_limit} {
        lappend early $name
    }
}

set new_nets {}
foreach name $early {
    set old_net [[[$block findInst $name] findITerm clk_core] getNet]
    insert_buffer -load_pins [get_pins $name/clk_core] -buffer_cell BUFx12_ASAP7_75t_L \
        -buffer_name ${name}_route_balance -net_name ${name}_route_balance
    lappend new_nets $old_net [[[$block findInst $name] findITerm clk_core] getNet]
    puts "route_balance: $name gets a BUFx12 in front of its clock pin"
}

# The new buffers are legalized, and the nets they split are routed again.
if {[llength $new_nets]} {
    detailed_placement
    global_route -start_incremental
    foreach net $new_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set balance_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
    if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
        lappend balance_args -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$balance_args
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach partition [get_cells -filter "ref_name == rqd_engine" *] {
        set name [get_full_name $partition]
        puts [format "route_balance: %s registers %+.1f ps from the top's own on the routed ECO" $name \
            [balance_offset $name $engine_insertion]]
    }
}
