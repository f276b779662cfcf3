# ---------------------------------------------------------------------------
# check_views.py   Read every hand-off view back in its tools
# ---------------------------------------------------------------------------

import argparse
import pathlib
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
RC_CORNERS = ("nom",)


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--cell-libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--block", nargs="*", default=[], help="NAME:DIR of a partition's views, timed by its own models")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--gds-cells", nargs="*", default=[], help="NAME:COUNT placed below the top cell, NAME:COUNT:abstract for a cell the kit gives no layout")
    return parser.parse_args()


class Results:
    def __init__(self):
        self.rows = []

    def add(self, view, tool, passed, note):
        self.rows.append((view, tool, "pass" if passed else "FAIL", note))
        print(f"{'pass' if passed else 'FAIL'}  {view}  ({tool})  {note}", flush=True)

    def failed(self):
        return [row for row in self.rows if row[2] == "FAIL"]


# ===========================================================================
# Tool sessions
# ===========================================================================

WRAP = """if {[catch {
%BODY%
} message]} {
    puts "READBACK-ERROR: $message"
    exit 1
}
puts "READBACK-DONE"
"""


def session(tool, name, body, options):
    """Run Tcl in openroad or sta; returns (passed, text). An error, a crash or a time-out fails."""
    folder = options.views / "logs" / "readback"
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / f"{name}.tcl"
    log = folder / f"{name}.log"
    script.write_text(WRAP.replace("%BODY%", body))
    command = [tool, "-no_init", "-no_splash", "-threads", str(options.threads), "-exit", str(script)]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=options.timeout)
        text = done.stdout + done.stderr
        code = done.returncode
    except subprocess.TimeoutExpired as expired:
        text = f"{expired.stdout or ''}{expired.stderr or ''}\ntimed out after {options.timeout} s"
        code = -1
    log.write_text(text)
    errors = [line for line in text.splitlines() if line.startswith("READBACK-ERROR") or "[ERROR" in line]
    passed = code == 0 and "READBACK-DONE" in text and not errors
    if not passed:
        print(f"      {log}: exit {code}; {errors[0] if errors else text.strip().splitlines()[-1:]}")
    return passed, text


# A driver whose net has no load has no wire, so it has no parasitics. An
# input port that drives nothing is among them, and the timer gives the net
# of a port only by its name.
UNANNOTATED = r"""
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set loaded 0
set floating 0
foreach name [split $report "\n"] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq ""} { error "no net of the unannotated driver $name" }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { incr loaded } else { incr floating }
}
puts "READBACK-UNANNOTATED $loaded $floating"
"""


def read_libs(paths):
    return "\n".join(f"read_liberty {path}" for path in paths)


def read_lefs(paths):
    return "\n".join(f"read_lef {path}" for path in paths)


# ===========================================================================
# Netlist ports
# ===========================================================================

def port_declarations(netlist, level):
    """The top module's input and output declarations, as written."""
    declarations = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if re.match(rf"\s*module\s+{re.escape(level)}\b", line):
                inside = True
            elif inside and re.match(r"\s*(input|output|inout)\b", line):
                declarations.append(line.strip())
            elif inside and re.match(r"\s*(wire|endmodule|\w+\s+\\?[\w$]+\s*\()", line):
                break
    return declarations


def port_bits(declarations):
    bits = {}
    for declaration in declarations:
        found = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", declaration)
        if found:
            way, high, low, name = found.groups()
            bits[name] = (way, abs(int(high) - int(low)) + 1 if high else 1)
    return bits


