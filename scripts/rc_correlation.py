#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rc_correlation.py   Set-up layer RC against OpenRCX on a routed layout
# ---------------------------------------------------------------------------

# Capacitance per um of each layer is taken from OpenRCX's own capacitance,
# laid back onto the wire segments it was computed for. The layout is
# extracted without merging and with node coordinates, so each resistor of
# the SPEF is one wire segment or one via. A segment's layer follows from its
# direction and its R per um. OpenRCX puts half of a segment's ground C on
# each of its nodes and its coupling C on one of them, so node C is split
# back onto the segments from the leaves of each net inward. Vias carry no C
# and a node touches wires of one layer only, so a layer's total does not
# depend on how its segments share C. The C on a layer over the layer's
# drawn length in the DEF is the figure judged, and the split must account
# for the nets' total C in the SPEF.
#
# A least-squares fit of each net's total C on its layer lengths was used
# before and is not used for C. C per um differs from net to net with the
# neighbours, so the fit let other layers' C into a layer's coefficient. On
# the partition routed at 19:19 and again at 23:24 on 20 December 2026 the
# fit gave M2 0.1311 and 0.1060 fF/um (19% apart), while the segment split
# gave 0.1749 and 0.1747 fF/um, and every layer's split figure agreed
# between the two layouts within 0.4%. Resistance is still fitted per net,
# where each net's R is a plain sum of its wires and vias and the fit
# explains all of it.

import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys

import numpy

LIMIT = 0.05
LEAST_WIRE_SHARE = 0.01
LEAST_FIT = 0.95
RECONCILE_LIMIT = 0.001
LENGTH_LIMIT = 0.02
MISFIT = 0.05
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


def read_layer_geometry(path):
    """Preferred direction and drawn width (um) of each routing layer."""
    geometry = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if words[:1] == ["LAYER"] and len(words) == 2 and layer is None:
                layer = words[1]
                routing = False
                direction = width = None
            elif layer is None:
                continue
            elif words[:2] == ["END", layer]:
                if routing and direction and width:
                    geometry[layer] = (direction, width)
                layer = None
            elif words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif words[:1] == ["DIRECTION"]:
                direction = words[1]
            elif words[:1] == ["WIDTH"] and len(words) >= 3 and words[2] == ";" and width is None:
                width = float(words[1])
    return geometry


def read_blocks(paths):
    """Names of the LEF macros of class BLOCK."""
    blocks = set()
    macro = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if words[:1] == ["MACRO"] and len(words) >= 2:
                    macro = words[1]
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return blocks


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
# Extraction, net totals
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
# Extraction, capacitance on each wire segment
# ---------------------------------------------------------------------------


class Segments:
    """Layer of each SPEF resistor, from its direction and R per um."""

    def __init__(self, rates, geometry, via_ohms):
        self.candidates = {"HORIZONTAL": [], "VERTICAL": []}
        for layer, ohms in rates.items():
            direction, width = geometry[layer]
            self.candidates[direction].append((layer, ohms, width))
        self.via_ohms = via_ohms

    def is_via(self, resistance):
        return any(abs(resistance - ohms) < 1e-3 for ohms in self.via_ohms)

    def classify(self, resistance, start, end, pin_end):
        """Layer, length (um) and log misfit of R of one resistor. A pin's
        coordinate is its centre, not the wire's end, so a resistor to a pin
        is a via where its R is one via's, and otherwise only its direction
        is trusted and its length comes from R."""
        if pin_end and self.is_via(resistance):
            return "via", 0.0, 0.0
        if start is None or end is None:
            return "other", 0.0, 0.0
        dx = abs(end[0] - start[0])
        dy = abs(end[1] - start[1])
        if dx < 1e-6 and dy < 1e-6:
            return "via", 0.0, 0.0
        if dx > 1e-6 and dy > 1e-6 and not pin_end:
            return "other", dx + dy, 0.0
        candidates = self.candidates["HORIZONTAL" if dx >= dy else "VERTICAL"]
        if not candidates:
            return "other", dx + dy, 0.0
        distance = dx + dy
        if pin_end:
            layer, ohms, width = min(candidates, key=lambda item: abs(resistance / item[1] - item[2] - distance))
            length = max(resistance / ohms - width, 0.0)
            return layer, length, math.log(max(length, 1e-3) / max(distance, 1e-3))
        layer, ohms, width = min(candidates, key=lambda item: abs(math.log(max(resistance, 1e-9) /
                                                                          (item[1] * (distance + item[2])))))
        return layer, distance, math.log(max(resistance, 1e-9) / (ohms * (distance + width)))


