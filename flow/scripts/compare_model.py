# ---------------------------------------------------------------------------
# compare_model.py   Timing model of a level against its flat timing
# ---------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

from check_views import port_declarations, read_libs, session, wrapper

SCRIPT = pathlib.Path(__file__).resolve().parent / "port_timing.tcl"

FIGURES = {
    "setup": "input, latest arrival for setup",
    "hold": "input, earliest arrival for hold",
    "delay_max": "output, latest arrival",
    "delay_min": "output, earliest arrival",
    "through_max": "input to output, longest",
    "through_min": "input to output, shortest",
    "insertion_max": "clock insertion, latest",
    "insertion_min": "clock insertion, earliest",
}


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--limit", type=float, default=35.0, help="ps")
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--block", nargs="*", default=[],
                        help="NAME:DIR of a partition's views, timed flat by its netlist and SPEF")
    parser.add_argument("--reuse-flat", action="store_true", help="keep the flat figures of an earlier run")
    parser.add_argument("--flat-tool", default="sta", help="timer of the flat sessions")
    parser.add_argument("--lefs", nargs="*", default=[], help="read before the flat netlists, for a timer that links by LEF")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("CORNER", "LIB"),
                        help="a corner's name and its standard-cell libraries")
    return parser.parse_args()


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        port, figure, value = line.split()
        figures[(port, figure)] = float(value)
    return figures


# ===========================================================================
# Clock insertion
# ===========================================================================

# Flat: the clock's arrival at every register clock pin, earliest and latest.
INSERTION = """
set earliest ""
set latest ""
foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || "INF" in [list $early $late] || "-INF" in [list $early $late]} continue
    if {$earliest eq "" || $early < $earliest} { set earliest $early }
    if {$latest eq "" || $late > $latest} { set latest $late }
}
set timing [open $::env(PORT_TIMING_OUT) a]
puts $timing "clk_core insertion_min $earliest"
puts $timing "clk_core insertion_max $latest"
close $timing
"""


# Flat, for each clock: the arrival at every register clock pin that it
# reaches, partitions' registers and SRAMs included, under its clock port.
# The arrivals of a clock that enters by several ports (shift) are not told
# apart by port, so that clock is left out.
INSERTION_BY_CLOCK = """
set timing [open $::env(PORT_TIMING_OUT) a]
foreach clock [all_clocks] {
    set earliest ""
    set latest ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || "INF" in [list $early $late] || "-INF" in [list $early $late]} continue
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
        if {$latest eq "" || $late > $latest} { set latest $late }
    }
    set sources [get_property $clock sources]
    if {$earliest eq "" || [llength $sources] != 1} continue
    puts $timing "[get_full_name [lindex $sources 0]] insertion_min $earliest"
    puts $timing "[get_full_name [lindex $sources 0]] insertion_max $latest"
}
close $timing
"""


def model_insertion_by_clock(lib, figures, flat):
    """Each clock pin's clock tree arcs at a clock transition of 0, rising edge, where flat has its clock."""
    for pin in re.split(r"\n    pin\(", lib.read_text())[1:]:
        name = re.match(r'"?([^")]+)"?\)', pin).group(1)
        if (name, "insertion_min") not in flat:
            continue
        for kind in ("min", "max"):
            found = re.search(rf"timing_type : {kind}_clock_tree_path;.*?cell_rise\(\w+\) \{{\s*values\(\"([-\d.]+)", pin, re.S)
            if found:
                figures[(name, f"insertion_{kind}")] = float(found.group(1))


def model_insertion(lib, figures):
    """The model's clock tree arcs at a clock transition of 0, rising edge."""
    text = lib.read_text()
    for kind in ("min", "max"):
        found = re.search(rf"timing_type : {kind}_clock_tree_path;.*?cell_rise\(\w+\) \{{\s*values\(\"([-\d.]+)", text, re.S)
        if found:
            figures[("clk_core", f"insertion_{kind}")] = float(found.group(1))


