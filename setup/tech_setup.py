#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tech_setup.py   Technology set-up built from the installed ASAP7 kit
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import gzip
import json
import os
import re
import sys

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# The first flavor gives the flip-flops, tie cells, taps and clock buffers.
VT_ORDER = ["LVT", "RVT", "SLVT"]

SLVT_SHARE_MAX = 0.28

# Each pattern must match at least one cell of the kit, or the set-up stops.
DONT_USE = [
    ("*x1p*_ASAP7*", "fractional drive cells with poor pin access"),
    ("*xp*_ASAP7*", "fractional drive cells with poor pin access"),
    ("DFFHQx4_ASAP7*", "no scan twin, so it can never join a chain"),
    ("DFFLQx4_ASAP7*", "no scan twin, so it can never join a chain"),
    ("SDF*", "scan flip-flops are swapped in after the floorplan"),
    ("DHL*", "no latch is intended in this design"),
    ("DLL*", "no latch is intended in this design"),
]

# Routing layers per level, lowest and highest signal layer.
LEVEL_LAYERS = {
    "rqd_engine": ("M2", "M5"),
    "fraser_rqd": ("M2", "M7"),
}

CLOCK_LAYERS = {
    "rqd_engine": ("M4", "M5"),
    "fraser_rqd": ("M4", "M7"),
}

# Correlation factors (R, C) on the kit's layer values: OpenRCX over the
# kit, per layer. R comes from the per-net fit of the layer RC check on the
# routed partition of 19:19 on 20 December 2026. C of M2 to M5 comes from
# OpenRCX's own capacitance laid on each wire segment (the layer RC check's
# segment split), which gave the same C per um on the partitions routed at
# 19:19 and 00:11 within 0.4% on every layer; the per-net fit used before
# let other layers' C into M2 and moved it by 19% between the two layouts.
# C of M7 comes from the same split on the top routed at 00:18 on 21
# December (fraser_rqd_final.def). C of M6 moves from one top layout to the
# next by more than the limit: three tops routed on 23 December from commit
# 7f859f7, built with M6 factors of 1.203, 1.084 and 1.000, asked for 1.084,
# 1.000 and 1.079 (0.176 to 0.191 fF/um), so a factor fitted on one layout
# missed the next by 7 to 8%. M6 takes the midpoint of that range, which
# lies within 4.2% of all three. The partitions' abstracts carry no metal,
# so the top's wires over them are extracted with nothing below.
# The top's own M2 to M5 capacitance departs from the partition's by -52 to
# +28% in a looser fit, so those layers are not correlated at the top.
LAYER_SCALE = {
    "M1": (1.0, 1.0),
    "M2": (0.643, 0.947),
    "M3": (0.861, 1.025),
    "M4": (0.888, 1.024),
    "M5": (0.984, 1.060),
    "M6": (1.001, 1.042),
    "M7": (0.998, 0.996),
}

# The global-route estimate charges capacitance over more wire than is
# drawn later, by these factors, so each layer's capacitance in set_layer_rc
# is divided by its level's factor. Measured by the global-route correlation
# check on the routed databases named above (915 mm charged for 781 mm drawn
# in the partition, 1,865 mm for 1,637 mm at the top). Resistance is charged
# over 1.6 and 2.0% more than is drawn, and stays as it is.
ESTIMATE_C_LENGTH = {
    "rqd_engine": 1.172,
    "fraser_rqd": 1.139,
}

# Capacitance factors on the global-route estimate of clock nets, for nets
# with the tree's non-default rule (double spacing) and for the other clock
# nets. The estimate gives a clock wire the capacitance per micron of its
# layer, as for a signal wire, while extraction gives it less: it has fewer
# neighbours, and twice the spacing on the trunk. Each factor is the sum of
# the sign-off extraction's net capacitance over the estimate's, on the
# clock nets of the clean-checkout build of 14a2d36 (partition routed at
# 10:16 and top at 10:21 on 21 December 2026), as scripts/clock_rc_fit.py
# gives it: partition 31 and 1,000 nets, top 214 and 475. Signal nets stay
# as estimated (partition 1.025, top 0.974 over all of them).
CLOCK_C_FACTORS = {
    "rqd_engine": {"ndr": 0.742, "other": 0.870},
    "fraser_rqd": {"ndr": 0.841, "other": 0.849},
}

# Stage margins in ps, setup then hold. Each stage repairs to its own margin,
# which covers the slack it loses before sign-off.
STAGE_MARGINS = {
    "floorplan": (60, 0),
    "place": (50, 0),
    "cts": (35, 15),
    "grt": (20, 10),
    "route": (10, 5),
}

# ---------------------------------------------------------------------------
# Kit readers
# ---------------------------------------------------------------------------


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_cells(path):
    with open_text(path) as handle:
        text = handle.read()
    return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.M)


