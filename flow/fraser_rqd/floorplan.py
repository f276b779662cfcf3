#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan.py   Cluster top floorplan from partition outline and data flow
# ---------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys

# ---------------------------------------------------------------------------
# Kit grid (um)
# ---------------------------------------------------------------------------

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# Partition origins sit on both the site grid and the M5 track grid, so a
# partition's pins land on the top's tracks in every orientation.
X_GRID = 0.432
Y_GRID = ROW_HEIGHT

CORE_MARGIN_X = 1.296
CORE_MARGIN_Y = 1.080

# M4 tracks of the top, which the M5 wires into the partitions' pins end on,
# and how far a wire's end reaches past its last track point.
M4_TRACK_OFFSET = 0.012
M4_TRACK_PITCH = 0.048
WIRE_END_EXTENSION = 0.015

# Routing pitch of each layer that carries signal pins or channel wires
PITCH = {"M2": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}

# ---------------------------------------------------------------------------
# Channel settings
# ---------------------------------------------------------------------------

ENGINE_MASTER = "rqd_engine"
ENGINE_COUNT = 6
ROW_LENGTH = 3

# Plain channels carry wires and buffers only, at most 12 um.
PLAIN_CHANNEL_MAX = 12.0

# Pins on an edge stand at least two tracks apart, on both layers of their
# direction, and fill at most this share of their stretch of the edge.
PIN_MIN_TRACKS = 2
PIN_FILL = 0.80
EDGE_PIN_LAYERS = {"horizontal": ("M4", "M6"), "vertical": ("M5", "M7")}

# Central channel cells: growth from the synthesized netlist through scan,
# buffering and the clock tree, and the density they are placed at.
CELL_GROWTH = 1.35
CHANNEL_DENSITY = 0.55

# Share of each horizontal layer's tracks in the central channel that the
# buses along it may take. M2 keeps most of its tracks for cell pins.
CHANNEL_TRACK_SHARE = {"M2": 0.25, "M4": 0.60, "M6": 0.60}

# Engine port groups whose buses run along the central channel in each row.
ROW_BUS_PREFIXES = ("din_", "dout_", "ctl_")

# Pin groups by edge; the west and east groups stand at the central channel.
WEST_PORTS = r"^(pt_in_|scan_in|scan_en|scan_mode)"
# The pass-through data pins keep bit order, and an ordered group stands on
# one layer; M4 is the finer of the two horizontal pin layers.
ORDERED_PORTS = (r"^pt_in_data$", r"^pt_out_data$")
ORDERED_LAYER = "M4"
EAST_PORTS = r"^(pt_out_|scan_out)"
NORTH_PORTS = r"^(sym_in_|ahb_|clk_|rst_)"
SOUTH_PORTS = r"^sym_out_"

# ---------------------------------------------------------------------------
# Bump array feeding the M8 and M9 mesh
# ---------------------------------------------------------------------------

# Checkerboard of VDD and VSS pads; each rail's pads stand BUMP_PITCH * 2
# apart along a row and BUMP_PITCH * sqrt(2) on the diagonal.
BUMP_PITCH = 30.0
BUMP_PAD = 15.0

# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------


def lef_macros(paths):
    sizes = {}
    pins = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    pins[name] = []
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["PIN"]:
                    pins[name].append(words[1])
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes, pins


def netlist_contents(path, top):
    counts = {}
    ports = []
    instances = {}
    cell = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    port = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;")
    in_top = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            match = port.match(line)
            if match:
                width = 1
                if match.group(2):
                    width = abs(int(match.group(3)) - int(match.group(4))) + 1
                ports.append((match.group(5), width))
                continue
            match = cell.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
                instances.setdefault(match.group(1), []).append(match.group(2))
    return counts, ports, instances


# ---------------------------------------------------------------------------
# Geometry and queries
# ---------------------------------------------------------------------------


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def pin_density(direction):
    # pins per um of edge
    return sum(1.0 / (PIN_MIN_TRACKS * PITCH[layer]) for layer in EDGE_PIN_LAYERS[direction])


