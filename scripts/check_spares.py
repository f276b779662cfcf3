#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_spares.py   Spare cell modules, their ties and their reach
# ---------------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader  # noqa: E402

SCRIPT = "check_spares"
SHARE_MIN = 1.0
SHARE_MAX = 3.0
DISTANCE_MAX = 50.0
EXAMPLES = 5

SPARE_NAME = re.compile(r"^spare_m(\d{3})_([A-Za-z0-9_]+)_(\d+)$")
REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_BUFFERS = ("BUF", "INV", "HB", "CKINV")
CLOCK_GATE = re.compile(r"^ICG")
TIE_LOW = re.compile(r"^TIELO")
TURNED = {"W", "E", "FW", "FE"}
SUPPLY_USES = {"POWER", "GROUND"}


# ===========================================================================
# Readers
# ===========================================================================


def read_spares(path):
    """Kinds of one spare module, in file order."""
    kinds = collections.OrderedDict()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 4 or not words[2].isdigit() or int(words[2]) < 1:
                raise layout_reader.LayoutError("%s:%d: unreadable line: %s" % (path, number, line.strip()))
            kind, master, count, clock = words
            if kind in kinds:
                raise layout_reader.LayoutError("%s:%d: kind %s given twice" % (path, number, kind))
            kinds[kind] = {"master": master, "count": int(count), "clock": None if clock == "-" else clock}
    if not kinds:
        raise layout_reader.LayoutError("%s: no spare kind" % path)
    ties = [kind for kind, entry in kinds.items() if TIE_LOW.match(entry["master"])]
    if len(ties) != 1 or kinds[ties[0]]["clock"]:
        raise layout_reader.LayoutError("%s: %d TIELO kinds, one without a clock expected" % (path, len(ties)))
    return kinds, ties[0]


