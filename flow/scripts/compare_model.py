# ---------------------------------------------------------------------------
# compare_model.py   Partition timing model against its flat timing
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


def model_insertion(lib, figures):
    """The model's clock tree arcs at a clock transition of 0, rising edge."""
    text = lib.read_text()
    for kind in ("min", "max"):
        found = re.search(rf"timing_type : {kind}_clock_tree_path;.*?cell_rise\(\w+\) \{{\s*values\(\"([-\d.]+)", text, re.S)
        if found:
            figures[("clk_core", f"insertion_{kind}")] = float(found.group(1))


# ===========================================================================
# Sessions
# ===========================================================================

def measure(options, corner, libs, flat):
    level = options.level
    name = f"compare_{options.mode}_{corner}_{'flat' if flat else 'model'}"
    out = options.views / "logs" / "readback" / f"{name}.txt"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.unlink(missing_ok=True)
    sdc = options.views / "work" / f"{level}_{options.mode}_model.sdc"
    model = options.views / f"{level}_{options.mode}_{corner}.lib"
    if flat:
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
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
set ::env(PORT_TIMING_OUT) {out}
source {SCRIPT}
""" + (INSERTION if flat else "")
    passed, log = session("sta", name, body, options)
    if not passed or not out.exists():
        raise SystemExit(f"{name} failed: see {options.views / 'logs' / 'readback' / (name + '.log')}")
    figures = read_figures(out)
    if not flat:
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
    for corner, *libs in options.corner:
        flat = measure(options, corner, libs, True)
        model = measure(options, corner, libs, False)
        rows = compare(flat, model)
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
    lines.append(f"\n{findings} differences over {options.limit:g} ps or on one side only")

    text = "\n".join(lines) + "\n"
    print(text)
    (options.views / f"model_vs_flat_{options.mode}.txt").write_text(text)
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