# At the top, flat and model alike: each port's figures from its own
# arrival and slack, so that one timing update serves every port. A search
# from each input of the flat block takes hours. Where an input has a path
# to an output, its figures come from paths, as in the port timing script.
PORT_TIMING_BY_PIN = """
proc figure {path_end side} {
    get_property [lindex [get_property $path_end points] $side] arrival
}
# OpenSTA gives a port no arrival property, so its figures come from paths.
proc arrival_at {port delay edge} {
    if {[catch {get_property $port arrival_${delay}_$edge} value]} { return "" }
    return $value
}
set timing [open $::env(PORT_TIMING_OUT) w]
set outputs [all_outputs]
set inputs [all_inputs -no_clocks]
set through {}
foreach {delay figure} {max through_max min through_min} {
    foreach path_end [find_timing_paths -from $inputs -to $outputs -path_delay $delay -group_path_count 10000 \\
                          -endpoint_path_count 10000 -unique_paths_to_endpoint] {
        set from [get_full_name [get_property $path_end startpoint]]
        set to [get_full_name [get_property $path_end endpoint]]
        dict set through $from 1
        dict set through $to 1
        set value [expr {[figure $path_end end] - [figure $path_end 0]}]
        if {![info exists worst($from,$figure)] || ($delay eq "max" ? $value > $worst($from,$figure) : $value < $worst($from,$figure))} {
            set worst($from,$figure) $value
        }
    }
}
foreach key [lsort [array names worst]] {
    lassign [split $key ,] name figure
    puts $timing "$name $figure $worst($key)"
}

proc pick {path_ends side} {
    foreach path_end $path_ends {
        if {[string first / [get_full_name [get_property $path_end $side]]] >= 0} { return $path_end }
    }
    return ""
}

foreach port $inputs {
    set name [get_full_name $port]
    foreach {delay figure sign} {max setup 1 min hold -1} {
        set arrival [arrival_at $port $delay rise]
        if {[dict exists $through $name] || $arrival eq ""} {
            set path_end [pick [find_timing_paths -from $port -path_delay $delay -group_path_count 50 -endpoint_path_count 1 \\
                                    -unique_paths_to_endpoint -sort_by_slack] endpoint]
            if {$path_end ne ""} { puts $timing "$name $figure [expr {[figure $path_end 0] + $sign * [get_property $path_end slack]}]" }
            continue
        }
        set slack [get_property $port slack_$delay]
        if {$slack eq "" || $arrival eq "" || "INF" in [list $slack $arrival] || "-INF" in [list $slack $arrival]} continue
        puts $timing "$name $figure [expr {$arrival + $sign * $slack}]"
    }
}

# Outputs are read from registers alone, with the inputs cut off.
set_disable_timing $inputs
foreach port $outputs {
    set name [get_full_name $port]
    foreach {delay figure} {max delay_max min delay_min} {
        set values {}
        foreach edge {rise fall} {
            set arrival [arrival_at $port $delay $edge]
            if {$arrival ne "" && $arrival ni {INF -INF}} { lappend values $arrival }
        }
        if {![llength $values]} {
            foreach path_end [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                lappend values [figure $path_end end]
            }
        }
        if {[llength $values]} { puts $timing "$name $figure [tcl::mathfunc::$delay {*}$values]" }
    }
}
close $timing
"""


# ===========================================================================
# Partitions in flat timing
# ===========================================================================

def block_instances(netlist, name):
    return re.findall(rf"^\s*{re.escape(name)}\s+(\S+)\s*\(", netlist.read_text(), re.M)


def scan_loads(netlist):
    """Leaf input pins on the partition's scan_in nets."""
    found = []
    for instance, connections in re.findall(r"^\s*\w+\s+(\S+)\s*\(((?:[^;])*?)\);", netlist.read_text(), re.M):
        found += [f"{instance}/{pin}" for pin in re.findall(r"\.(\w+)\(scan_in\[\d+\]\)", connections)]
    return found