def read_lef(paths):
    """Class, size and signal pin directions of every macro."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macros[name] = {"class": "", "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    macros[name]["pins"][pin]["use"] = words[1]
                elif words[:2] == ["END", pin]:
                    pin = None
                elif pin is None and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif pin is None and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", name]:
                    name = None
    if not macros:
        raise layout_reader.LayoutError("no MACRO in %s" % " ".join(paths))
    for macro in macros.values():
        macro["inputs"] = [pin for pin, entry in macro["pins"].items()
                           if entry["direction"] == "INPUT" and entry["use"] not in SUPPLY_USES]
        macro["outputs"] = [pin for pin, entry in macro["pins"].items()
                            if entry["direction"] == "OUTPUT" and entry["use"] not in SUPPLY_USES]
    return macros


def connections(text):
    """Pin pairs of a net statement, up to its first option."""
    pairs = []
    words = text.split()
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            return pairs, True
        if word == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise layout_reader.LayoutError("unreadable connection: %s" % " ".join(words[index:index + 4]))
            pairs.append((words[index + 1], words[index + 2]))
            index += 4
            continue
        index += 1
    return pairs, False


def read_def(path):
    """Units, components, port directions and net connections of a DEF."""
    layout = {"path": path, "scale": None, "components": collections.OrderedDict(), "ports": {}, "nets": {}}
    section = None
    item = []
    port = None
    net = None
    pairs = []
    in_pins = True
    declared = {}

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["scale"] = float(words[3])
                elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]) and len(words) > 1:
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[:1] == ["SPECIALNETS"]:
                    section = "SPECIALNETS"
                continue
            if stripped == "END %s" % section:
                section = None
                continue

            # components, one statement to a semicolon
            if section == "COMPONENTS":
                item.append(stripped)
                if stripped.endswith(";"):
                    add_component(layout, " ".join(item))
                    item = []

            # ports, for their direction
            elif section == "PINS":
                if stripped.startswith("- "):
                    port = stripped.split()[1]
                    layout["ports"][port] = None
                match = re.search(r"\+\s+DIRECTION\s+(\w+)", stripped)
                if match and port is not None:
                    layout["ports"][port] = match.group(1)

            # nets, connections only
            elif section == "NETS":
                if stripped.startswith("- ") and net is None:
                    words = stripped.split(None, 2)
                    net = words[1]
                    found, done = connections(words[2] if len(words) > 2 else "")
                    pairs = found
                    in_pins = not done
                elif in_pins:
                    found, done = connections(stripped)
                    pairs.extend(found)
                    in_pins = not done
                if net is not None and stripped.endswith(";"):
                    layout["nets"][net] = pairs
                    net = None
                    pairs = []
                    in_pins = True

    if layout["scale"] is None:
        raise layout_reader.LayoutError("%s: no UNITS" % path)
    for name, count in (("COMPONENTS", len(layout["components"])), ("NETS", len(layout["nets"]))):
        if name not in declared:
            raise layout_reader.LayoutError("%s: no %s section" % (path, name))
        if count != declared[name]:
            raise layout_reader.LayoutError("%s: %d %s read, %d declared" % (path, count, name.lower(), declared[name]))
    return layout


def add_component(layout, text):
    words = text.split()
    if len(words) < 3 or words[0] != "-":
        raise layout_reader.LayoutError("%s: unreadable component: %s" % (layout["path"], text[:80]))
    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
    component = {"master": words[2], "placed": place is not None}
    if place:
        component.update(x=int(place.group(2)) / layout["scale"], y=int(place.group(3)) / layout["scale"],
                         orient=place.group(4))
    layout["components"][words[1]] = component


# ===========================================================================
# Connectivity
# ===========================================================================


class Netlist:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.pin_net = {}
        for net, pairs in layout["nets"].items():
            for instance, pin in pairs:
                self.pin_net[(instance, pin)] = net
        self.traced = {}

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.layout["ports"].get(pin), "INOUT")
        master = self.layout["components"][instance]["master"]
        entry = self.macros[master]["pins"].get(pin)
        return entry["direction"] if entry else None

    def drivers(self, net):
        return [pair for pair in self.layout["nets"][net] if self.direction(*pair) == "OUTPUT"]

    def trace(self, net):
        """Clock port at the root of a net, through buffers, inverters and clock gates."""
        path = []
        while net not in self.traced:
            if net in path:
                return self.remember(path, None, "a loop through %s" % net)
            path.append(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return self.remember(path, None, "net %s has %d drivers" % (net, len(drivers)))
            instance, pin = drivers[0]
            if instance == "PIN":
                return self.remember(path, pin, None)
            master = self.layout["components"][instance]["master"]
            if master.startswith(CLOCK_BUFFERS) and len(self.macros[master]["inputs"]) == 1:
                source = self.macros[master]["inputs"][0]
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                source = "CLK"
            else:
                return self.remember(path, None, "net %s is driven by %s/%s (%s)" % (net, instance, pin, master))
            net = self.pin_net.get((instance, source))
            if net is None:
                return self.remember(path, None, "%s/%s is unconnected" % (instance, source))
        root = self.traced[net]
        return self.remember(path, *root)

    def remember(self, path, port, reason):
        for net in path:
            self.traced[net] = (port, reason)
        return port, reason


def centre(component, macros):
    width, height = macros[component["master"]]["size"] or (0.0, 0.0)
    if component["orient"] in TURNED:
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


# ===========================================================================
# Check
# ===========================================================================


def classify(layout, macros):
    """Placed standard cells, with what was left out."""
    left_out = collections.Counter()
    cells = []
    for name, component in layout["components"].items():
        master = component["master"]
        kind = macros[master]["class"].split()
        if kind[:1] in (["BLOCK"], ["PAD"], ["RING"], ["COVER"]):
            left_out["macros and partitions"] += 1
        elif kind[1:2] == ["WELLTAP"] or kind[:1] == ["ENDCAP"] or master.startswith("TAPCELL"):
            left_out["tap cells"] += 1
        elif master.startswith("DECAP"):
            left_out["decaps"] += 1
        elif kind[1:2] == ["SPACER"] or layout_reader.is_physical(master):
            left_out["fillers"] += 1
        elif not component["placed"]:
            left_out["unplaced cells"] += 1
        else:
            cells.append(name)
    return cells, left_out


def in_module(pair, module, spares):
    return pair[0] in spares and spares[pair[0]]["module"] == module


def examples(items):
    shown = ", ".join(items[:EXAMPLES])
    return shown + (", and %d more" % (len(items) - EXAMPLES) if len(items) > EXAMPLES else "")


def main():
    parser = argparse.ArgumentParser(description="Spare cell modules of one level")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed layout of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, and macro and partition LEFs")
    parser.add_argument("--spares", required=True, help="contents of one spare module")
    parser.add_argument("--share-min", type=float, default=SHARE_MIN, help="percent of placed standard cells")
    parser.add_argument("--share-max", type=float, default=SHARE_MAX, help="percent of placed standard cells")
    parser.add_argument("--distance", type=float, default=DISTANCE_MAX, help="um, Manhattan, register to module")
    parser.add_argument("--json", help="figures as JSON")
    args = parser.parse_args()

    report = {"def": args.def_path, "spares": args.spares, "verdict": "FAIL", "failures": []}

    def finish(failures):
        report["failures"] = failures
        report["verdict"] = "FAIL" if failures else "PASS"
        if args.json:
            os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
            with open(args.json, "w") as handle:
                json.dump(report, handle, indent=2)
                handle.write("\n")
        return 1 if failures else 0

    # inputs
    try:
        kinds, tie_kind = read_spares(args.spares)
        macros = read_lef(args.lef)
        layout = read_def(args.def_path)
    except (OSError, ValueError, IndexError, layout_reader.LayoutError) as error:
        finish(["input: %s" % error])
        layout_reader.fail(SCRIPT, str(error))
    unknown = sorted({item["master"] for item in layout["components"].values() if item["master"] not in macros}
                     | {entry["master"] for entry in kinds.values() if entry["master"] not in macros})
    if unknown:
        message = "masters without a LEF: %s" % examples(unknown)
        finish(["input: " + message])
        layout_reader.fail(SCRIPT, message)
    netlist = Netlist(layout, macros)
    components = layout["components"]
    gate_kinds = [kind for kind, entry in kinds.items() if entry["clock"] is None]
    flop_kinds = [kind for kind, entry in kinds.items() if entry["clock"]]
    clocks = sorted({kinds[kind]["clock"] for kind in flop_kinds})
    failures = []

    # spare cells by module
    spares = {}
    modules = collections.defaultdict(list)
    bad_names = []
    for name in components:
        match = SPARE_NAME.match(name)
        if not match:
            if name.startswith("spare_"):
                bad_names.append(name)
            continue
        module, kind, index = match.groups()
        if kind not in kinds:
            bad_names.append(name)
            continue
        spares[name] = {"module": int(module), "kind": kind, "index": int(index)}
        modules[int(module)].append(name)
    if bad_names:
        failures.append("kinds: spare names without a kind of the spare list: %s" % examples(bad_names))

    # count
    cells, left_out = classify(layout, macros)
    placed_spares = [name for name in spares if components[name]["placed"]]
    share = 100.0 * len(placed_spares) / len(cells) if cells else 0.0
    counted = "every PLACED, FIXED or COVER component but %d macros and partitions, %d fillers, %d decaps " \
        "and %d tap cells (%d unplaced cells not counted)" % tuple(
            left_out[label] for label in ("macros and partitions", "fillers", "decaps", "tap cells", "unplaced cells"))
    count_ok = bool(cells) and args.share_min <= share <= args.share_max
    print("check_spares: count     %s  %d spare cells of %d placed standard cells (%.2f%%), limits %.1f%% to %.1f%%" % (
        "PASS" if count_ok else "FAIL", len(placed_spares), len(cells), share, args.share_min, args.share_max))
    print("check_spares: counted   %s" % counted)
    report.update(spare_cells=len(placed_spares), standard_cells=len(cells), share_percent=round(share, 3),
                  share_limits_percent=[args.share_min, args.share_max], counted=counted,
                  left_out=dict(left_out))
    if not count_ok:
        failures.append("count: %d spare cells are %.2f%% of %d placed standard cells, outside %.1f%% to %.1f%%" % (
            len(placed_spares), share, len(cells), args.share_min, args.share_max))
    unplaced = sorted(set(spares) - set(placed_spares))
    if unplaced:
        failures.append("count: spare cells not placed: %s" % examples(unplaced))

    # masters and module contents
    wrong = ["%s is %s, not %s" % (name, components[name]["master"], kinds[entry["kind"]]["master"])
             for name, entry in spares.items() if components[name]["master"] != kinds[entry["kind"]]["master"]]
    beyond = [name for name, entry in spares.items() if entry["index"] >= kinds[entry["kind"]]["count"]]
    holdings = {module: collections.Counter(spares[name]["kind"] for name in names) for module, names in modules.items()}
    short = []
    for module, held in sorted(holdings.items()):
        for kind in kinds:
            if (kind in gate_kinds or held[kind]) and held[kind] != kinds[kind]["count"]:
                short.append("m%03d holds %d of %d %s" % (module, held[kind], kinds[kind]["count"], kind))
    if wrong:
        failures.append("kinds: wrong master: %s" % examples(wrong))
    if beyond:
        failures.append("kinds: index beyond the kind's count: %s" % examples(beyond))
    if short:
        failures.append("kinds: %s" % examples(short))

    # module positions
    order = sorted(modules)
    positions = numpy.zeros((len(order), 2))
    for row, module in enumerate(order):
        placed = [centre(components[name], macros) for name in modules[module] if components[name]["placed"]]
        positions[row] = numpy.mean(placed, axis=0) if placed else numpy.nan
    complete = numpy.array([all(holdings[module][kind] == kinds[kind]["count"] for kind in gate_kinds)
                            for module in order], dtype=bool)

    # registers by clock
    registers = collections.defaultdict(list)
    untraced = []
    for name, component in components.items():
        if name in spares or not REGISTER.match(component["master"]):
            continue
        if not component["placed"]:
            untraced.append("%s is not placed" % name)
            continue
        net = netlist.pin_net.get((name, "CLK"))
        port, reason = netlist.trace(net) if net else (None, "CLK is unconnected")
        if port is None:
            untraced.append("%s: %s" % (name, reason))
        else:
            registers[port].append((name, centre(component, macros)))

    # flip-flop kinds needed, nearest serving module
    nearest = {}
    for clock in clocks:
        points = numpy.array([point for _, point in registers.get(clock, [])]).reshape(-1, 2)
        spans = numpy.abs(points[:, None, :] - positions[None, :, :]).sum(axis=2)
        spans = numpy.where(numpy.isnan(spans), numpy.inf, spans)
        needed = (spans <= args.distance).any(axis=0)
        served = complete.copy()
        for kind in (kind for kind in flop_kinds if kinds[kind]["clock"] == clock):
            holds = numpy.array([holdings[module][kind] == kinds[kind]["count"] for module in order], dtype=bool)
            served &= holds
            failures += ["kinds: m%03d lacks %s with %s registers within %.0f um" % (
                order[row], kind, clock, args.distance) for row in numpy.flatnonzero(needed & ~holds)]
        nearest[clock] = numpy.where(served[None, :], spans, numpy.inf).min(axis=1, initial=numpy.inf)

    # kinds
    kinds_ok = not any(item.startswith("kinds:") for item in failures)
    print("check_spares: modules   %d" % len(modules))
    print("check_spares: kinds     %s  %d kinds, %d of them flip-flops" % (
        "PASS" if kinds_ok else "FAIL", len(kinds), len(flop_kinds)))
    report["modules"] = len(modules)
    report["kinds"] = {}
    for kind, entry in kinds.items():
        found = sum(held[kind] for held in holdings.values())
        holding = sum(1 for held in holdings.values() if held[kind])
        print("check_spares: kind      %-16s %-24s %2d a module, %5d found in %3d modules%s" % (
            kind, entry["master"], entry["count"], found, holding,
            ", clock %s" % entry["clock"] if entry["clock"] else ""))
        report["kinds"][kind] = {"master": entry["master"], "count": entry["count"], "clock": entry["clock"],
                                 "found": found, "modules": holding}

    # ties and outputs
    loose = []
    for name, entry in sorted(spares.items()):
        kind = entry["kind"]
        master = macros[components[name]["master"]]
        module = entry["module"]
        for pin in master["outputs"]:
            net = netlist.pin_net.get((name, pin))
            if net is None:
                continue
            if kind == tie_kind:
                outside = [pair for pair in layout["nets"][net] if not in_module(pair, module, spares)]
                if outside:
                    loose.append("%s/%s drives %s outside its module" % (name, pin, "/".join(outside[0])))
            elif len(layout["nets"][net]) > 1:
                loose.append("%s/%s is connected (%s)" % (name, pin, net))
        for pin in master["inputs"]:
            if kinds[kind]["clock"] and pin == "CLK":
                continue
            net = netlist.pin_net.get((name, pin))
            if net is None:
                loose.append("%s/%s is unconnected" % (name, pin))
                continue
            drivers = netlist.drivers(net)
            if len(drivers) != 1 or not in_module(drivers[0], module, spares) or \
                    spares[drivers[0][0]]["kind"] != tie_kind:
                loose.append("%s/%s is on %s, not driven by one TIE of m%03d" % (name, pin, net, module))
                continue
            outside = [pair for pair in layout["nets"][net] if not in_module(pair, module, spares)]
            if outside:
                loose.append("%s/%s is on %s with a load outside m%03d (%s)" % (
                    name, pin, net, module, "/".join(outside[0])))
        if kinds[kind]["clock"]:
            net = netlist.pin_net.get((name, "CLK"))
            port, reason = netlist.trace(net) if net else (None, "CLK is unconnected")
            if port != kinds[kind]["clock"]:
                loose.append("%s/CLK is not on the %s tree (%s)" % (
                    name, kinds[kind]["clock"], reason or "traces to %s" % port))
    if loose:
        failures.append("ties: %s" % examples(loose))
    print("check_spares: ties      %s  %d spare cells" % ("FAIL" if loose else "PASS", len(spares)))

    # distance per clock
    if untraced:
        failures.append("distance: registers that trace to no port: %s" % examples(untraced))
    strays = sorted(clock for clock in registers if clock not in clocks)
    if strays:
        failures.append("distance: registers on %s, which no spare flip-flop kind serves" % ", ".join(strays))
    report["clocks"] = {}
    for clock in clocks:
        names = [name for name, _ in registers.get(clock, [])]
        spans = nearest[clock]
        far = numpy.flatnonzero(spans > args.distance)
        figures = {"registers": len(names), "largest_um": None, "mean_um": None, "worst_register": None,
                   "beyond_limit": int(len(far))}
        if names:
            worst = int(numpy.argmax(spans))
            finite = bool(numpy.isfinite(spans).all())
            figures.update(largest_um=round(float(spans[worst]), 3) if finite else None,
                           mean_um=round(float(spans.mean()), 3) if finite else None,
                           worst_register=names[worst])
            print("check_spares: distance  %s  %-10s %6d registers, largest %s, mean %s, worst %s" % (
                "FAIL" if len(far) else "PASS", clock, len(names),
                "%.1f um" % spans[worst] if finite else "no module", "%.1f um" % spans.mean() if finite else "-",
                names[worst]))
        else:
            print("check_spares: distance  PASS  %-10s      0 registers" % clock)
        if len(far):
            failures.append("distance: %d %s registers beyond %.0f um of a module that serves them: %s" % (
                len(far), clock, args.distance, examples([names[index] for index in far])))
        report["clocks"][clock] = figures

    # verdict
    for item in failures:
        print("check_spares: %s" % item)
    worst = max((figures["largest_um"] for figures in report["clocks"].values()
                 if figures["largest_um"] is not None), default=None)
    print("check_spares: %s, %d spare cells in %d modules, %.2f%% of %d placed standard cells, "
          "farthest register %s  [%s, %s]" % (
              "FAIL" if failures else "PASS", len(placed_spares), len(modules), share, len(cells),
              "%.1f um" % worst if worst is not None else "without a module", args.def_path, args.spares))
    return finish(failures)


if __name__ == "__main__":
    sys.exit(main())
