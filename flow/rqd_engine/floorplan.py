#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan.py   Engine partition floorplan from its data flow
# ---------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys

# ---------------------------------------------------------------------------
# Targets and geometry settings (um)
# ---------------------------------------------------------------------------

UTILIZATION = 0.52
ASPECT = 1.5
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
CORE_MARGIN = 2.16

# Keep-outs around each macro, cut out of the rows: the side halo is set by
# the M4 pin edge and holds on both sides, the top and bottom halo is narrow
# because two banks and a table macro share the core height.
SIDE_HALO = 6.0
END_HALO = 4.0

# Routing channel between the two rows of banks, a keep-out for cells (the
# end halos of both rows cover it). Every net that crosses a column of
# stacked banks from side to side takes this channel, since the banks block
# M1 to M4. At one end halo (4.3 um) global route saw it 7 tracks over in
# each gcell of the pivot banks and led nets round the whole column (a 3-pin
# net over 294 um, drawn in 83 um by detailed routing), and with its full
# capacity granted detailed routing took a write-data net of four banks round
# it (89 fF, an 800 ps slew at the SRAM pins). Twice the halo holds the
# crossings (runs/2026-12-21_grt_correlation.rst).
BANK_CHANNEL = 2 * END_HALO

# Band of logic between the pin edges of two facing macro columns: the row
# reducer between the pivot banks, the symbol unit between the symbol banks.
FACING_CHANNEL = 40.0

PIVOT_MASTER = "fakeram7_64x256"
SYMBOL_MASTER = "fakeram7_64x256"
TABLE_MASTER = "fakeram7_256x32"

# Instance name patterns that tell the two kinds of 64x256 bank apart.
PIVOT_PATTERN = "reduc|pivot"
SYMBOL_PATTERN = "symbol"

CHANNEL_EDGE = "top"

# ---------------------------------------------------------------------------
# Kit readers
# ---------------------------------------------------------------------------


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def netlist_masters(path):
    counts = {}
    pattern = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


# ---------------------------------------------------------------------------
# Geometry and queries
# ---------------------------------------------------------------------------


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------


def plan(cell_area, bank, table):
    bank_width, bank_height = bank
    table_width, table_height = table

    # Two bank rows and the table strip stack up the core height.
    stack_height = 2 * bank_height + BANK_CHANNEL + table_height + END_HALO
    macro_area = 8 * bank_width * bank_height + 4 * table_width * table_height
    core_area = (cell_area + macro_area) / UTILIZATION
    height = max(math.sqrt(core_area / ASPECT), stack_height)
    height = snap(height, ROW_HEIGHT)
    width = snap(ASPECT * height, SITE_WIDTH)

    # Four bank columns, two facing channels and a middle band.
    # A wider core than the area needs keeps its 3:2 outline.
    group_width = 2 * bank_width + FACING_CHANNEL
    if 2 * group_width + 2 * SIDE_HALO > width:
        height = snap((2 * group_width + 2 * SIDE_HALO) / ASPECT, ROW_HEIGHT)
        width = snap(ASPECT * height, SITE_WIDTH)

    slots = []
    lower_y = 0.0
    upper_y = snap(bank_height + BANK_CHANNEL, ROW_HEIGHT)

    # Pivot banks: west, outer column mirrored so the pin edges face each other.
    west_outer = 0.0
    west_inner = snap(bank_width + FACING_CHANNEL, SITE_WIDTH)
    for index, (x, y, orient) in enumerate([
        (west_outer, lower_y, "MY"),
        (west_inner, lower_y, "R0"),
        (west_outer, upper_y, "MY"),
        (west_inner, upper_y, "R0"),
    ]):
        slots.append({"role": "pivot", "index": index, "x": x, "y": y, "orient": orient})

    # Symbol banks: east, outer column flush with the east edge.
    east_outer = snap_down(width - bank_width, SITE_WIDTH)
    east_inner = snap_down(east_outer - FACING_CHANNEL - bank_width, SITE_WIDTH)
    for index, (x, y, orient) in enumerate([
        (east_inner, lower_y, "MY"),
        (east_outer, lower_y, "R0"),
        (east_inner, upper_y, "MY"),
        (east_outer, upper_y, "R0"),
    ]):
        slots.append({"role": "symbol", "index": index, "x": x, "y": y, "orient": orient})

    # Table macros: along the channel edge above the pivot banks, pins west,
    # each with its own pin-edge keep-out.
    table_y = snap_down(height - table_height, ROW_HEIGHT)
    pitch = table_width + 2 * SIDE_HALO
    for index in range(4):
        x = snap(SIDE_HALO + index * pitch, SITE_WIDTH)
        slots.append({"role": "table", "index": index, "x": x, "y": table_y, "orient": "R0"})

    return width, height, slots, macro_area


def halo_box(slot, size, width, height):
    # Keep-out rectangle in core coordinates
    macro_width, macro_height = size
    x1 = max(0.0, slot["x"] - SIDE_HALO)
    x2 = min(width, slot["x"] + macro_width + SIDE_HALO)
    y1 = max(0.0, slot["y"] - END_HALO)
    y2 = min(height, slot["y"] + macro_height + END_HALO)
    return [round(x1, 4), round(y1, 4), round(x2, 4), round(y2, 4)]