def block_design(options):
    """Each partition's netlist, a proc that reads every level's SPEF, and the leaf pins behind its scan_in."""
    netlists = []
    spefs = []
    links = []
    for entry in options.block:
        name, folder = entry.split(":", 1)
        netlist = pathlib.Path(folder) / f"{name}.v"
        netlists.append(f"read_verilog {netlist}")
        loads = scan_loads(netlist)
        for instance in block_instances(options.views / f"{options.level}.v", name):
            spefs.append(f"    read_spef -path {instance} {pathlib.Path(folder) / f'{name}_nom.spef'}")
            links += [f"{instance}/{pin}" for pin in loads]
    return "\n" + "\n".join(netlists) + f"""
proc read_parasitics {{}} {{
    read_spef {options.views / f'{options.level}_nom.spef'}
""" + "\n".join(spefs) + """
}
set scan_links {""" + " ".join(links) + """}
"""


# At the top the port budgets count from the clock's edge, in the flat and
# in the model session alike. With at_mean_arrival's reference register the
# flat session would credit the clock path that the reference shares with
# each capturing register, which a model can't carry. The parasitics are read
# again for the constraints' loads, as in the flat timing check.
#
# In functional mode the top false-paths setup into the partitions' scan_in
# pins, which are hierarchical or gone in the flat netlist and end no path
# there, so the exception goes on the leaf inputs behind them.
BLOCK_LINKS = """
read_parasitics
if {"%MODE%" eq "func" && [llength $scan_links] > 0} {
    set leaves [get_fanout -from [get_pins $scan_links] -endpoints_only -flat]
    if {[llength $leaves] == 0} { error "no leaf input behind the partitions' scan_in pins" }
    puts "scan link leaf inputs false-pathed for setup: [llength $leaves]"
    set_false_path -setup -to $leaves
}
"""


# Flat, under the mode's case analysis: a pin whose every arc the constants
# block (the reset synchronizer's bypass input A1 with scan_mode at 0) ends
# a path under a set_max_delay without -to, though no register captures
# there and the model has no such check. Paths through those pins end there
# and are false. A timer refuses -to at such a pin, so -through names them.
CASE_BLOCKED = r"""
with_output_to_variable disabled_edges { report_disabled_edges }
set blocked {}
foreach line [split $disabled_edges "\n"] {
    if {![regexp {^(\S+) (\S+) (\S+) constant (.+)$} $line -> instance from to constants]} continue
    if {[lsearch -glob $constants "$from=*"] >= 0} continue
    dict lappend blocked $instance/$from $to
}
set dead_ends {}
dict for {name outputs} $blocked {
    set pin [get_pins $name]
    set live 0
    foreach edge [get_timing_edges -from $pin] {
        if {[lindex [split [get_full_name [get_property $edge to_pin]] /] end] ni $outputs} { set live 1 }
    }
    if {!$live} { lappend dead_ends $pin }
}
puts "case analysis: [llength $dead_ends] pins with every arc blocked: [lmap pin $dead_ends { get_full_name $pin }]"
if {[llength $dead_ends]} { set_false_path -through $dead_ends }
"""


# ===========================================================================
# Sessions
# ===========================================================================

def measure(options, corner, libs, flat, flat_figures=None):
    level = options.level
    name = f"compare_{options.mode}_{corner}_{'flat' if flat else 'model'}"
    out = options.views / "logs" / "readback" / f"{name}.txt"
    out.parent.mkdir(parents=True, exist_ok=True)
    if not (options.reuse_flat and flat):
        out.unlink(missing_ok=True)
    sdc = options.views / "work" / f"{level}_{options.mode}_model.sdc"
    model = options.views / f"{level}_{options.mode}_{corner}.lib"
    if flat and options.block:
        # A timer that links through a database reads a partition's SPEF
        # under its instance only with the hierarchy kept.
        design = block_design(options) + f"""
read_verilog {options.views / f'{level}.v'}
link_design {'-hier ' if options.lefs else ''}{level}
read_parasitics
"""
    elif flat:
        design = f"""
read_verilog {options.views / f'{level}.v'}
link_design {level}
read_spef {options.views / f'{level}_nom.spef'}
"""
    else:
        wrap = options.views / "logs" / "readback" / f"{level}_wrap.v"
        wrap.write_text(wrapper(level, port_declarations(options.views / f"{level}.v", level)))
        design = f"""
read_liberty {model}
read_verilog {wrap}
link_design {level}_wrap
"""
    body = read_libs(libs + options.macro_libs) + design + f"""
set ::clock_tree_built {0 if options.block else 1}
read_sdc {sdc}
set_propagated_clock [all_clocks]
""" + (BLOCK_LINKS.replace("%MODE%", options.mode).lstrip("\n") if flat and options.block else "") \
        + (CASE_BLOCKED.lstrip("\n") if flat else "") + f"""set ::env(PORT_TIMING_OUT) {out}
""" + (PORT_TIMING_BY_PIN if options.block else f"source {SCRIPT}\n") + ((INSERTION_BY_CLOCK if options.block else INSERTION) if flat else "")
    if options.reuse_flat and flat and out.exists():
        print(f"{name}: flat figures of {out} kept", flush=True)
        return read_figures(out)
    if flat and options.lefs:
        body = "\n".join(f"read_lef {lef}" for lef in options.lefs) + "\n" + body
    passed, log = session(options.flat_tool if flat else "sta", name, body, options)
    if not passed or not out.exists():
        raise SystemExit(f"{name} failed: see {options.views / 'logs' / 'readback' / (name + '.log')}")
    figures = read_figures(out)
    if not flat and options.block:
        model_insertion_by_clock(model, figures, flat_figures)
    elif not flat:
        model_insertion(model, figures)
    return figures