def kit_libraries(platform_dir, corner):
    lib_dir = os.path.join(platform_dir, "lib", "NLDM")
    files = []
    for flavor in VT_ORDER:
        pattern = re.compile(
            r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_%s_%s_nldm_\d+\.lib(\.gz)?$" % (flavor, corner)
        )
        found = sorted(name for name in os.listdir(lib_dir) if pattern.match(name))
        # the kit carries a second, newer SIMPLE RVT view at FF only
        groups = {}
        for name in found:
            group = name.split("_")[1]
            groups.setdefault(group, name)
        if len(groups) != 5:
            sys.exit("tech_setup: %s %s libraries incomplete: %s" % (flavor, corner, found))
        files += [os.path.join(lib_dir, groups[group]) for group in sorted(groups)]
    return files


def kit_layer_rc(platform_dir):
    rc = {}
    with open(os.path.join(platform_dir, "setRC.tcl")) as handle:
        for line in handle:
            match = re.match(
                r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line
            )
            if match:
                rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return rc


def kit_via_rc(platform_dir):
    rc = {}
    with open(os.path.join(platform_dir, "setRC.tcl")) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                rc[match.group(1)] = float(match.group(2))
    return rc


def tech_routing_layers(tech_lef):
    layers = []
    current = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) > 1:
                current = words[1]
            elif current and words[:2] == ["TYPE", "ROUTING"] and current not in layers:
                layers.append(current)
    return layers


# ---------------------------------------------------------------------------
# Writers
# ---------------------------------------------------------------------------


def write_text(path, text):
    """Writes a file only where its content changes, so that its date moves
    only then and make redoes only the stages that read a changed file."""
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return False
    with open(path, "w") as handle:
        handle.write(text)
    return True


def mean(values):
    return sum(values) / len(values)


def write_layer_rc(path, level, layer_rc, via_rc, layers):
    low, high = LEVEL_LAYERS[level]
    signal = layers[layers.index(low): layers.index(high) + 1]
    clock_low, clock_high = CLOCK_LAYERS[level]
    clock = layers[layers.index(clock_low): layers.index(clock_high) + 1]
    scaled = {}
    for layer, (resistance, capacitance) in layer_rc.items():
        r_scale, c_scale = LAYER_SCALE.get(layer, (1.0, 1.0))
        scaled[layer] = (resistance * r_scale, capacitance * c_scale)
    length = ESTIMATE_C_LENGTH[level]
    lines = [
        "# " + "-" * 75,
        "# layer_rc.tcl   Layer RC before extraction, written by the set-up",
        "# " + "-" * 75,
        "",
        "# layers, capacitance over the estimate's length factor %.3f" % length,
    ]
    for layer in layers[: layers.index(high) + 1]:
        if layer in scaled:
            resistance, capacitance = scaled[layer]
            lines.append("set_layer_rc -layer %-3s -resistance %.5E -capacitance %.5E" % (
                layer, resistance, capacitance / length))
    lines += ["", "# vias"]
    for via, resistance in via_rc.items():
        lines.append("set_layer_rc -via %-3s -resistance %.3E" % (via, resistance))
    signal_r = mean([scaled[layer][0] for layer in signal])
    signal_c = mean([scaled[layer][1] for layer in signal])
    clock_r = mean([scaled[layer][0] for layer in clock])
    clock_c = mean([scaled[layer][1] for layer in clock])
    lines += [
        "",
        "# signal wires, mean of %s" % " ".join(signal),
        "set_wire_rc -signal -resistance %.5E -capacitance %.5E" % (signal_r, signal_c),
        "",
        "# clock wires, mean of %s" % " ".join(clock),
        "set_wire_rc -clock -resistance %.5E -capacitance %.5E" % (clock_r, clock_c),
        "",
    ]
    write_text(path, "\n".join(lines))
    return {"signal": (signal_r, signal_c), "clock": (clock_r, clock_c), "layers": scaled}


