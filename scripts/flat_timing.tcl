# ---------------------------------------------------------------------------
# flat_timing.tcl   Timing of the whole hierarchy in one session
# ---------------------------------------------------------------------------

# Inputs come in the environment: FLAT_LIBS, FLAT_NETLISTS (blocks first),
# FLAT_TOP, FLAT_SPEF (top level), FLAT_BLOCK_SPEFS (instance and file
# pairs), FLAT_SDC, FLAT_RESULT and, for the clock tree check,
# FLAT_CLOCK_PINS.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# parasitics, each block's under its instance
proc read_parasitics {} {
    read_spef $::env(FLAT_SPEF)
    foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
        read_spef -path $instance $spef
    }
}
read_parasitics

# Every driver with a load must have its wires; a block whose parasitics
# miss its instance would otherwise be timed without them.
set annotation $::env(FLAT_RESULT).annotation
report_parasitic_annotation -report_unannotated > $annotation
set loaded {}
set listing [open $annotation]
foreach line [split [read $listing] "\n"] {
    if {![string match " *" $line]} continue
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} continue
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] > 0} {
        lappend loaded [get_full_name $pin]
    }
}
close $listing
puts "unannotated drivers with loads: [llength $loaded]"
foreach pin [lrange $loaded 0 19] {
    puts "  $pin"
}

# The constraints take the built clock tree's arrivals, and pick their port
# reference registers by them; the parasitics are read again for the
# constraints' loads.
# Port budgets count from the mean arrival at the top's own registers, as at
# sign-off, where each partition is its timing view. The clock is therefore
# held at each partition's clock pin while the constraints are read, so that
# the partitions' registers and SRAMs are left out of that mean.
set block_clock_loads {}
foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
    set net [get_nets -quiet $instance/clk_core]
    if {$net eq ""} {
        error "no clock net clk_core inside $instance"
    }
    lappend block_clock_loads {*}[get_pins -of_objects $net -filter "direction == input && !is_hierarchical"]
}
if {[llength $block_clock_loads] > 0} {
    set_case_analysis 0 $block_clock_loads
}
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}
if {[llength $block_clock_loads] > 0} {
    unset_case_analysis $block_clock_loads
}
read_parasitics

# Partition scan links
# In functional mode the top false-paths setup into the partitions' scan_in
# pins, on the proof given with that exception: with scan_en held at 0 no
# register takes its scan input. In the flat netlist those pins are
# hierarchical, where an exception ends no path, so the same exception goes
# on the leaf inputs that they feed.
# A session of the partition alone has no such pins.
set links [get_pins -quiet {u_engine_*/scan_in[*]}]
if {$::env(SIGNOFF_MODE) eq "func" && [llength $links] > 0} {
    set leaves [get_fanout -from $links -endpoints_only -flat]
    puts "scan link leaf inputs false-pathed for setup: [llength $leaves] behind [llength $links] partition pins"
    if {[llength $leaves] == 0} {
        error "no leaf input found behind the partitions' scan_in pins"
    }
    set_false_path -setup -to $leaves
}

# reports
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

set result [open $::env(FLAT_RESULT) w]
puts $result "setup_wns [worst_slack -max]"
puts $result "setup_tns [total_negative_slack -max]"
puts $result "hold_wns [worst_slack -min]"
puts $result "hold_tns [total_negative_slack -min]"
puts $result "unannotated [llength $loaded]"
close $result

# Clock arrival at every register and macro clock pin, without the derates,
# so that the figures are the tree's own delays at this corner.
if {[info exists ::env(FLAT_CLOCK_PINS)]} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set pins [open $::env(FLAT_CLOCK_PINS) w]
    foreach pin [all_registers -clock_pins] {
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        puts $pins "[get_full_name $pin] [get_property $pin arrival_max_rise] [join $clocks ,]"
    }

    # registers that launch into each SRAM or capture from it
    foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
        set clock_pin [get_pins -of_objects $macro -filter "is_register_clock"]
        set outputs [get_pins -of_objects $macro -filter "direction == output"]
        set inputs [get_pins -of_objects $macro -filter "direction == input && !is_clock"]
        set neighbours {}
        foreach end [get_fanout -from $outputs -endpoints_only -flat] {
            foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock"] {
                dict set neighbours [get_full_name $pin] [get_property $pin arrival_max_rise]
            }
        }
        foreach start [get_fanin -to $inputs -startpoints_only -flat] {
            if {[get_property $start is_register_clock]} {
                dict set neighbours [get_full_name $start] [get_property $start arrival_max_rise]
            }
        }
        set arrivals [dict values $neighbours]
        if {[llength $arrivals] > 0} {
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            puts $pins "NEIGHBOURS [get_full_name $clock_pin] [llength $arrivals] $mean"
        }
    }
    close $pins
}