def split_net(net, segments):
    """Ground and coupling C of one net laid onto its wire resistors; per
    layer C and length, and the C that stayed on nodes."""
    coordinates, pins, resistors = net["coordinates"], net["pins"], net["resistors"]
    kinds = []
    adjacency = collections.defaultdict(list)
    for index, (start, end, resistance) in enumerate(resistors):
        pin_end = start not in coordinates or end not in coordinates
        kind = segments.classify(resistance, coordinates.get(start, pins.get(start)),
                                 coordinates.get(end, pins.get(end)), pin_end)
        kinds.append(kind)
        if kind[0] != "via":
            adjacency[start].append(index)
            adjacency[end].append(index)

    # Peel leaves: a node with one open resistor holds half of its ground C.
    ground = [0.0] * len(resistors)
    remaining = dict(net["caps"])
    open_count = {node: len(items) for node, items in adjacency.items()}
    solved = [False] * len(resistors)
    stack = [node for node, count in open_count.items() if count == 1]
    while stack:
        node = stack.pop()
        if open_count.get(node, 0) != 1:
            continue
        index = next(item for item in adjacency[node] if not solved[item])
        solved[index] = True
        ground[index] = 2.0 * remaining.get(node, 0.0)
        remaining[node] = 0.0
        open_count[node] = 0
        start, end, _ = resistors[index]
        other = end if node == start else start
        remaining[other] = remaining.get(other, 0.0) - ground[index] / 2.0
        open_count[other] -= 1
        if open_count[other] == 1:
            stack.append(other)

    # Coupling sits on one node of its segment, the far one where there is a choice.
    target = {}
    for index, (start, end, _) in enumerate(resistors):
        if kinds[index][0] != "via":
            target.setdefault(end, index)
    for index, (start, end, _) in enumerate(resistors):
        if kinds[index][0] != "via":
            target.setdefault(start, index)
    coupling = [0.0] * len(resistors)
    for node, value in net["couplings"].items():
        if node in target:
            coupling[target[node]] += value

    capacitance = collections.Counter()
    length = collections.Counter()
    misfits = collections.Counter()
    count = collections.Counter()
    for index, (kind, distance, misfit) in enumerate(kinds):
        if kind == "via":
            continue
        capacitance[kind] += ground[index] + coupling[index]
        length[kind] += distance
        count[kind] += 1
        misfits[kind] += abs(misfit) > MISFIT
    return capacitance, length, count, misfits