def port_bits(ports, pattern):
    return sum(width for name, width in ports if re.match(pattern, name))


# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------


def central_channel(ports, engine_pins, cell_area, core_width):
    # west and east pins
    west_bits = port_bits(ports, WEST_PORTS)
    east_bits = port_bits(ports, EAST_PORTS)
    pin_height = max(west_bits, east_bits) / pin_density("horizontal") / PIN_FILL
    ordered_bits = max(port_bits(ports, pattern) for pattern in ORDERED_PORTS)
    ordered_height = ordered_bits * PIN_MIN_TRACKS * PITCH[ORDERED_LAYER] / PIN_FILL
    pin_height = max(pin_height, ordered_height)

    # cells of the top
    cell_height = cell_area * CELL_GROWTH / CHANNEL_DENSITY / core_width

    # Buses along the channel: at a cut between two partitions, each row's
    # dispatch, collection and control buses pass on their way to the end
    # partition. The pass-through bus has no tap on the way and may use M6
    # over the partition rows.
    row_bus = sum(1 for pin in engine_pins if pin.startswith(ROW_BUS_PREFIXES))
    crossing = 2 * row_bus
    tracks_per_um = sum(share / PITCH[layer] for layer, share in CHANNEL_TRACK_SHARE.items())
    wire_height = crossing / tracks_per_um

    terms = {
        "pins": round(pin_height, 2),
        "cells": round(cell_height, 2),
        "wires": round(wire_height, 2),
        "west_pins": west_bits,
        "east_pins": east_bits,
        "bus_wires_at_cut": crossing,
        "tracks_per_um": round(tracks_per_um, 2),
    }
    return snap_up(max(pin_height, cell_height, wire_height), Y_GRID), terms


def lef_pin_span(path, macro):
    """Lowest and highest y of the signal pin shapes of a macro."""
    low, high = None, None
    inside, pin = False, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["PIN"]:
                pin = words[1]
            elif inside and words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
            elif inside and pin not in (None, "VDD", "VSS") and words[:1] == ["RECT"]:
                y1, y2 = float(words[2]), float(words[4])
                low = y1 if low is None else min(low, y1)
                high = y2 if high is None else max(high, y2)
    if low is None:
        sys.exit("floorplan: %s has no signal pin shapes of %s" % (path, macro))
    return low, high


def track_phase(y):
    """Distance from y up to the next M4 track."""
    return round((M4_TRACK_OFFSET - y) % M4_TRACK_PITCH, 4)


def pins_on_tracks(pin_low, pin_high, from_above):
    """True when every M4 track point inside a pin leaves room for the end
    of an M5 wire that enters the pin from outside the partition."""
    track = pin_low + track_phase(pin_low)
    while track <= pin_high + 1e-9:
        if from_above and track - WIRE_END_EXTENSION < pin_low - 1e-9:
            return False
        if not from_above and track + WIRE_END_EXTENSION > pin_high + 1e-9:
            return False
        track += M4_TRACK_PITCH
    return True