def main():
    parser = argparse.ArgumentParser(description="Build the technology set-up from the kit")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_LAYERS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform_dir = args.platform_dir
    os.makedirs(args.out, exist_ok=True)

    # libraries
    slow_libs = kit_libraries(platform_dir, "SS")
    fast_libs = kit_libraries(platform_dir, "FF")
    typical_libs = kit_libraries(platform_dir, "TT")
    cells = sorted({cell for path in slow_libs for cell in liberty_cells(path)})

    # do-not-use list
    dont_use = []
    for pattern, reason in DONT_USE:
        matched = fnmatch.filter(cells, pattern)
        if not matched:
            sys.exit("tech_setup: do-not-use pattern %s matches no cell of the kit" % pattern)
        dont_use.append((pattern, reason, len(matched)))

    # layers
    tech_lef = os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")
    layers = tech_routing_layers(tech_lef)
    low, high = LEVEL_LAYERS[args.level]
    for layer in (low, high):
        if layer not in layers:
            sys.exit("tech_setup: layer %s is not a routing layer of the kit" % layer)
    layer_rc = kit_layer_rc(platform_dir)
    via_rc = kit_via_rc(platform_dir)
    wires = write_layer_rc(os.path.join(args.out, "layer_rc.tcl"), args.level, layer_rc, via_rc, layers)

    # Platform variant for the layout flow: the kit's own files by link, with
    # the layer RC above in place of its setRC.tcl.
    variant = os.path.join(args.out, "platform")
    os.makedirs(variant, exist_ok=True)
    for name in sorted(os.listdir(platform_dir)):
        link = os.path.join(variant, name)
        if name == "setRC.tcl":
            with open(os.path.join(args.out, "layer_rc.tcl")) as source:
                if os.path.islink(link):
                    os.remove(link)
                write_text(link, source.read())
            continue
        target = os.path.join(os.path.abspath(platform_dir), name)
        if os.path.islink(link) and os.readlink(link) == target:
            continue
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(target, link)

    # clock-net correction of the global-route estimate
    factors = CLOCK_C_FACTORS[args.level]
    text = "# " + "-" * 75 + "\n"
    text += "# clock_rc.tcl   Clock-net capacitance factors of the global-route estimate\n"
    text += "# " + "-" * 75 + "\n\n"
    text += "set ::clock_c_factors {ndr %.3f other %.3f}\n" % (factors["ndr"], factors["other"])
    write_text(os.path.join(args.out, "clock_rc.tcl"), text)

    # cell lists
    write_text(os.path.join(args.out, "dont_use.txt"), "".join(pattern + "\n" for pattern, _, _ in dont_use))
    write_text(os.path.join(args.out, "libs_slow.txt"), "\n".join(slow_libs) + "\n")
    write_text(os.path.join(args.out, "libs_fast.txt"), "\n".join(fast_libs) + "\n")

    # stage margins
    text = "# " + "-" * 75 + "\n"
    text += "# margins.tcl   Setup and hold margin of each stage in ps\n"
    text += "# " + "-" * 75 + "\n\n"
    text += "set ::stage_margins {\n"
    for stage, (setup, hold) in STAGE_MARGINS.items():
        text += "    %-10s {setup %3d hold %3d}\n" % (stage, setup, hold)
    text += "}\n"
    write_text(os.path.join(args.out, "margins.tcl"), text)

    # make include for the flow
    vt_list = " ".join(VT_ORDER)
    text = "# " + "-" * 75 + "\n"
    text += "# setup.mk   Technology set-up for the %s flow\n" % args.level
    text += "# " + "-" * 75 + "\n\n"
    text += "ASAP7_USE_VT          = %s\n" % vt_list
    text += "DONT_USE_CELLS        = %s\n" % " ".join(p for p, _, _ in dont_use)
    text += "MIN_ROUTING_LAYER     = %s\n" % low
    text += "MAX_ROUTING_LAYER     = %s\n" % high
    text += "MIN_CLK_ROUTING_LAYER = %s\n" % CLOCK_LAYERS[args.level][0]
    text += "PLATFORM_DIR          = %s\n" % variant
    text += "SET_RC_TCL            = %s\n" % os.path.join(variant, "setRC.tcl")
    text += "STAGE_MARGINS_TCL     = %s\n" % os.path.join(args.out, "margins.tcl")
    text += "SLVT_SHARE_MAX        = %.2f\n" % SLVT_SHARE_MAX
    write_text(os.path.join(args.out, "setup.mk"), text)

    # record for checks and documents
    record = {
        "level": args.level,
        "vt_order": VT_ORDER,
        "slvt_share_max": SLVT_SHARE_MAX,
        "dont_use": [{"pattern": p, "reason": r, "cells": n} for p, r, n in dont_use],
        "routing_layers": [low, high],
        "clock_layers": list(CLOCK_LAYERS[args.level]),
        "signal_wire_rc": wires["signal"],
        "clock_wire_rc": wires["clock"],
        "layer_scale": {layer: list(scale) for layer, scale in LAYER_SCALE.items()
                        if layer in layers[: layers.index(high) + 1]},
        "estimate_c_length": ESTIMATE_C_LENGTH[args.level],
        "clock_c_factors": CLOCK_C_FACTORS[args.level],
        "stage_margins_ps": {k: {"setup": s, "hold": h} for k, (s, h) in STAGE_MARGINS.items()},
        "libs_slow": slow_libs,
        "libs_fast": fast_libs,
        "libs_typical": typical_libs,
    }
    write_text(os.path.join(args.out, "setup.json"), json.dumps(record, indent=2))
    print("tech_setup: %s set-up in %s (%d cells, %d do-not-use patterns)" % (args.level, args.out, len(cells), len(dont_use)))


if __name__ == "__main__":
    main()