def split_spef(path, names, segments, blocks):
    """Per-layer C (fF) of each named net from an unmerged extraction with
    coordinates, and the summed figures of the split."""
    spef_names = {}
    unit = 1.0
    per_net = {}
    totals = collections.Counter()
    lengths = collections.Counter()
    counts = collections.Counter()
    misfits = collections.Counter()
    figures = {"total": 0.0, "nodes": 0.0, "placed": 0.0, "unplaced": 0.0, "coordinates": 0, "block_nets": 0, "block_total": 0.0,
               "block_placed": 0.0}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                unit = float(words[1]) * {"FF": 1.0, "PF": 1e3}[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif section == "names" and key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                spef_names[key] = words[1]
            elif key == "*D_NET":
                if net is not None:
                    raise ValueError("net %s of %s has no *END" % (net["name"], path))
                name = spef_names.get(words[1], words[1]).replace("\\", "")
                section = None
                if name not in names:
                    continue
                net = {"name": name, "total": float(words[2]) * unit, "caps": {},
                       "couplings": collections.defaultdict(float), "resistors": [], "coordinates": {}, "pins": {},
                       "own": set(), "block": False}
            elif net is None:
                continue
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key[1:].lower()
            elif key == "*END":
                capacitance, length, count, misfit = split_net(net, segments)
                per_net[net["name"]] = capacitance
                totals.update(capacitance)
                lengths.update(length)
                counts.update(count)
                misfits.update(misfit)
                figures["total"] += net["total"]
                figures["nodes"] += sum(net["caps"].values()) + sum(net["couplings"].values())
                figures["placed"] += sum(capacitance.values())
                figures["unplaced"] += abs(net["total"] - sum(capacitance.values()))
                if net["block"]:
                    figures["block_nets"] += 1
                    figures["block_total"] += net["total"]
                    figures["block_placed"] += sum(capacitance.values())
                net = None
                section = None
            elif section == "conn" and key in ("*P", "*I", "*N"):
                net["own"].add(words[1])
                if "*D" in words and words[words.index("*D") + 1] in blocks:
                    net["block"] = True
                if "*C" in words:
                    position = words.index("*C")
                    point = (float(words[position + 1]), float(words[position + 2]))
                    net["coordinates" if key == "*N" else "pins"][words[1]] = point
                    figures["coordinates"] += 1
            elif section == "cap" and len(words) == 3:
                net["caps"][words[1]] = net["caps"].get(words[1], 0.0) + float(words[2]) * unit
            elif section == "cap" and len(words) == 4:
                own = words[1] if words[1] in net["own"] else words[2]
                net["couplings"][own] += float(words[3]) * unit
            elif section == "res" and len(words) == 4:
                net["resistors"].append((words[1], words[2], float(words[3])))
    if net is not None:
        raise ValueError("%s ends inside net %s, the extraction is cut short" % (path, net["name"]))
    if not figures["coordinates"]:
        raise ValueError("%s has no node coordinates, extract with rc_extract.tcl" % path)
    return per_net, {"capacitance": totals, "length": lengths, "count": counts, "misfit": misfits, **figures}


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


def judge(layer, quantity, used, value, spread, share, present, unit):
    """One layer's verdict line and record."""
    error = used / value - 1 if value > 0 else float("inf")
    verdict = "PASS" if abs(error) <= LIMIT else "FAIL"

    # The scale that would make the set-up equal OpenRCX, on the kit's
    # value, where the set-up records its present scale.
    fitted = present * value / used if present is not None else None
    print("rc_correlation: %-3s %s set-up %8.4f %-6s OpenRCX %8.4f +- %.4f  %+6.1f%%  %s  (%.1f%% of the wire, "
          "OpenRCX is %.3f times the set-up%s)" % (
              layer, quantity, used, unit, value, spread, 100 * error, verdict, 100 * share, value / used,
              "" if fitted is None else ", scale %.3f fits" % fitted))
    return verdict == "FAIL", {"layer": layer, "quantity": quantity, "setup": used, "extracted": value,
                               "standard_error": spread, "error": error, "share": share, "scale": present,
                               "fitted_scale": fitted}


def correlate(args):
    setup = read_layer_rc(args.layer_rc)
    setup_vias = read_via_rc(args.layer_rc)
    with open(args.setup) as handle:
        record = json.load(handle)
    low, high = record["routing_layers"]
    scales = record.get("layer_scale", {})

    # The set-up divides capacitance by the global-route estimate's length
    # factor; per um of drawn wire it means the product.
    length_factor = record.get("estimate_c_length", 1.0)
    setup = {layer: (resistance, capacitance * length_factor) for layer, (resistance, capacitance) in setup.items()}
    routing, cuts, vias = read_technology(args.lef)
    geometry = read_layer_geometry(args.lef[0])
    judged = routing[routing.index(low): routing.index(high) + 1]
    if args.layers:
        outside = [layer for layer in args.layers if layer not in judged]
        if outside:
            raise ValueError("%s not among the set-up's routing layers %s" % (" ".join(outside), " ".join(judged)))
        judged = args.layers
    routes = read_routes(args.def_path, cuts, vias)
    extracted = read_spef(args.spef)

    # nets with wires and an extraction
    names = sorted(name for name in routes if name.replace("\\", "") in extracted and routes[name][0])
    missing = [name for name in routes if routes[name][0] and name.replace("\\", "") not in extracted]
    if len(names) < 100:
        raise ValueError("only %d routed nets have an extraction" % len(names))
    if missing:
        raise ValueError("%d routed nets have no extraction, %s first" % (len(missing), missing[0]))
    layers = [layer for layer in routing if any(routes[name][0][layer] for name in names)]
    cut_layers = [cut for cut in cuts if any(routes[name][1][cut] for name in names)]
    length_rows = [[routes[name][0][layer] for layer in layers] for name in names]
    cut_rows = [[routes[name][1][cut] for cut in cut_layers] for name in names]
    resistance = [extracted[name.replace("\\", "")][1] for name in names]
    unknown = [layer for layer in layers if layer not in geometry]
    if unknown:
        raise ValueError("no direction or width of %s in %s" % (" ".join(unknown), args.lef[0]))

    # Each net's R is its layers' lengths times their R per um plus one R
    # per via of each cut layer.
    r_fit, r_error, r_explained = fit([lengths + cuts for lengths, cuts in zip(length_rows, cut_rows)],
                                      resistance, layers + cut_layers)

    # C on each wire segment, layers told apart by the fitted R per um
    via_ohms = list(args.via_ohms or setup_vias.values())
    segments = Segments({layer: r_fit[layer] for layer in layers}, geometry, via_ohms)
    blocks = read_blocks(args.lef)
    per_net, split = split_spef(args.spef, {name.replace("\\", "") for name in names}, segments, blocks)

    total = sum(sum(row) for row in length_rows)
    results = []
    failed = False
    print("rc_correlation: %d nets, %.0f um of wire; the per-net fit explains %.3f of R" % (len(names), total, r_explained))
    if length_factor != 1.0:
        print("rc_correlation: set-up C is taken times the estimate's length factor %.3f" % length_factor)
    if r_explained < LEAST_FIT:
        print("rc_correlation: FAIL, the per-net R fit is too loose to judge (least %.2f)" % LEAST_FIT)
        failed = True

    # Reconciliation of the split with the nets' totals, net by net, so
    # that errors of opposite sign do not cancel.
    unplaced = split["unplaced"]
    reconciled = unplaced <= RECONCILE_LIMIT * split["total"]
    failed |= not reconciled
    print("rc_correlation: nets' total C %.1f fF, node C %.1f fF, laid on wire segments %.1f fF, %.1f fF (%.3f%%) "
          "not placed net by net  %s, limit %.1f%%" % (
              split["total"], split["nodes"], split["placed"], unplaced, 100 * unplaced / split["total"],
              "PASS" if reconciled else "FAIL", 100 * RECONCILE_LIMIT))

    # A net that ends on a block's pin is extracted only as far as the pin,
    # since the block is an abstract here; its own wires are judged alike.
    if split["block_nets"]:
        print("rc_correlation: %d nets end on pins of blocks (%s), %.1f fF of C, %.1f fF laid on wire segments" % (
            split["block_nets"], " ".join(sorted(blocks)), split["block_total"], split["block_placed"]))
    other = split["capacitance"].get("other", 0.0)
    if other:
        print("rc_correlation: %.1f fF (%.3f%%) lies on %d resistors of no layer" % (
            other, 100 * other / split["total"], split["count"]["other"]))

    # length per layer, segments against the DEF
    lengths = {}
    for index, layer in enumerate(layers):
        drawn = sum(row[index] for row in length_rows)
        found = split["length"].get(layer, 0.0)
        difference = found / drawn - 1
        bad = layer in judged and abs(difference) > LENGTH_LIMIT
        failed |= bad
        lengths[layer] = {"def": drawn, "segments": found, "resistors": split["count"][layer],
                          "misfit_share": split["misfit"][layer] / max(split["count"][layer], 1)}
        print("rc_correlation: %-3s length %10.1f um in %7d segments, DEF %10.1f um, %+.2f%%%s; "
              "%.2f%% of segments off R by more than %.0f%%" % (
                  layer, found, split["count"][layer], drawn, 100 * difference,
                  ("  FAIL, limit %.0f%%" % (100 * LENGTH_LIMIT)) if bad else "",
                  100 * lengths[layer]["misfit_share"], 100 * MISFIT))

    for index, layer in enumerate(layers):
        share = sum(row[index] for row in length_rows) / total
        if layer not in judged or share < LEAST_WIRE_SHARE:
            print("rc_correlation: %-3s not judged, %.1f%% of the wire%s" % (
                layer, 100 * share, "" if layer in judged else ", not a judged layer"))
            continue
        if layer not in setup:
            print("rc_correlation: %-3s FAIL, no layer RC in the set-up" % layer)
            failed = True
            continue
        present = scales.get(layer, [None, None])
        bad, item = judge(layer, "R", setup[layer][0], r_fit[layer], r_error[layer], share, present[0], "ohm/um")
        failed |= bad
        results.append(item)

        # C per drawn um, with a net-clustered standard error of the ratio
        drawn = numpy.array([row[index] for row in length_rows])
        laid = numpy.array([per_net.get(name.replace("\\", ""), {}).get(layer, 0.0) for name in names])
        value = laid.sum() / drawn.sum()
        spread = math.sqrt(numpy.sum((laid - value * drawn) ** 2)) / drawn.sum()
        bad, item = judge(layer, "C", setup[layer][1], value, spread, share, present[1], "fF/um")
        failed |= bad
        item["method"] = "segment split"
        results.append(item)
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
    if args.record:
        with open(args.record, "w") as handle:
            json.dump({"def": os.path.abspath(args.def_path), "spef": os.path.abspath(args.spef), "nets": len(names),
                       "judged": judged, "fit_r": r_explained, "layers": results, "vias": via_results,
                       "reconciliation": {"total": split["total"], "nodes": split["nodes"], "placed": split["placed"],
                                          "unplaced": unplaced, "other": other, "block_nets": split["block_nets"],
                                          "block_total": split["block_total"], "block_placed": split["block_placed"],
                                          "pass": reconciled},
                       "lengths": lengths}, handle, indent=2)
    print("rc_correlation: %s, limit %.0f%% per layer  [%s, %s]" % ("FAIL" if failed else "PASS", 100 * LIMIT,
                                                                 args.def_path, args.spef))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Layer RC of the set-up against OpenRCX extraction")
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--layer-rc", required=True, help="the set-up's layer RC script")
    parser.add_argument("--setup", required=True, help="the set-up's record, for the routing layers")
    parser.add_argument("--layers", nargs="+", help="layers judged; the set-up's routing layers if not given")
    parser.add_argument("--rules", help="OpenRCX rules; with --out, the extraction is run")
    parser.add_argument("--spef", help="an unmerged extraction with coordinates already made")
    parser.add_argument("--out", help="folder for the extraction")
    parser.add_argument("--record", help="JSON record of the figures")
    parser.add_argument("--threads", type=int, default=4, help="threads of the extraction")
    parser.add_argument("--kit-rc", help="the kit's layer RC script, for via resistance; beside the rules if not given")
    args = parser.parse_args()
    args.via_ohms = None

    for path in [args.def_path, args.layer_rc, args.setup] + args.lef + ([args.spef] if args.spef else []):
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
        kit_vias = read_via_rc(kit_rc)
        args.via_ohms = list(kit_vias.values())
        cuts = " ".join("%s %g" % item for item in kit_vias.items())
        environment = dict(os.environ, RC_LEFS=" ".join(args.lef), RC_DEF=args.def_path, RC_RULES=args.rules,
                           RC_SPEF=args.spef, RC_CUTS=cuts)
        log = os.path.join(args.out, "openrcx.log")
        try:
            with open(log, "w") as handle:
                result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
                                         EXTRACT_SCRIPT],
                                        env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            print("rc_correlation: FAIL, the extraction timed out, see %s" % log)
            return 1
        except OSError as error:
            print("rc_correlation: FAIL, could not run the extraction: %s" % error)
            return 1
        if result.returncode != 0 or not os.path.exists(args.spef):
            print("rc_correlation: FAIL, the extraction ended badly (exit %d), see %s" % (result.returncode, log))
            return 1
        args.record = args.record or os.path.join(args.out, "rc_correlation.json")

    try:
        return correlate(args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("rc_correlation: FAIL, %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
