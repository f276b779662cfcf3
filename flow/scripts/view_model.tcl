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

set sdc_file [open $::env(VIEW_SDC)]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file

# ===========================================================================
# Clocks on several ports
# ===========================================================================

# The model writer refers every arc of a clock to the first of its ports.
# The shift clock enters at clk_core and clk_fabric, so the arcs of the
# fabric registers would carry the core tree's insertion. Each further port
# gets a clock of its own, with the same waveform and uncertainty, so that
# the arcs of its registers refer to its own tree. Other constraints on such
# a clock would not follow it, so they stop the script.
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] < 2} continue
    set name [get_name $clock]
    set period [get_property $clock period]
    set scale [expr {$period / [$clock period]}]
    set waveform [lmap edge [$clock waveform] { expr {$edge * $scale} }]
    set uncertainties {}
    foreach line $sdc_lines {
        set named [lmap {whole clock_name} [regexp -all -inline {\[get_clocks\s+\{?([^\]\}\s]+)\}?\]} $line] { set clock_name }]
        if {$name ni $named} continue
        if {[regexp {^set_clock_uncertainty\s+(-setup|-hold)\s+([0-9.]+)\s+\[get_clocks\s+[^\]]+\]\s*$} $line -> kind value]} {
            lappend uncertainties $kind $value
            continue
        }
        error "view_model: clock $name enters at several ports and is constrained by a line that its split would lose: $line"
    }
    create_clock -name $name -period $period -waveform $waveform [lindex $sources 0]
    set port_clocks [list $name]
    foreach port [lrange $sources 1 end] {
        set port_clock ${name}_[get_full_name $port]
        create_clock -name $port_clock -period $period -waveform $waveform $port
        lappend port_clocks $port_clock
        puts "view_model: clock $name at [get_full_name $port] written as $port_clock"
    }
    foreach port_clock $port_clocks {
        foreach {kind value} $uncertainties {
            set_clock_uncertainty $kind $value [get_clocks $port_clock]
        }
    }
}
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)

# pin groups, four spaces in
proc pin_group {text name} {
    set head "\n    pin(\"$name\") \{"
    set start [string first $head $text]
    if {$start < 0} { error "view_model: no pin $name in the model" }
    set end [string first "\n    \}" $text $start]
    list $start [expr {$end + 6}]
}

# Replaces the pin groups of the named ports in the model with those of a
# second model of the same session.
proc take_pins {second names} {
    set handle [open $::env(VIEW_LIB)]
    set model [read $handle]
    close $handle
    set handle [open $second]
    set second_model [read $handle]
    close $handle
    foreach name $names {
        lassign [pin_group $second_model $name] from to
        set group [string range $second_model $from [expr {$to - 1}]]
        lassign [pin_group $model $name] from to
        set model [string replace $model $from [expr {$to - 1}] $group]
    }
    set handle [open $::env(VIEW_LIB) w]
    puts -nonewline $handle $model
    close $handle
    file delete $second
}

# timing groups of one kind of check in a pin group, six spaces in
proc check_groups {group kind} {
    set found {}
    set start 0
    while {[set start [string first "\n      timing() \{" $group $start]] >= 0} {
        set end [expr {[string first "\n      \}" $group $start] + 8}]
        regexp {timing_type : (\w+);} [string range $group $start $end] -> type
        if {[lindex [split $type _] 0] in [dict get {setup {setup recovery} hold {hold removal}} $kind]} {
            lappend found [string range $group $start [expr {$end - 1}]]
        }
        set start $end
    }
    return $found
}

# Replaces the checks of the given kinds at the named ports with those of a
# second model of the same session, keeping the ports' other arcs.
proc take_checks {second names kinds} {
    set handle [open $::env(VIEW_LIB)]
    set model [read $handle]
    close $handle
    set handle [open $second]
    set second_model [read $handle]
    close $handle
    foreach name $names {
        lassign [pin_group $model $name] from to
        set group [string range $model $from [expr {$to - 1}]]
        lassign [pin_group $second_model $name] second_from second_to
        set second_group [string range $second_model $second_from [expr {$second_to - 1}]]
        foreach kind $kinds {
            foreach check [check_groups $group $kind] {
                set at [string first $check $group]
                set group [string replace $group $at [expr {$at + [string length $check] - 1}]]
            }
            set group [string replace $group end-5 end "[join [check_groups $second_group $kind] {}]\n    \}"]
        }
        set model [string replace $model $from [expr {$to - 1}] $group]
    }
    set handle [open $::env(VIEW_LIB) w]
    puts -nonewline $handle $model
    close $handle
    file delete $second
}