def plan(engine_size, channel_height, pin_span):
    engine_width, engine_height = engine_size
    pin_low, pin_high = pin_span

    # The channels along the die's edges count from the die edge, so the
    # core margin comes out of them.
    gap_y = snap_down(PLAIN_CHANNEL_MAX - CORE_MARGIN_Y, Y_GRID)

    # Columns west to east; each origin snaps down so that no plain channel
    # grows past its limit.
    columns = []
    x = snap_down(PLAIN_CHANNEL_MAX, X_GRID)
    for column in range(ROW_LENGTH):
        columns.append(x)
        if column < ROW_LENGTH - 1:
            x = snap_down(x + engine_width + PLAIN_CHANNEL_MAX, X_GRID)
    core_right = snap_down(x + engine_width + PLAIN_CHANNEL_MAX - CORE_MARGIN_X, X_GRID)
    gaps = [round(b - (a + engine_width), 4) for a, b in zip(columns, columns[1:])]
    gaps.insert(0, round(columns[0], 4))
    gaps.append(round(core_right + CORE_MARGIN_X - (columns[-1] + engine_width), 4))

    # Rows, south first; the north row is mirrored so its pin edge faces
    # south. Each row moves by whole rows, the south one down and the north
    # one up, until the M5 wires that enter its pins from the channel can
    # end on an M4 track inside the pin without reaching past it. Otherwise
    # the router leaves shorts with the partition's obstruction there (29
    # on the top routed at 23:35).
    south_y = CORE_MARGIN_Y + gap_y
    for step in range(9):
        if pins_on_tracks(south_y + pin_low, south_y + pin_high, True):
            break
        south_y -= Y_GRID
    else:
        sys.exit("floorplan: no south row position puts the pins on the M4 tracks")
    channel_y1 = south_y + engine_height
    north_y = channel_y1 + channel_height
    for step in range(9):
        if pins_on_tracks(north_y + engine_height - pin_high, north_y + engine_height - pin_low, False):
            break
        north_y += Y_GRID
    else:
        sys.exit("floorplan: no north row position puts the pins on the M4 tracks")
    channel_height = north_y - channel_y1
    channel_y2 = north_y

    core_height = snap_up(north_y + engine_height + gap_y - CORE_MARGIN_Y, Y_GRID)
    core = [CORE_MARGIN_X, CORE_MARGIN_Y, core_right, CORE_MARGIN_Y + core_height]
    die = [0.0, 0.0, core[2] + CORE_MARGIN_X, core[3] + CORE_MARGIN_Y]
    core = [round(value, 4) for value in core]
    die = [round(value, 4) for value in die]

    slots = []
    for index in range(ENGINE_COUNT):
        row = "north" if index < ROW_LENGTH else "south"
        column = index % ROW_LENGTH
        y = north_y if row == "north" else south_y
        slots.append({
            "instance": "u_engine_%d" % index,
            "row": row,
            "column": column,
            "x": round(columns[column], 4),
            "y": round(y, 4),
            "orient": "MX" if row == "north" else "R0",
        })

    geometry = {
        "die": die,
        "core": core,
        "plain_channels_x": gaps,
        "plain_channel_y": gap_y,
        "central_channel": [core[0], round(channel_y1, 4), core[2], round(channel_y2, 4)],
        "engine_size": [engine_width, engine_height],
    }
    return geometry, slots


def plain_channels(geometry, slots):
    # keep-out boxes: every gap that is neither a partition nor the central channel
    core = geometry["core"]
    width, height = geometry["engine_size"]
    channel = geometry["central_channel"]
    boxes = []
    for row in ("south", "north"):
        members = sorted((slot for slot in slots if slot["row"] == row), key=lambda slot: slot["x"])
        y1 = members[0]["y"]
        y2 = y1 + height
        edges = [core[0]] + [value for slot in members for value in (slot["x"], slot["x"] + width)] + [core[2]]
        for x1, x2 in zip(edges[0::2], edges[1::2]):
            if x2 - x1 > 1e-6:
                boxes.append([round(x1, 4), round(y1, 4), round(x2, 4), round(y2, 4)])
    boxes.append([core[0], core[1], core[2], round(min(slot["y"] for slot in slots), 4)])
    boxes.append([core[0], round(max(slot["y"] for slot in slots) + height, 4), core[2], core[3]])
    assert all(box[1] >= channel[3] - 1e-6 or box[3] <= channel[1] + 1e-6 for box in boxes)
    return boxes


