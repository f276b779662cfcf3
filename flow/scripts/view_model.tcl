# ---------------------------------------------------------------------------
# view_model.tcl   Timing model of one corner and one mode
# ---------------------------------------------------------------------------

# One corner and one mode are loaded per session, so the model carries that
# corner's own clock-to-output and checks.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The parasitics come first, so that the port budgets count from the mean
# clock arrival of the extracted tree.
read_spef $::env(VIEW_SPEF)

# The constraints are the mode's own without set_driving_cell, which would
# count the port driver into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)

# ===========================================================================
# Bounds without clock latency
# ===========================================================================

# The model writer takes each register's clock latency off its checks. Under
# a set_max_delay -ignore_clock_latency from a port (the resets rst_core_n
# and ahb_hresetn at the top) the bound counts without that latency, and
# those ports' checks would come out optimistic by the whole insertion. Their
# pins are written again with the registers behind the bound clocked
# ideally, and replace the first model's. The clock pins' insertion stays
# that of the first model.
set sdc_file [open $::env(VIEW_SDC)]
set bounded {}
set ideal {}
foreach line [split [read $sdc_file] "\n"] {
    if {![regexp {^set_max_delay\s.*-ignore_clock_latency} $line]} continue
    if {![regexp {\-from\s+\[get_ports\s+(\{[^\}]*\}|[^\]\s]+)\]} $line -> ports]} continue
    set clock ""
    regexp {\-to\s+\[get_clocks\s+([^\]\s]+)\]} $line -> clock
    foreach port [get_ports [string trim $ports "{}"]] {
        dict set bounded [get_full_name $port] 1
    }
    foreach end [get_fanout -from [get_ports [string trim $ports "{}"]] -endpoints_only -flat] {
        foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock"] {
            if {$clock ne "" && $clock ni [lmap reached [get_property $pin clocks] { get_name $reached }]} continue
            dict set ideal [get_full_name $pin] $pin
        }
    }
}
close $sdc_file
puts "view_model: [dict size $ideal] register clock pins behind bounds without clock latency from [dict keys $bounded]"

if {[dict size $ideal]} {
    set_clock_latency 0 [dict values $ideal]
    set second $::env(VIEW_LIB).ideal
    write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $second

    # pin groups, four spaces in
    proc pin_group {text name} {
        set head "\n    pin(\"$name\") \{"
        set start [string first $head $text]
        if {$start < 0} { error "view_model: no pin $name in the model" }
        set end [string first "\n    \}" $text $start]
        list $start [expr {$end + 6}]
    }
    set handle [open $::env(VIEW_LIB)]
    set model [read $handle]
    close $handle
    set handle [open $second]
    set ideal_model [read $handle]
    close $handle
    foreach name [dict keys $bounded] {
        lassign [pin_group $ideal_model $name] from to
        set group [string range $ideal_model $from [expr {$to - 1}]]
        lassign [pin_group $model $name] from to
        set model [string replace $model $from [expr {$to - 1}] $group]
    }
    set handle [open $::env(VIEW_LIB) w]
    puts -nonewline $handle $model
    close $handle
    file delete $second
}