# ===========================================================================
# Exceptions to pins
# ===========================================================================

# The model writer leaves out every path exception with -to or -through. A
# false path to register or partition pins is kept by disabling the checks
# of its kind at those pins and writing the model again, from which the
# input ports behind it take their checks of that kind. The timer disables
# a check edge for every kind between its two pins, so the ports' other
# checks stay those of the first model. Exceptions between clocks are the
# top's to apply, since the model's arcs carry no launching clock, and the
# bounds from ports without clock latency are kept below. Any other such
# exception stops the script, since the model would not carry it.
set excepted {}
set number 0
foreach line $sdc_lines {
    if {![regexp {^set_(false_path|multicycle_path|max_delay|min_delay)\s} $line]} continue
    if {[regexp {\s-through\s} $line]} { error "view_model: the model can't carry this exception: $line" }
    if {![regexp {\s-to\s} $line]} continue
    if {[regexp {\s-from\s+\[get_clocks\s} $line] && [regexp {\s-to\s+\[get_clocks\s} $line]} continue
    if {[regexp {^set_max_delay\s.*-ignore_clock_latency\s.*-from\s+\[get_ports\s} $line]} continue
    if {![regexp {^set_false_path\s} $line] || ![regexp {\s-to\s+\[get_pins\s+(\{[^\}]*\}|[^\]\s]+)\]} $line -> to_pins]} {
        error "view_model: the model can't carry this exception: $line"
    }
    set kinds {setup hold}
    if {[regexp {\s-setup\s} $line]} { set kinds setup }
    if {[regexp {\s-hold\s} $line]} { set kinds hold }

    set pins [get_pins [string trim $to_pins "{}"]]
    if {[regexp {\s-from\s+\[get_ports\s+(\{[^\}]*\}|[^\]\s]+)\]} $line -> from_ports]} {
        set starts [lmap port [get_ports [string trim $from_ports "{}"]] { get_full_name $port }]
    } elseif {[regexp {\s-from\s} $line]} {
        error "view_model: the model can't carry this exception: $line"
    } else {
        set starts [lmap start [get_fanin -to $pins -startpoints_only -flat] { get_full_name $start }]
    }
    set names [lmap port [all_inputs] { if {[get_full_name $port] ni $starts} continue; get_full_name $port }]

    set disabled {}
    foreach pin $pins {
        foreach edge [get_timing_edges -to $pin] {
            set role [$edge role]
            if {("setup" in $kinds && [regexp {setup|recovery} $role]) || ("hold" in $kinds && [regexp {hold|removal} $role])} {
                lappend disabled $edge
            }
        }
    }
    if {![llength $disabled] || ![llength $names]} {
        error "view_model: exception with no check or no input port behind it: $line"
    }
    foreach name $names {
        if {[dict exists $excepted $name]} { error "view_model: $name lies behind two exceptions to pins" }
        dict set excepted $name 1
    }

    foreach edge $disabled {
        set_disable_timing $edge
    }
    set second $::env(VIEW_LIB).exception[incr number]
    write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $second
    foreach edge $disabled {
        unset_disable_timing $edge
    }
    take_checks $second $names $kinds
    puts "view_model: [llength $disabled] $kinds checks at [llength $pins] pins left out, [llength $names] inputs take their $kinds checks from the second model: $line"
}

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
set bounded {}
set ideal {}
foreach line $sdc_lines {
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
puts "view_model: [dict size $ideal] register clock pins behind bounds without clock latency from [dict keys $bounded]"

foreach name [dict keys $bounded] {
    if {[dict exists $excepted $name]} { error "view_model: $name lies behind an exception to pins and a bound without clock latency" }
}

if {[dict size $ideal]} {
    set_clock_latency 0 [dict values $ideal]
    set second $::env(VIEW_LIB).ideal
    write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $second
    take_pins $second [dict keys $bounded]
}