def wrapper(level, declarations):
    """A design with one instance of the block, its ports wired straight out."""
    bits = port_bits(declarations)
    names = sorted(bits)
    lines = [f"module {level}_wrap ({', '.join(names)});"]
    lines += [f"  {declaration}" for declaration in declarations]
    lines.append(f"  {level} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ===========================================================================
# GDS
# ===========================================================================

def check_gds(options, results):
    gds = options.views / f"{options.level}.gds"
    try:
        import klayout.db as db
        layout = db.Layout()
        layout.read(str(gds))
    except Exception as error:
        results.add(gds.name, "KLayout", False, f"unreadable: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.level]:
        results.add(gds.name, "KLayout", False, f"top cells {tops}, not {options.level}")
        return

    # placements of each cell below the top, arrays counted whole
    memo = {}

    def placements(cell_index):
        if cell_index in memo:
            return memo[cell_index]
        counts = {}
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            times = instance.size() if instance.is_regular_array() else 1
            counts[child] = counts.get(child, 0) + times
            for below, number in placements(child).items():
                counts[below] = counts.get(below, 0) + times * number
        memo[cell_index] = counts
        return counts

    counts = placements(layout.cell(options.level).cell_index())
    notes = []
    passed = True
    for entry in options.gds_cells:
        name, expected, *kind = entry.split(":")
        cell = layout.cell(name)
        found = counts.get(cell.cell_index(), 0) if cell else 0
        drawn = bool(cell) and not cell.bbox().empty() and not cell.is_empty()
        notes.append(f"{name} x{found}{'' if drawn else ' (empty cell)'}")
        # The kit's SRAMs are abstracts with no layout, so their cells stay empty.
        passed = passed and found == int(expected) and (drawn or kind == ["abstract"])
    results.add(gds.name, "KLayout", passed, ", ".join(notes) + f"; {layout.cells()} cells")


# ===========================================================================
# LEF
# ===========================================================================

def check_lef(options, results, bits):
    lef = options.views / f"{options.level}.lef"
    text = lef.read_text(errors="replace")
    macro = re.search(rf"^MACRO {re.escape(options.level)}\s*$(.*?)^END {re.escape(options.level)}\s*$", text, re.M | re.S)
    if not macro:
        results.add(lef.name, "text", False, f"no MACRO {options.level}")
        return
    body = macro.group(1)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin)
        pins[name] = (use.group(1) if use else "SIGNAL", set(re.findall(r"LAYER (\S+)", pin)))
    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
    obstruction_layers = sorted(set(re.findall(r"LAYER (\S+)", obstruction.group(1)))) if obstruction else []
    signal_pins = [name for name, (use, layers) in pins.items() if use not in ("POWER", "GROUND")]
    expected_pins = sum(count for way, count in bits.values())
    supplies = {name: layers for name, (use, layers) in pins.items() if use in ("POWER", "GROUND")}
    supply_uses = {use for use, layers in pins.values() if use in ("POWER", "GROUND")}
    passed = (len(signal_pins) == expected_pins and supply_uses == {"POWER", "GROUND"}
              and all(options.supply_layer in layers for layers in supplies.values()) and obstruction_layers)
    note = (f"{len(signal_pins)} signal pins (netlist {expected_pins}), supplies "
            + ", ".join(f"{name} on {'/'.join(sorted(layers))}" for name, layers in sorted(supplies.items()))
            + f", obstructions on {' '.join(obstruction_layers) or 'none'}")
    results.add(lef.name, "text", passed, note)

    body = read_lefs(options.lefs + [lef]) + f"""
set master [[ord::get_db] findMaster {options.level}]
if {{$master eq "NULL"}} {{ error "no master {options.level}" }}
puts "READBACK-MASTER [$master getName] [$master getType] [llength [$master getMTerms]] terms [$master getWidth] x [$master getHeight]"
"""
    passed, log = session("openroad", "lef", body, options)
    found = re.search(r"READBACK-MASTER (.*)", log)
    results.add(lef.name, "openroad read_lef", passed and bool(found), found.group(1) if found else "no master")


# ===========================================================================
# Liberty
# ===========================================================================

def check_liberty(options, results, declarations):
    wrap = options.views / "logs" / "readback" / f"{options.level}_wrap.v"
    wrap.parent.mkdir(parents=True, exist_ok=True)
    wrap.write_text(wrapper(options.level, declarations))
    lef = options.views / f"{options.level}.lef"
    for mode in MODES:
        for corner in CORNERS:
            library = f"{options.level}_{mode}_{corner}"
            lib = options.views / f"{library}.lib"

            # The timer's report_lib_cell crashes on clock tree path arcs, so
            # the summary is reported from a copy without them, after the
            # whole view has been read.
            summary = options.views / "logs" / "readback" / f"{library}_summary.lib"
            text = lib.read_text(errors="replace")
            text = re.sub(r"^library \(\w+\)", f"library ({library}_summary)", text, count=1, flags=re.M)
            text = re.sub(r"^      timing\(\) \{\s*timing_sense : \w+;\s*timing_type : (min|max)_clock_tree_path;.*?^      \}\n",
                          "", text, flags=re.M | re.S)
            summary.write_text(text)
            body = f"""
read_liberty {lib}
puts "READBACK-PINS [llength [get_lib_pins {library}/{options.level}/*]]"
read_liberty {summary}
report_lib_cell {library}_summary/{options.level}
"""
            passed, log = session("sta", f"lib_{mode}_{corner}_sta", body, options)
            found = re.search(r"READBACK-PINS (\d+)", log)
            arcs = len(re.findall(r"^ \S+ -> \S+$", log, re.M))
            results.add(lib.name, "sta read_liberty, report_lib_cell", passed and bool(found) and int(found.group(1)) > 0,
                        f"{found.group(1)} pins, {arcs} arc groups reported" if found else "no pins")

            body = read_lefs(options.lefs + [lef]) + f"""
read_liberty {lib}
read_verilog {wrap}
link_design {options.level}_wrap
set cell [get_cells u_block]
set reference [get_property $cell ref_name]
set library [get_name [get_property [get_property $cell liberty_cell] library]]
if {{$library ne "{library}"}} {{ error "u_block links to $library" }}
puts "READBACK-LINK $reference from $library, [llength [get_pins u_block/*]] pins linked"
"""
            passed, log = session("openroad", f"lib_{mode}_{corner}_openroad", body, options)
            found = re.search(r"READBACK-LINK (.*)", log)
            results.add(lib.name, "openroad read_liberty, link", passed and bool(found), found.group(1) if found else "not linked")


# ===========================================================================
# Netlists, parasitics, constraints
# ===========================================================================

def block_libs(options, mode):
    libs = []
    for entry in options.block:
        name, folder = entry.split(":", 1)
        libs.append(str(pathlib.Path(folder) / f"{name}_{mode}_ss.lib"))
    return libs


def spef_program(spef):
    """The *PROGRAM and *VERSION of a SPEF header."""
    fields = {}
    with open(spef, errors="replace") as text:
        for line in text:
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
            found = re.match(r'\*(PROGRAM|VERSION)\s+"(.*)"', line)
            if found:
                fields[found.group(1)] = found.group(2)
    return " ".join(fields.get(key, "?") for key in ("PROGRAM", "VERSION"))


def check_timing(options, results):
    netlist = options.views / f"{options.level}.v"
    for rc_corner in RC_CORNERS:
        spef = options.views / f"{options.level}_{rc_corner}.spef"
        for mode in MODES:
            sdc = options.views / f"{options.level}_{mode}.sdc"
            body = read_libs(options.cell_libs + options.macro_libs + block_libs(options, mode)) + f"""
read_verilog {netlist}
link_design {options.level}
puts "READBACK-CELLS [llength [get_cells *]]"
puts "READBACK-SPEF-START"
read_spef {spef}
puts "READBACK-SPEF-END"
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
report_parasitic_annotation
""" + UNANNOTATED + f"""report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
puts "READBACK-SLACK [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
"""
            passed, log = session("sta", f"timing_{mode}_{rc_corner}", body, options)
            cells = re.search(r"READBACK-CELLS (\d+)", log)
            unannotated = [int(count) for count in re.findall(r"Found (\d+) (?:partially )?unannotated drivers", log)]
            loaded = re.search(r"READBACK-UNANNOTATED (\d+) (\d+)", log)
            slack = re.search(r"READBACK-SLACK (\S+) (\S+)", log)
            annotated = len(unannotated) == 2 and unannotated[1] == 0 and bool(loaded) and loaded.group(1) == "0"

            # A name that the netlist lacks is only a warning of read_spef.
            spef_read = re.search(r"READBACK-SPEF-START\n(.*?)READBACK-SPEF-END", log, re.S)
            spef_warnings = [line for line in spef_read.group(1).splitlines() if "WARNING" in line] if spef_read else []
            if mode == MODES[0]:
                results.add(netlist.name, "sta read_verilog, link", passed and bool(cells),
                            f"{cells.group(1)} cells" if cells else "not linked")
                program = spef_program(spef)
                results.add(spef.name, "sta read_spef", passed and annotated and bool(spef_read) and not spef_warnings,
                            f"written by {program}, {len(spef_warnings)} warnings, "
                            f"unannotated drivers: {loaded.group(1)} of loaded nets, {loaded.group(2)} of nets with no load, "
                            f"{unannotated[1]} partly" if loaded and len(unannotated) == 2 else "no annotation report")
                for warning in spef_warnings[:3]:
                    print(f"      {warning}")
            results.add(sdc.name, "sta read_sdc, report_checks", passed and bool(slack),
                        f"SS, {rc_corner} RC: worst setup {slack.group(1)} ps, hold {slack.group(2)} ps" if slack else "no slack")

    physical = options.views / f"{options.level}_physical.v"
    body = read_lefs(options.lefs) + f"""
read_verilog {physical}
link_design {options.level}
set block [ord::get_db_block]
set physical 0
foreach inst [$block getInsts] {{
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {{
        if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{ incr signal }}
    }}
    if {{$signal == 0}} {{ incr physical }}
}}
puts "READBACK-INSTANCES [llength [$block getInsts]] $physical"
"""
    passed, log = session("openroad", "physical_netlist", body, options)
    found = re.search(r"READBACK-INSTANCES (\d+) (\d+)", log)
    passed = passed and bool(found) and int(found.group(2)) > 0
    results.add(physical.name, "openroad read_verilog, link", passed,
                f"{found.group(1)} instances, {found.group(2)} physical-only" if found else "not linked")


# ===========================================================================
# Main
# ===========================================================================

def main():
    options = arguments()
    results = Results()
    level = options.level

    expected = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_physical.v"]
    expected += [f"{level}_{corner}.spef" for corner in RC_CORNERS]
    expected += [f"{level}_{mode}.sdc" for mode in MODES]
    expected += [f"{level}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    missing = [name for name in expected if not (options.views / name).is_file() or not (options.views / name).stat().st_size]
    results.add("all views", "file", not missing, f"missing or empty: {' '.join(missing)}" if missing else f"{len(expected)} files")
    if missing:
        sys.exit(1)

    declarations = port_declarations(options.views / f"{level}.v", level)
    bits = port_bits(declarations)
    results.add(f"{level}.v", "text", bool(bits), f"{len(bits)} ports, {sum(count for way, count in bits.values())} bits")

    check_gds(options, results)
    check_lef(options, results, bits)
    check_liberty(options, results, declarations)
    check_timing(options, results)

    failed = results.failed()
    print(f"\n{level}: {len(results.rows) - len(failed)} of {len(results.rows)} read-back checks passed")
    print("note: the netlist against the GDS is the sign-off run's lvs check of this level")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
