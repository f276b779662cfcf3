# ---------------------------------------------------------------------------
# check_reset_crossings.py   Uses of a reset synchronizer's output
# ---------------------------------------------------------------------------

"""A reset synchronizer of the other domain asserts its output asynchronously.
The output may clear registers asynchronously, and may reach the data inputs
only of the registers listed for it: a synchronizer's first stage and the
crossing's own side. Every other register, clock gate, macro pin or output
port that its combinational fan-out reaches is a finding.
"""

import argparse
import fnmatch
import gzip
import re
import sys

ASYNC_PINS = {"RESETN", "SETN", "RESET", "SET", "CLR", "PRE"}
SEQUENTIAL_GROUPS = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", re.M)


class CheckError(Exception):
    pass


# ===========================================================================
# Liberty
# ===========================================================================

def liberty_cells(path, boundary):
    """Cell name -> (output pins, is a boundary) of one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise CheckError("%s: cell %s is not closed" % (path, match.group(1)))
        body = text[match.end():index]
        outputs = set()
        for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{([^{}]*)", body):
            if re.search(r"direction\s*:\s*\"?(output|inout)", pin.group(3)):
                outputs.add(pin.group(2))
        sequential = boundary or bool(SEQUENTIAL_GROUPS.search(body)) or "clock_gating_integrated_cell" in body
        cells[match.group(1)] = (outputs, sequential)
    if not cells:
        raise CheckError("%s: no cell read" % path)
    return cells


# ===========================================================================
# Netlist
# ===========================================================================

NAME = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path, top):
    """Instances (name -> (cell, {pin: net})), assigns, ports of module top."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not module:
        raise CheckError("%s: no module %s" % (path, top))
    body = module.group(1)
    outputs = set()
    for declaration in re.finditer(r"\boutput\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
        for name in declaration.group(4).split(","):
            name = clean(name)
            if declaration.group(1):
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    outputs.add("%s[%d]" % (name, bit))
            else:
                outputs.add(name)
    assigns = []
    for assign in re.finditer(r"\bassign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", body):
        assigns.append((clean(assign.group(1)).replace(" ", ""), clean(assign.group(2)).replace(" ", "")))
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+" + NAME + r"\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        pins = {}
        for connection in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)", connections):
            if connection.group(2):
                pins[connection.group(1)] = clean(connection.group(2)).replace(" ", "")
        instances[name] = (cell, pins)
    if not instances:
        raise CheckError("%s: no instance read" % path)
    return instances, assigns, outputs


# ===========================================================================
# Trace
# ===========================================================================

def trace(instances, assigns, ports, cells, source):
    """Destinations (kind, name, pin) of the combinational fan-out of source's outputs."""
    loads = {}
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            raise CheckError("cell %s of %s is in no Liberty file" % (cell, name))
        outputs = cells[cell][0]
        for pin, net in pins.items():
            if pin not in outputs:
                loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for left, right in assigns:
        aliases.setdefault(right, []).append(left)

    cell, pins = instances[source]
    outputs = cells[cell][0]
    pending = [net for pin, net in pins.items() if pin in outputs]
    seen = set(pending)
    found = []
    while pending:
        net = pending.pop()
        if net in ports:
            found.append(("port", net, ""))
        for alias in aliases.get(net, []):
            if alias not in seen:
                seen.add(alias)
                pending.append(alias)
        for name, pin in loads.get(net, []):
            load_cell, load_pins = instances[name]
            load_outputs, sequential = cells[load_cell]
            if sequential:
                found.append(("register", name, pin))
                continue
            for out_pin, out_net in load_pins.items():
                if out_pin in load_outputs and out_net not in seen:
                    seen.add(out_net)
                    pending.append(out_net)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="standard-cell Liberty")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of a macro, taken as a boundary")
    parser.add_argument("--rule", action="append", required=True,
                        help="SOURCE=ALLOWED[,ALLOWED...]: a synchronizer's last stage and the registers "
                             "whose data inputs it may reach (glob patterns of instance names)")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.lib:
            cells.update(liberty_cells(path, False))
        for path in args.macro_lib:
            cells.update(liberty_cells(path, True))
        instances, assigns, ports = read_netlist(args.netlist, args.top)

        findings = 0
        uses = 0
        for rule in args.rule:
            source_pattern, _, allowed = rule.partition("=")
            allowed = [pattern for pattern in allowed.split(",") if pattern]
            sources = sorted(name for name in instances if fnmatch.fnmatchcase(name, source_pattern)
                             and cells.get(instances[name][0], (None, False))[1])
            if len(sources) != 1:
                raise CheckError("%s matches %d registers, not one" % (source_pattern, len(sources)))
            source = sources[0]
            destinations = trace(instances, assigns, ports, cells, source)
            if not destinations:
                raise CheckError("%s reaches nothing" % source)
            for kind, name, pin in sorted(destinations):
                uses += 1
                if kind == "register" and pin.upper() in ASYNC_PINS:
                    verdict = "asynchronous reset"
                elif kind == "register" and any(fnmatch.fnmatchcase(name, pattern) for pattern in allowed):
                    verdict = "listed"
                else:
                    verdict = "FINDING"
                    findings += 1
                print("%-18s %s -> %s %s%s" % (verdict, source, kind, name,
                                             "/" + pin if pin else ""))
    except (CheckError, OSError) as error:
        print("reset_crossings: FAIL, %s" % error)
        return 1

    if findings:
        print("reset_crossings: FAIL, %d of %d uses of the reset synchronizers' outputs are unlisted data" %
              (findings, uses))
        return 1
    print("reset_crossings: PASS, %d uses of %d reset synchronizers' outputs, each an asynchronous reset "
          "or a listed register" % (uses, len(args.rule)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