# ===========================================================================
# Table
# ===========================================================================

def group(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(flat, model):
    """Worst difference (model - flat) for each port group and figure."""
    rows = {}
    for key in sorted(set(flat) | set(model)):
        port, figure = key
        row_key = (group(port), figure)
        if key not in flat or key not in model:
            rows.setdefault(row_key, [None, flat.get(key), model.get(key), port, "only in " + ("flat" if key in flat else "model")])
            continue
        difference = model[key] - flat[key]
        best = rows.get(row_key)
        if best is None or best[0] is None or abs(difference) > abs(best[0]):
            rows[row_key] = [difference, flat[key], model[key], port, ""]
    return rows


def main():
    options = arguments()
    lines = []
    findings = 0
    summary = {}
    compared = 0
    for corner, *libs in options.corner:
        flat = measure(options, corner, libs, True)
        model = measure(options, corner, libs, False, flat)
        rows = compare(flat, model)
        compared += len(set(flat) & set(model))
        lines.append(f"\n{options.level} {options.mode} {corner}: model minus flat, worst bit of each port group (ps)")
        lines.append(f"{'port group':<16} {'figure':<14} {'flat':>9} {'model':>9} {'diff':>8}  worst bit")
        for (port_group, figure), (difference, flat_value, model_value, port, note) in sorted(rows.items()):
            flag = ""
            if difference is None:
                flag = note
                findings += 1
            elif abs(difference) > options.limit:
                flag = f"over {options.limit:g}"
                findings += 1
            shown = [f"{value:9.1f}" if value is not None else f"{'-':>9}" for value in (flat_value, model_value)]
            lines.append(f"{port_group:<16} {figure:<14} {shown[0]} {shown[1]} "
                         f"{difference if difference is not None else float('nan'):8.1f}  {port} {flag}")
            if difference is not None:
                worst = summary.get((figure, corner))
                if worst is None or abs(difference) > abs(worst[0]):
                    summary[(figure, corner)] = (difference, port)

    corners = [corner for corner, *libs in options.corner]
    lines.append(f"\n{options.level} {options.mode}: worst difference, model minus flat (ps), by figure and corner")
    lines.append(f"{'figure':<34}" + "".join(f"{corner:>24}" for corner in corners))
    for figure, title in FIGURES.items():
        cells = []
        for corner in corners:
            worst = summary.get((figure, corner))
            cells.append(f"{worst[0]:8.1f} {worst[1]:<15}" if worst else f"{'-':>24}")
        lines.append(f"{title:<34}" + "".join(f"{cell:>24}" for cell in cells))
    if options.block:
        lines.append(f"{compared} port and clock figures compared over {len(corners)} corners")
    lines.append(f"\n{findings} differences over {options.limit:g} ps or on one side only")

    text = "\n".join(lines) + "\n"
    print(text)
    (options.views / f"model_vs_flat_{options.mode}.txt").write_text(text)
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
