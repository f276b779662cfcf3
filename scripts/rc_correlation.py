#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rc_correlation.py   Set-up layer RC against OpenRCX on the routed partition
# ---------------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import subprocess
import sys

import numpy

LIMIT = 0.05
LEAST_WIRE_SHARE = 0.01
LEAST_FIT = 0.95
TIMEOUT = 3600

# set_layer_rc takes the units of the ASAP7 libraries: kohm and fF per um.
LAYER_RC_OHMS = 1000.0
LAYER_RC_FF = 1.0

EXTRACT_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "rc_extract.tcl")

# ---------------------------------------------------------------------------
# Set-up and technology
# ---------------------------------------------------------------------------


def read_layer_rc(path):
    """Per-um R in ohms and C in fF of each layer, as the set-up wrote them."""
    layers = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                layers[match.group(1)] = (float(match.group(2)) * LAYER_RC_OHMS, float(match.group(3)) * LAYER_RC_FF)
    if not layers:
        raise ValueError("no set_layer_rc -layer line in %s" % path)
    return layers


def read_via_rc(path):
    """Resistance in ohms of one via of each cut layer, as the set-up wrote it."""
    vias = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                vias[match.group(1)] = float(match.group(2)) * LAYER_RC_OHMS
    return vias


def read_technology(paths):
    """Routing and cut layers in order, and the cut layer of each LEF via."""
    routing, cuts, vias = [], [], {}
    layer = via = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["LAYER"] and via is None and len(words) == 2:
                    layer = words[1]
                elif layer and words[:1] == ["TYPE"]:
                    if words[1] == "ROUTING" and layer not in routing:
                        routing.append(layer)
                    elif words[1] == "CUT" and layer not in cuts:
                        cuts.append(layer)
                    layer = None
                elif words[:1] == ["VIA"] and len(words) >= 2:
                    via = words[1]
                    layer = None
                elif via and words[:1] == ["LAYER"] and len(words) >= 2 and words[1].rstrip(";") in cuts:
                    vias[via] = words[1].rstrip(";")
                elif via and words[:2] == ["END", via]:
                    via = None
    return routing, cuts, vias


# ---------------------------------------------------------------------------
# Routed wires
# ---------------------------------------------------------------------------


def read_routes(path, cuts, vias):
    """Wire length per layer (um) and via count per cut layer of each net."""
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))

    # the layout's own vias
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS", text, re.S | re.M)
    if section:
        for item in section.group(1).split(";"):
            words = item.split()
            if words[:1] == ["-"]:
                for word in words:
                    if word in cuts:
                        vias[words[1]] = word
                        break

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    if not section:
        raise ValueError("%s has no NETS section" % path)
    nets = {}
    unknown_vias = collections.Counter()
    for item in section.group(1).split(";"):
        tokens = item.replace("(", " ( ").replace(")", " ) ").split()
        if tokens[:1] != ["-"]:
            continue
        lengths = collections.Counter()
        cut_counts = collections.Counter()
        index = 2
        layer = None
        previous = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer = tokens[index + 1]
                previous = None
                index += 2
            elif token == "+":
                layer = None
                index += 1
            elif layer is None:
                index += 1
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0]) / scale
                y = previous[1] if values[1] == "*" else int(values[1]) / scale
                if previous is not None:
                    lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                index = close + 1
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token == "VIRTUAL":
                previous = None
                index += 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "TAPER":
                index += 1
            else:
                if token in vias:
                    cut_counts[vias[token]] += 1
                else:
                    unknown_vias[token] += 1
                index += 1
        if lengths or cut_counts:
            nets[tokens[1]] = (lengths, cut_counts)
    if unknown_vias:
        raise ValueError("vias of no known cut layer in %s: %s" % (path, ", ".join(sorted(unknown_vias)[:5])))
    return nets


# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------


def read_spef(path):
    """Total capacitance (fF, couplings included) and summed resistance (ohms) of each net."""
    names = {}
    units = {"C": 1.0, "R": 1.0}
    nets = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                units["C"] = float(words[1]) * {"FF": 1.0, "PF": 1e3}[words[2].upper()]
            elif key == "*R_UNIT":
                units["R"] = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif section == "names" and key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1]
            elif key == "*D_NET":
                name = names.get(words[1], words[1]).replace("\\", "")
                current = [float(words[2]) * units["C"], 0.0]
                nets[name] = current
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*CONN"):
                section = None
            elif key == "*END":
                current = None
                section = None
            elif section == "res" and current is not None and len(words) == 4:
                current[1] += float(words[3]) * units["R"]
    if not nets:
        raise ValueError("no *D_NET in %s" % path)
    return nets


