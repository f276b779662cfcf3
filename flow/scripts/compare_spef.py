# ---------------------------------------------------------------------------
# compare_spef.py   Hand-off parasitics against sign-off, net by net
# ---------------------------------------------------------------------------

import argparse
import pathlib
import sys

# Both files write six significant digits, so each value is within 5e-6 of
# the extractor's own figure and a sum of positive values within 5e-6 of its
# total. Two such sums differ by at most 1e-5.
TOLERANCE = 1e-5

CAP_UNITS = {"PF": 1.0, "FF": 1e-3}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}

HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class SpefError(Exception):
    pass


class Net:
    __slots__ = ("total", "ground", "coupling", "resistance", "pins", "nodes")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.pins = set()
        self.nodes = set()

    def capacitance(self):
        return self.ground + self.coupling


class Spef:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.ports = {}
        self.nets = {}
        self.header_mismatch = 0.0


# ===========================================================================
# Reader
# ===========================================================================

def read_spef(path):
    """Nets of one SPEF by name, with their totals, pins and nodes."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise SpefError(f"{path}: no such file")
    spef = Spef(path)
    names = {}
    cap_scale = None
    res_scale = None
    section = "header"
    net = None
    net_name = None

    def name(token):
        if token.startswith("*"):
            index, colon, rest = token[1:].partition(":")
            if index not in names:
                raise SpefError(f"{path}:{number}: {token} is not in the name map")
            return names[index] + colon + rest
        return token

    def value(token, scale):
        try:
            return float(token) * scale
        except ValueError:
            raise SpefError(f"{path}:{number}: not a number: {token}")

    with open(path, errors="replace") as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]

            if keyword == "*D_NET":
                if net is not None:
                    raise SpefError(f"{path}:{number}: *D_NET inside {net_name}")
                if cap_scale is None or res_scale is None:
                    raise SpefError(f"{path}:{number}: *D_NET before *C_UNIT and *R_UNIT")
                if len(words) != 3:
                    raise SpefError(f"{path}:{number}: unparsed: {line.strip()}")
                net_name = name(words[1])
                if net_name in spef.nets:
                    raise SpefError(f"{path}:{number}: {net_name} twice")
                net = Net(value(words[2], cap_scale))
                spef.nets[net_name] = net
                section = "net"
            elif keyword == "*END":
                if net is None:
                    raise SpefError(f"{path}:{number}: *END outside a net")
                expected = net.capacitance()
                spef.header_mismatch = max(spef.header_mismatch,
                                           abs(net.total - expected) / max(abs(net.total), abs(expected), 1e-30))
                net = None
                section = "nets"
            elif keyword in ("*CONN", "*CAP", "*RES") and net is not None:
                section = keyword
            elif keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS") and net is None:
                section = keyword
            elif section == "header" and keyword in HEADER:
                if keyword == "*DESIGN" and len(words) == 2:
                    spef.design = words[1].strip('"')
                elif keyword in ("*C_UNIT", "*R_UNIT") and len(words) == 3:
                    units = CAP_UNITS if keyword == "*C_UNIT" else RES_UNITS
                    if words[2].upper() not in units:
                        raise SpefError(f"{path}:{number}: unknown unit: {line.strip()}")
                    scale = value(words[1], units[words[2].upper()])
                    if keyword == "*C_UNIT":
                        cap_scale = scale
                    else:
                        res_scale = scale
            elif section == "*NAME_MAP" and len(words) == 2 and keyword.startswith("*"):
                names[keyword[1:]] = words[1]
            elif section in ("*POWER_NETS", "*GROUND_NETS"):
                pass
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                spef.ports[name(keyword)] = words[1]
            elif section == "*CONN" and keyword in ("*P", "*I") and len(words) >= 3:
                net.pins.add(name(words[1]))
            elif section == "*CAP" and len(words) == 3:
                net.nodes.add(name(words[1]))
                net.ground += value(words[2], cap_scale)
            elif section == "*CAP" and len(words) == 4:
                net.nodes.add(name(words[1]))
                net.coupling += value(words[3], cap_scale)
            elif section == "*RES" and len(words) == 4:
                net.nodes.add(name(words[1]))
                net.nodes.add(name(words[2]))
                net.resistance += value(words[3], res_scale)
            else:
                raise SpefError(f"{path}:{number}: unparsed: {line.strip()}")

    if net is not None:
        raise SpefError(f"{path}: {net_name} has no *END")
    if not spef.nets:
        raise SpefError(f"{path}: no nets")
    return spef


# ===========================================================================
# Comparison
# ===========================================================================

def difference(reference, candidate):
    largest = max(abs(reference), abs(candidate))
    return abs(reference - candidate) / largest if largest else 0.0


def compare(reference, candidate, tolerance, worst):
    """Prints the counts and worst differences; returns the list of failures."""
    failures = []
    print(f"reference  {reference.path}: design {reference.design}, {len(reference.nets)} nets, {len(reference.ports)} ports")
    print(f"candidate  {candidate.path}: design {candidate.design}, {len(candidate.nets)} nets, {len(candidate.ports)} ports")
    for spef in (reference, candidate):
        print(f"           {spef.path.name}: worst *D_NET total against its own capacitors {spef.header_mismatch:.2e}")

    if reference.design != candidate.design:
        failures.append(f"design {candidate.design}, reference {reference.design}")
    if reference.ports != candidate.ports:
        changed = sorted(set(reference.ports.items()) ^ set(candidate.ports.items()))
        failures.append(f"{len(changed)} port entries differ, first {changed[:3]}")

    only_reference = sorted(set(reference.nets) - set(candidate.nets))
    only_candidate = sorted(set(candidate.nets) - set(reference.nets))
    for label, missing in (("missing from the candidate", only_reference), ("missing from the reference", only_candidate)):
        if missing:
            failures.append(f"{len(missing)} nets {label}, first {' '.join(missing[:5])}")

    common = sorted(set(reference.nets) & set(candidate.nets))
    pin_mismatch = [net for net in common if reference.nets[net].pins != candidate.nets[net].pins]
    node_mismatch = [net for net in common if reference.nets[net].nodes != candidate.nets[net].nodes]
    if pin_mismatch:
        failures.append(f"{len(pin_mismatch)} nets with other pins, first {' '.join(pin_mismatch[:5])}")
    if node_mismatch:
        failures.append(f"{len(node_mismatch)} nets with other node names, first {' '.join(node_mismatch[:5])}")

    figures = {
        "capacitance": lambda net: net.capacitance(),
        "resistance": lambda net: net.resistance,
    }
    units = {"capacitance": "fF", "resistance": "ohm"}
    scales = {"capacitance": 1e3, "resistance": 1.0}
    print(f"\n{len(common)} nets in both, {len(pin_mismatch)} with other pins, {len(node_mismatch)} with other node names")
    print(f"tolerance: relative difference at most {tolerance:.0e} per net")
    for figure, get in figures.items():
        rows = []
        for net in common:
            first = get(reference.nets[net])
            second = get(candidate.nets[net])
            rows.append((difference(first, second), net, first, second))
        rows.sort(reverse=True)
        over = [row for row in rows if row[0] > tolerance]
        sum_reference = sum(row[2] for row in rows) * scales[figure]
        sum_candidate = sum(row[3] for row in rows) * scales[figure]
        median = rows[len(rows) // 2][0] if rows else 0.0
        percentile = rows[len(rows) // 20][0] if rows else 0.0
        print(f"\n{figure}: {len(over)} of {len(rows)} nets over tolerance, median {median:.2e}, 95th percentile {percentile:.2e}; "
              f"sum {sum_reference:.6g} {units[figure]} reference, {sum_candidate:.6g} {units[figure]} candidate")
        print(f"  {'relative':>10}  {'reference':>12}  {'candidate':>12}  net")
        for relative, net, first, second in rows[:worst]:
            print(f"  {relative:10.3e}  {first * scales[figure]:12.6g}  {second * scales[figure]:12.6g}  {net}")
        if over:
            failures.append(f"{len(over)} nets with {figure} over tolerance, worst {over[0][0]:.3e} on {over[0][1]}")
    return failures


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reference", required=True, help="sign-off SPEF")
    parser.add_argument("--candidate", required=True, help="hand-off SPEF")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE)
    parser.add_argument("--worst", type=int, default=5)
    return parser.parse_args()


def main():
    options = arguments()
    print(f"{options.level}: hand-off parasitics against sign-off")
    try:
        reference = read_spef(options.reference)
        candidate = read_spef(options.candidate)
    except SpefError as error:
        print(f"FAIL  {options.level}: {error}")
        sys.exit(1)

    failures = compare(reference, candidate, options.tolerance, options.worst)
    print()
    for failure in failures:
        print(f"FAIL  {options.level}: {failure}")
    if not failures:
        print(f"PASS  {options.level}: {len(candidate.nets)} nets equal within {options.tolerance:.0e}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