def write_tcl(path, slots):
    lines = [
        "# " + "-" * 75,
        "# macros.tcl   Macro placement of the engine",
        "# " + "-" * 75,
        "",
        "set block [ord::get_db_block]",
        "set core [$block getCoreArea]",
        "set core_x [ord::dbu_to_microns [$core xMin]]",
        "set core_y [ord::dbu_to_microns [$core yMin]]",
        "",
        "# macros by kind",
        "set banks {}",
        "set tables {}",
        "foreach inst [$block getInsts] {",
        "    set master [[$inst getMaster] getName]",
        "    if {$master eq \"%s\"} {" % PIVOT_MASTER,
        "        lappend banks [$inst getName]",
        "    } elseif {$master eq \"%s\"} {" % TABLE_MASTER,
        "        lappend tables [$inst getName]",
        "    }",
        "}",
        "set banks [lsort -dictionary $banks]",
        "set tables [lsort -dictionary $tables]",
        "",
        "# The reducer's banks are the pivot banks, the symbol unit's the symbol banks.",
        "set pivots [lsearch -all -inline -regexp $banks {(?i)%s}]" % PIVOT_PATTERN,
        "set symbols [lsearch -all -inline -regexp $banks {(?i)%s}]" % SYMBOL_PATTERN,
        "if {[llength $pivots] != 4 || [llength $symbols] != 4 || [llength $tables] != 4} {",
        "    utl::error FLW 1 \"expected 4 pivot, 4 symbol and 4 table macros, found [llength $pivots], [llength $symbols], [llength $tables]\"",
        "}",
        "",
        "set slots {",
    ]
    for slot in slots:
        lines.append("    {%-6s %d %9.4f %9.4f %s}" % (slot["role"], slot["index"], slot["x"], slot["y"], slot["orient"]))
    lines += [
        "}",
        "",
        "# placement",
        "foreach slot $slots {",
        "    lassign $slot role index x y orient",
        "    switch $role {",
        "        pivot  { set name [lindex $pivots $index] }",
        "        symbol { set name [lindex $symbols $index] }",
        "        table  { set name [lindex $tables $index] }",
        "    }",
        "    place_macro -macro_name $name -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] -orientation $orient",
        "}",
        "",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Engine partition floorplan")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform_dir, "lef")
    lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir)) if name.endswith(".lef")]
    sizes = lef_sizes(lefs)
    masters = netlist_masters(args.netlist)

    missing = [name for name in masters if name not in sizes]
    if missing:
        sys.exit("floorplan: cells without a LEF size: %s" % " ".join(sorted(missing)[:10]))
    if masters.get(PIVOT_MASTER, 0) != 8 or masters.get(TABLE_MASTER, 0) != 4:
        sys.exit("floorplan: expected 8 %s and 4 %s in the netlist" % (PIVOT_MASTER, TABLE_MASTER))

    macros = {PIVOT_MASTER, TABLE_MASTER}
    cell_area = sum(sizes[name][0] * sizes[name][1] * count for name, count in masters.items() if name not in macros)
    cell_count = sum(count for name, count in masters.items() if name not in macros)

    width, height, slots, macro_area = plan(cell_area, sizes[PIVOT_MASTER], sizes[TABLE_MASTER])
    for slot in slots:
        slot["master"] = TABLE_MASTER if slot["role"] == "table" else PIVOT_MASTER

    os.makedirs(args.out, exist_ok=True)

    # die and core
    die_width = round(width + 2 * CORE_MARGIN, 4)
    die_height = round(height + 2 * CORE_MARGIN, 4)
    with open(os.path.join(args.out, "floorplan.mk"), "w") as handle:
        handle.write("# " + "-" * 75 + "\n")
        handle.write("# floorplan.mk   Engine die and core, from the floorplan script\n")
        handle.write("# " + "-" * 75 + "\n\n")
        handle.write("export DIE_AREA  = 0 0 %.4f %.4f\n" % (die_width, die_height))
        handle.write("export CORE_AREA = %.4f %.4f %.4f %.4f\n" % (
            CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + width, CORE_MARGIN + height))
        handle.write("export MACRO_ROWS_HALO_X = %.2f\n" % SIDE_HALO)
        handle.write("export MACRO_ROWS_HALO_Y = %.2f\n" % END_HALO)

    write_tcl(os.path.join(args.out, "macros.tcl"), slots)

    # intent, for the floorplan check
    keepouts = []
    for slot in slots:
        box = halo_box(slot, sizes[slot["master"]], width, height)
        keepouts.append({"role": slot["role"], "index": slot["index"], "box": box})
    intent = {
        "core": [CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + width, CORE_MARGIN + height],
        "die": [0.0, 0.0, die_width, die_height],
        "utilization_target": UTILIZATION,
        "utilization_planned": round((cell_area + macro_area) / (width * height), 4),
        "aspect": round(width / height, 4),
        "cell_area_synth": round(cell_area, 2),
        "cell_count_synth": cell_count,
        "macro_area": round(macro_area, 2),
        "channel_edge": CHANNEL_EDGE,
        "side_halo": SIDE_HALO,
        "end_halo": END_HALO,
        "orientations": ["R0", "MY"],
        "slots": slots,
        "keepouts": keepouts,
    }
    with open(os.path.join(args.out, "floorplan.json"), "w") as handle:
        json.dump(intent, handle, indent=2)

    print("floorplan: core %.2f x %.2f um, %d cells of %.1f um2, planned utilization %.1f%%" % (
        width, height, cell_count, cell_area, 100 * intent["utilization_planned"]))


if __name__ == "__main__":
    main()