# ---------------------------------------------------------------------------
# Fit and judge
# ---------------------------------------------------------------------------


def fit(rows, values, columns):
    """Least squares per-unit values, their standard errors, and the share
    of variance that they explain."""
    matrix = numpy.array(rows, dtype=float)
    target = numpy.array(values, dtype=float)
    solution = numpy.linalg.lstsq(matrix, target, rcond=None)[0]
    residual = target - matrix @ solution
    spread = numpy.sum((target - target.mean()) ** 2)
    explained = 1.0 - numpy.sum(residual ** 2) / spread if spread > 0 else 0.0
    freedom = max(len(target) - len(columns), 1)
    variance = numpy.sum(residual ** 2) / freedom * numpy.linalg.pinv(matrix.T @ matrix)
    errors = numpy.sqrt(numpy.clip(numpy.diag(variance), 0.0, None))
    return dict(zip(columns, solution)), dict(zip(columns, errors)), explained


def correlate(args):
    setup = read_layer_rc(args.layer_rc)
    setup_vias = read_via_rc(args.layer_rc)
    with open(args.setup) as handle:
        record = json.load(handle)
    low, high = record["routing_layers"]
    scales = record.get("layer_scale", {})

    # The set-up divides capacitance by the global-route estimate's length
    # factor; per um of drawn wire it means the product.
    length = record.get("estimate_c_length", 1.0)
    setup = {layer: (resistance, capacitance * length) for layer, (resistance, capacitance) in setup.items()}
    routing, cuts, vias = read_technology(args.lef)
    judged = routing[routing.index(low): routing.index(high) + 1]
    routes = read_routes(args.def_path, cuts, vias)
    extracted = read_spef(args.spef)

    # nets with wires and an extraction
    names = sorted(name for name in routes if name.replace("\\", "") in extracted and routes[name][0])
    if len(names) < 100:
        raise ValueError("only %d routed nets have an extraction" % len(names))
    layers = [layer for layer in routing if any(routes[name][0][layer] for name in names)]
    cut_layers = [cut for cut in cuts if any(routes[name][1][cut] for name in names)]
    length_rows = [[routes[name][0][layer] for layer in layers] for name in names]
    cut_rows = [[routes[name][1][cut] for cut in cut_layers] for name in names]
    capacitance = [extracted[name.replace("\\", "")][0] for name in names]
    resistance = [extracted[name.replace("\\", "")][1] for name in names]

    # Each net's C is its layers' lengths times their C per um plus a share
    # per via; its R is the same with one R per cut layer.
    c_fit, c_error, c_explained = fit([lengths + [sum(cuts)] for lengths, cuts in zip(length_rows, cut_rows)],
                                      capacitance, layers + ["via"])
    r_fit, r_error, r_explained = fit([lengths + cuts for lengths, cuts in zip(length_rows, cut_rows)],
                                      resistance, layers + cut_layers)

    total = sum(sum(row) for row in length_rows)
    results = []
    failed = False
    print("rc_correlation: %d nets, %.0f um of wire; fit explains %.3f of C and %.3f of R" % (
        len(names), total, c_explained, r_explained))
    if length != 1.0:
        print("rc_correlation: set-up C is taken times the estimate's length factor %.3f" % length)
    if c_explained < LEAST_FIT or r_explained < LEAST_FIT:
        print("rc_correlation: FAIL, the per-layer fit is too loose to judge (least %.2f)" % LEAST_FIT)
        failed = True
    for index, layer in enumerate(layers):
        share = sum(row[index] for row in length_rows) / total
        if layer not in judged or share < LEAST_WIRE_SHARE:
            print("rc_correlation: %-3s not judged, %.1f%% of the wire%s" % (
                layer, 100 * share, "" if layer in judged else ", not a routing layer of the set-up"))
            continue
        if layer not in setup:
            print("rc_correlation: %-3s FAIL, no layer RC in the set-up" % layer)
            failed = True
            continue
        for quantity, position, value, spread, unit in (("R", 0, r_fit[layer], r_error[layer], "ohm/um"),
                                                        ("C", 1, c_fit[layer], c_error[layer], "fF/um")):
            used = setup[layer][position]
            error = used / value - 1 if value > 0 else float("inf")
            verdict = "PASS" if abs(error) <= LIMIT else "FAIL"
            failed |= verdict == "FAIL"

            # The scale that would make the set-up equal OpenRCX, on the
            # kit's value, where the set-up records its present scale.
            present = scales.get(layer, [None, None])[position]
            fitted = present * value / used if present is not None else None
            results.append({"layer": layer, "quantity": quantity, "setup": used, "extracted": value,
                            "standard_error": spread, "error": error, "share": share,
                            "scale": present, "fitted_scale": fitted})
            print("rc_correlation: %-3s %s set-up %8.4f %-6s OpenRCX %8.4f +- %.4f  %+6.1f%%  %s  (%.1f%% of the wire, "
                  "OpenRCX is %.3f times the set-up%s)" % (
                      layer, quantity, used, unit, value, spread, 100 * error, verdict, 100 * share, value / used,
                      "" if fitted is None else ", scale %.3f fits" % fitted))
    for layer in judged:
        if layer not in layers:
            print("rc_correlation: %-3s not judged, no wire on it" % layer)

    # Vias are listed beside the layers; the limit binds layers alone.
    via_results = []
    via_total = sum(sum(row) for row in cut_rows)
    for index, cut in enumerate(cut_layers):
        count = sum(row[index] for row in cut_rows)
        used = setup_vias.get(cut)
        via_results.append({"cut": cut, "vias": count, "setup": used, "extracted": r_fit[cut],
                            "standard_error": r_error[cut]})
        print("rc_correlation: %-3s R set-up %s OpenRCX %8.2f +- %.2f ohm a via  (%.1f%% of the vias, not judged)" % (
            cut, "    none" if used is None else "%8.2f" % used, r_fit[cut], r_error[cut], 100 * count / via_total))
    print("rc_correlation: via C %.4f fF a via, from the same fit" % c_fit["via"])
    if args.record:
        with open(args.record, "w") as handle:
            json.dump({"def": os.path.abspath(args.def_path), "spef": os.path.abspath(args.spef), "nets": len(names),
                       "fit_c": c_explained, "fit_r": r_explained, "layers": results, "vias": via_results,
                       "via_c": c_fit["via"]}, handle, indent=2)
    print("rc_correlation: %s, limit %.0f%% per layer  [%s, %s]" % ("FAIL" if failed else "PASS", 100 * LIMIT,
                                                                 args.def_path, args.spef))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Layer RC of the set-up against OpenRCX extraction")
    parser.add_argument("--def", dest="def_path", required=True, help="routed partition")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--layer-rc", required=True, help="the set-up's layer RC script")
    parser.add_argument("--setup", required=True, help="the set-up's record, for the routing layers")
    parser.add_argument("--rules", help="OpenRCX rules; with --out, the extraction is run")
    parser.add_argument("--spef", help="an extraction already made")
    parser.add_argument("--out", help="folder for the extraction")
    parser.add_argument("--record", help="JSON record of the figures")
    parser.add_argument("--threads", type=int, default=4, help="threads of the extraction")
    parser.add_argument("--kit-rc", help="the kit's layer RC script, for via resistance; beside the rules if not given")
    args = parser.parse_args()

    for path in [args.def_path, args.layer_rc, args.setup] + args.lef:
        if not os.path.exists(path):
            print("rc_correlation: FAIL, could not run: no %s" % path)
            return 1

    # extraction
    if not args.spef:
        if not (args.rules and args.out):
            parser.error("give --spef, or --rules and --out")
        os.makedirs(args.out, exist_ok=True)
        args.spef = os.path.join(args.out, "openrcx.spef")
        if os.path.exists(args.spef):
            os.remove(args.spef)
        # Cut layers get the kit's via resistance, as at sign-off; the rules
        # carry none, and OpenRCX would take each via as about 1 ohm.
        kit_rc = args.kit_rc or os.path.join(os.path.dirname(args.rules), "setRC.tcl")
        if not os.path.exists(kit_rc):
            print("rc_correlation: FAIL, could not run: no %s" % kit_rc)
            return 1
        cuts = " ".join("%s %g" % item for item in read_via_rc(kit_rc).items())
        environment = dict(os.environ, RC_LEFS=" ".join(args.lef), RC_DEF=args.def_path, RC_RULES=args.rules,
                           RC_SPEF=args.spef, RC_CUTS=cuts)
        log = os.path.join(args.out, "openrcx.log")
        try:
            with open(log, "w") as handle:
                result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads), EXTRACT_SCRIPT],
                                        env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            print("rc_correlation: FAIL, the extraction timed out, see %s" % log)
            return 1
        if result.returncode != 0 or not os.path.exists(args.spef):
            print("rc_correlation: FAIL, the extraction ended badly (exit %d), see %s" % (result.returncode, log))
            return 1
        args.record = args.record or os.path.join(args.out, "rc_correlation.json")

    try:
        return correlate(args)
    except (OSError, ValueError, KeyError) as error:
        print("rc_correlation: FAIL, %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
