#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py   Placed partition against its floorplan and scan targets
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MYR90", "FE": "MXR90"}

UTILIZATION_TOLERANCE = 0.03
PLACED_UTILIZATION_MAX = 0.70
ASPECT_TOLERANCE = 0.02
SCAN_ENABLE_FANOUT_MAX = 64

# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------


def lef_macros(paths):
    macros = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    macros[name] = {"size": None, "class": None}
                elif name and words[:1] == ["CLASS"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", name]:
                    name = None
    return macros


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    for item in def_statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for item in def_statements(text, "PINS"):
        words = item.split()
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        pins[words[1]] = {
            "net": words[4] if len(words) > 4 and words[3] == "NET" else None,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }

    nets = {}
    for item in def_statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * max(step_x, 1)) / units, (y + count_y * max(step_y, 1)) / units))

    return {"die": die, "components": components, "pins": pins, "nets": nets, "rows": rows}


def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------


class Findings:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, name, ok, detail):
        (self.passes if ok else self.failures).append("%s: %s" % (name, detail))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="Placed partition against its floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--intent", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform-dir", required=True)
    args = parser.parse_args()

    for path in (args.def_file, args.intent, args.config, args.setup, args.chains):
        if not os.path.isfile(path):
            print("check_floorplan: FAIL: missing input %s" % path)
            return 1

    with open(args.intent) as handle:
        intent = json.load(handle)
    with open(args.setup) as handle:
        setup = json.load(handle)
    config = read_make_settings(args.config)
    layout = read_def(args.def_file)
    lef_dir = os.path.join(args.platform_dir, "lef")
    lefs = lef_macros([os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir)) if name.endswith(".lef")])
    findings = Findings()

    components = layout["components"]
    core = intent["core"]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # ---------------------------------------------------------------- outline
    aspect = core_width / core_height
    findings.check("outline", abs(aspect - 1.5) <= ASPECT_TOLERANCE * 1.5,
                   "core %.2f x %.2f um, aspect %.3f against 3:2" % (core_width, core_height, aspect))
    die_match = all(abs(a - b) < 0.01 for a, b in zip(layout["die"], intent["die"]))
    findings.check("die", die_match, "die %s against the floorplan's %s" % (layout["die"], intent["die"]))

    # ------------------------------------------------------------ utilization
    planned = intent["utilization_planned"]
    target = intent["utilization_target"]
    stack_bound = core_height <= 2 * 46.8 + 42.0 + 2 * intent["end_halo"] + 0.3
    findings.check("utilization_start",
                   abs(planned - target) <= UTILIZATION_TOLERANCE or (planned < target and stack_bound),
                   "synthesized cells and macros fill %.1f%% of the core against %.0f%%%s" % (
                       100 * planned, 100 * target, " (core height set by the macro stack)" if stack_bound else ""))
    placed_area = 0.0
    unknown = set()
    for component in components.values():
        macro = lefs.get(component["master"])
        if not macro or not macro["size"]:
            unknown.add(component["master"])
            continue
        if macro["class"] and macro["class"].startswith("CORE SPACER"):
            continue
        placed_area += macro["size"][0] * macro["size"][1]
    placed = placed_area / (core_width * core_height)
    findings.check("utilization_placed", placed <= PLACED_UTILIZATION_MAX and not unknown,
                   "placed cells, taps and macros fill %.1f%% of the core (at most %.0f%%)%s" % (
                       100 * placed, 100 * PLACED_UTILIZATION_MAX,
                       "; masters without LEF: %s" % " ".join(sorted(unknown)) if unknown else ""))
    unplaced = [name for name, component in components.items() if component["status"] == "UNPLACED"]
    findings.check("placed", not unplaced, "%d unplaced instances%s" % (len(unplaced), (": " + " ".join(unplaced[:5])) if unplaced else ""))

    # ----------------------------------------------------------------- macros
    macros = {name: component for name, component in components.items()
              if lefs.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    findings.check("macro_count", len(macros) == len(intent["slots"]),
                   "%d macros placed against %d in the floorplan" % (len(macros), len(intent["slots"])))
    wrong_orient = ["%s %s" % (name, ORIENTATIONS.get(macro["orient"], macro["orient"]))
                    for name, macro in macros.items() if ORIENTATIONS.get(macro["orient"]) not in intent["orientations"]]
    findings.check("macro_orientation", not wrong_orient,
                   "every macro in R0 or MY" if not wrong_orient else "not R0 or MY: %s" % ", ".join(wrong_orient))
    unfixed = [name for name, macro in macros.items() if macro["status"] not in ("FIXED", "FIRM")]
    findings.check("macro_fixed", not unfixed, "%d macros not fixed%s" % (len(unfixed), (": " + ", ".join(unfixed)) if unfixed else ""))
    # The placer may snap a macro by up to a routing track pitch.
    missing_slots = []
    for slot in intent["slots"]:
        x, y = core[0] + slot["x"], core[1] + slot["y"]
        if not any(abs(macro["x"] - x) < 0.1 and abs(macro["y"] - y) < 0.1 and ORIENTATIONS.get(macro["orient"]) == slot["orient"]
                   for macro in macros.values()):
            missing_slots.append("%s %d" % (slot["role"], slot["index"]))
    findings.check("macro_slots", not missing_slots,
                   "every macro on its floorplan slot" if not missing_slots else "slots left empty or moved: %s" % missing_slots[:4])

    # -------------------------------------------------------------- keep-outs
    intruders = []
    for keepout in intent["keepouts"]:
        box = keepout["box"]
        box = [box[0] + core[0], box[1] + core[1], box[2] + core[0], box[3] + core[1]]
        for name, component in components.items():
            macro = lefs.get(component["master"])
            if not macro or not macro["size"] or component["x"] is None:
                continue
            if not (macro["class"] or "").startswith("CORE") or (macro["class"] or "").startswith("CORE WELLTAP"):
                continue
            width, height = macro["size"]
            if component["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            cell = [component["x"], component["y"], component["x"] + width, component["y"] + height]
            if overlap(cell, box):
                intruders.append("%s in the keep-out of %s %d" % (name, keepout["role"], keepout["index"]))
    findings.check("keepouts", not intruders,
                   "no standard cell inside the %d macro keep-outs (side %.1f um, ends %.1f um)" % (
                       len(intent["keepouts"]), intent["side_halo"], intent["end_halo"])
                   if not intruders else "%d cells in keep-outs, first %s" % (len(intruders), intruders[0]))
    findings.check("keepout_settings", config.get("MACRO_PLACE_HALO", "").split() == ["0", "0"],
                   "macro placer adds no halo of its own (MACRO_PLACE_HALO %s)" % config.get("MACRO_PLACE_HALO"))

    # --------------------------------------------------------------- pin sides
    die = layout["die"]
    edge = intent["channel_edge"]
    off_edge = []
    signal_pins = 0
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        on_edge = {
            "top": pin["y"] is not None and abs(pin["y"] - die[3]) < 1.0,
            "bottom": pin["y"] is not None and abs(pin["y"] - die[1]) < 1.0,
            "left": pin["x"] is not None and abs(pin["x"] - die[0]) < 1.0,
            "right": pin["x"] is not None and abs(pin["x"] - die[2]) < 1.0,
        }[edge]
        if not on_edge:
            off_edge.append(name)
    findings.check("pin_side", signal_pins > 0 and not off_edge,
                   "%d signal pins, all on the %s (channel) edge" % (signal_pins, edge)
                   if not off_edge else "%d of %d signal pins off the %s edge, first %s" % (
                       len(off_edge), signal_pins, edge, off_edge[0]))
    settings_edge = "-exclude left:* -exclude right:* -exclude bottom:*"
    findings.check("pin_settings", config.get("PLACE_PINS_ARGS", "") == settings_edge,
                   "pin placer limited to the channel edge (PLACE_PINS_ARGS)")

    # ---------------------------------------------------------- routing layers
    low, high = setup["routing_layers"]
    findings.check("routing_layers", (low, high) == ("M2", "M5"),
                   "set-up routes signals on %s to %s" % (low, high))
    layer_number = lambda layer: int(layer[1:]) if layer and layer[1:].isdigit() else 99
    high_pins = [name for name, pin in layout["pins"].items() if layer_number(pin["layer"]) > layer_number(high)]
    findings.check("pin_layers", not high_pins,
                   "every pin on %s or below" % high if not high_pins else "pins above %s: %s" % (high, ", ".join(high_pins[:5])))
    supply_layers = sorted({pin["layer"] for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND")})
    findings.check("supply_pins", supply_layers == ["M5"], "supply pins on %s" % (", ".join(supply_layers) or "no layer"))

    # -------------------------------------------------------------- scan chains
    chains = {}
    with open(args.chains) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3:
                chains.setdefault(int(words[0]), []).append(words[2])
    count = int(config.get("SCAN_CHAINS", "8"))
    lengths = [len(chains.get(index, [])) for index in range(count)]
    findings.check("scan_chain_count", sorted(chains) == list(range(count)),
                   "%d chains recorded against %d" % (len(chains), count))
    findings.check("scan_chain_balance", lengths and min(lengths) > 0 and max(lengths) - min(lengths) <= 1,
                   "chain lengths %s" % lengths)

    # Spare flip-flops stay off the chains until a change puts one there.
    spare_flops = {name for name, component in components.items()
                   if component["master"].startswith("SDFH") and name.startswith("spare_m")}
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")} - spare_flops
    plain_flops = [name for name, component in components.items() if re.match(r"DFF[HL]Q", component["master"])]
    chained = [name for chain in chains.values() for name in chain]
    findings.check("scan_coverage", set(chained) == scan_flops and len(chained) == len(set(chained)) and not plain_flops,
                   "%d scan flip-flops, each in one chain; %d flip-flops left out of scan; %d spare flip-flops off the chains"
                   % (len(scan_flops), len(plain_flops), len(spare_flops)))

    pin_net = {}
    for net, pins in layout["nets"].items():
        for owner, pin in pins:
            pin_net[(owner, pin)] = net
    net_driver = {}
    for net, pins in layout["nets"].items():
        for owner, pin in pins:
            if owner == "PIN" or pin in ("Y", "QN", "Q", "GCLK"):
                net_driver.setdefault(net, []).append((owner, pin))

    def source(owner, pin):
        # The flop or port behind a pin, through buffers and inverter pairs
        # that repair put in.
        inverted = False
        net = pin_net.get((owner, pin))
        for _ in range(64):
            drivers = [driver for driver in net_driver.get(net, []) if driver != (owner, pin)]
            if len(drivers) != 1:
                return None, inverted
            driver = drivers[0]
            master = components.get(driver[0], {}).get("master", "")
            if master.startswith(("BUF", "HB")):
                net = pin_net.get((driver[0], "A"))
            elif master.startswith(("INV", "CKINV")):
                inverted = not inverted
                net = pin_net.get((driver[0], "A"))
            else:
                return driver, inverted
        return None, inverted

    broken = []
    for index in range(count):
        chain = chains.get(index, [])
        if not chain:
            continue
        links = [((chain[0], "SI"), ("PIN", "scan_in[%d]" % index))]
        links += [((after, "SI"), (before, "QN")) for before, after in zip(chain, chain[1:])]
        links += [(("PIN", "scan_out[%d]" % index), (chain[-1], "QN"))]
        for sink, start in links:
            found, inverted = source(*sink)
            if found != start or inverted:
                broken.append("%s/%s to %s/%s" % (start + sink))
                break
    findings.check("scan_stitching", not broken,
                   "every chain runs scan_in to scan_out through its recorded order" if not broken else "broken links: %s" % "; ".join(broken[:4]))

    scan_enable_net = pin_net.get(("PIN", "scan_en"))
    fanout = len([pin for pin in layout["nets"].get(scan_enable_net, []) if pin[0] != "PIN"]) if scan_enable_net else 0
    findings.check("scan_enable_buffered", scan_enable_net is not None and 0 < fanout <= SCAN_ENABLE_FANOUT_MAX,
                   "scan_en port net drives %d pins (a buffer tree reaches the %d scan flip-flops)" % (fanout, len(scan_flops)))

    gates = [name for name, component in components.items() if component["master"].startswith("ICG")]
    findings.check("clock_gates", len(gates) > 0, "%d clock gates kept" % len(gates))

    # ----------------------------------------------------------------- verdict
    for line in findings.passes:
        print("pass  " + line)
    for line in findings.failures:
        print("FAIL  " + line)
    print("check_floorplan: %s (%d passed, %d failed)" % (
        "PASS" if not findings.failures else "FAIL", len(findings.passes), len(findings.failures)))
    return 1 if findings.failures else 0


if __name__ == "__main__":
    sys.exit(main())