def pin_regions(ports, geometry):
    # stretches of each edge in um along the edge
    die = geometry["die"]
    channel = geometry["central_channel"]
    middle_x = (die[0] + die[2]) / 2
    regions = {}
    for name, pattern, direction in (("north", NORTH_PORTS, "vertical"), ("south", SOUTH_PORTS, "vertical")):
        span = port_bits(ports, pattern) / pin_density(direction) / PIN_FILL
        regions[name] = [round(middle_x - span / 2, 2), round(middle_x + span / 2, 2)]
    regions["west"] = [round(channel[1], 2), round(channel[3], 2)]
    regions["east"] = [round(channel[1], 2), round(channel[3], 2)]
    return regions


def bump_array(geometry):
    # pad centres and nets over the die
    die = geometry["die"]
    columns = int((die[2] - die[0] - BUMP_PAD) // BUMP_PITCH) + 1
    rows = int((die[3] - die[1] - BUMP_PAD) // BUMP_PITCH) + 1
    x0 = (die[2] - die[0] - (columns - 1) * BUMP_PITCH) / 2
    y0 = (die[3] - die[1] - (rows - 1) * BUMP_PITCH) / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps.append({
                "net": net,
                "x": round(x0 + column * BUMP_PITCH, 3),
                "y": round(y0 + row * BUMP_PITCH, 3),
            })
    return bumps


# ---------------------------------------------------------------------------
# Writers
# ---------------------------------------------------------------------------


def banner(name, text):
    return "# " + "-" * 75 + "\n# %-14s %s\n" % (name, text) + "# " + "-" * 75 + "\n\n"


def write_make(path, geometry, halo):
    with open(path, "w") as handle:
        handle.write(banner("floorplan.mk", "Cluster top die, core and channels"))
        handle.write("export DIE_AREA           = %s\n" % " ".join("%.4f" % v for v in geometry["die"]))
        handle.write("export CORE_AREA          = %s\n" % " ".join("%.4f" % v for v in geometry["core"]))
        handle.write("export CENTRAL_CHANNEL    = %s\n" % " ".join("%.4f" % v for v in geometry["central_channel"]))
        handle.write("export MACRO_ROWS_HALO_X  = %.3f\n" % halo)
        handle.write("export MACRO_ROWS_HALO_Y  = %.3f\n" % halo)


def write_macros(path, slots):
    lines = [
        banner("macros.tcl", "Placement of the six engine partitions").rstrip("\n"),
        "",
        "set block [ord::get_db_block]",
        "",
        "# partitions by master and name",
        "set engines {}",
        "foreach inst [$block getInsts] {",
        "    if {[[$inst getMaster] getName] eq \"%s\"} {" % ENGINE_MASTER,
        "        dict set engines [$inst getName] $inst",
        "    }",
        "}",
        "",
        "set slots {",
    ]
    for slot in slots:
        lines.append("    {%-10s %10.4f %10.4f %s}" % (slot["instance"], slot["x"], slot["y"], slot["orient"]))
    lines += [
        "}",
        "",
        "if {[dict size $engines] != [llength $slots]} {",
        "    utl::error FLW 11 \"expected [llength $slots] %s instances, found [dict size $engines]\"" % ENGINE_MASTER,
        "}",
        "",
        "# placement",
        "foreach slot $slots {",
        "    lassign $slot name x y orient",
        "    if {![dict exists $engines $name]} {",
        "        utl::error FLW 12 \"no %s instance named $name\"" % ENGINE_MASTER,
        "    }",
        "    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact",
        "    [dict get $engines $name] setPlacementStatus FIRM",
        "}",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_bumps(path, bumps):
    with open(path, "w") as handle:
        handle.write(banner("bumps.txt", "Supply bump pads: net, centre x, centre y"))
        handle.write("# pad %.1f um square, pitch %.1f um\n" % (BUMP_PAD, BUMP_PITCH))
        for bump in bumps:
            handle.write("%s %.3f %.3f\n" % (bump["net"], bump["x"], bump["y"]))


def main():
    parser = argparse.ArgumentParser(description="Cluster top floorplan")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # kit and partition views
    lef_dir = os.path.join(args.platform_dir, "lef")
    lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir)) if name.endswith(".lef")]
    sizes, _ = lef_macros(lefs)
    engine_sizes, engine_pins = lef_macros([args.engine_lef])
    if ENGINE_MASTER not in engine_sizes:
        sys.exit("floorplan: %s has no macro %s" % (args.engine_lef, ENGINE_MASTER))
    sizes[ENGINE_MASTER] = engine_sizes[ENGINE_MASTER]

    # netlist
    counts, ports, instances = netlist_contents(args.netlist, "fraser_rqd")
    engines = sorted(instances.get(ENGINE_MASTER, []))
    expected = ["u_engine_%d" % index for index in range(ENGINE_COUNT)]
    if engines != expected:
        sys.exit("floorplan: expected %s instances %s, found %s" % (ENGINE_MASTER, expected, engines))
    missing = sorted(name for name in counts if name not in sizes)
    if missing:
        sys.exit("floorplan: cells without a LEF size: %s" % " ".join(missing[:10]))
    macro_masters = {name for name in counts if name == ENGINE_MASTER or name.startswith("fakeram")}
    cell_area = sum(sizes[name][0] * sizes[name][1] * count for name, count in counts.items() if name not in macro_masters)
    cell_count = sum(count for name, count in counts.items() if name not in macro_masters)

    # Core width first: it does not depend on the channel height.
    engine_width, engine_height = sizes[ENGINE_MASTER]
    core_width = ROW_LENGTH * engine_width + (ROW_LENGTH + 1) * PLAIN_CHANNEL_MAX

    pins = [pin for pin in engine_pins[ENGINE_MASTER] if pin not in ("VDD", "VSS")]
    channel_height, terms = central_channel(ports, pins, cell_area, core_width)
    geometry, slots = plan(sizes[ENGINE_MASTER], channel_height, lef_pin_span(args.engine_lef, ENGINE_MASTER))
    keepouts = plain_channels(geometry, slots)
    regions = pin_regions(ports, geometry)
    bumps = bump_array(geometry)

    # Rows stop two rows short of each partition, so that no rail of the
    # channel rows lies on a partition's edge.
    halo = 2 * ROW_HEIGHT

    os.makedirs(args.out, exist_ok=True)
    write_make(os.path.join(args.out, "floorplan.mk"), geometry, halo)
    write_macros(os.path.join(args.out, "macros.tcl"), slots)
    write_bumps(os.path.join(args.out, "bumps.txt"), bumps)

    core = geometry["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = ENGINE_COUNT * engine_width * engine_height
    intent = dict(geometry)
    intent.update({
        "central_channel_height": channel_height,
        "central_channel_terms": terms,
        "cell_area_synth": round(cell_area, 2),
        "cell_count_synth": cell_count,
        "macro_area": round(macro_area, 2),
        "utilization_planned": round((cell_area + macro_area) / core_area, 4),
        "slots": slots,
        "keepouts": keepouts,
        "pin_regions": regions,
        "orientations": {"north": "MX", "south": "R0"},
        "bump_pitch": BUMP_PITCH,
        "bump_pad": BUMP_PAD,
        "bumps": len(bumps),
    })
    with open(os.path.join(args.out, "floorplan.json"), "w") as handle:
        json.dump(intent, handle, indent=2)

    print("floorplan: die %.2f x %.2f um, partitions %.2f x %.2f um, central channel %.2f um "
          "(pins %.1f, cells %.1f, wires %.1f), plain channels %s / %.2f um" % (
              geometry["die"][2], geometry["die"][3], engine_width, engine_height,
              geometry["central_channel"][3] - geometry["central_channel"][1],
              terms["pins"], terms["cells"], terms["wires"], geometry["plain_channels_x"], geometry["plain_channel_y"]))
    print("floorplan: %d top cells of %.1f um2, planned utilization %.1f%%" % (
        cell_count, cell_area, 100 * intent["utilization_planned"]))


if __name__ == "__main__":
    main()
