#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_cones.py   Fan-in cones of a functional ECO
# ---------------------------------------------------------------------------
"""Finds what a resynthesised netlist changes against the released one and
writes the fan-in cones that the layout must take over, as Tcl lists."""

import argparse
import re
import sys

REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
TIE_PREFIXES = ("TIEHI", "TIELO")


# ===========================================================================
# Netlist reader
# ===========================================================================

class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.database_names = {}
        self.read(path)
        self.index()

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statements = split_statements(text)
        modules = 0
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            head = words[0]
            if head == "module":
                modules += 1
                if modules > 1:
                    raise SystemExit(f"eco_cones: {path} holds more than one module")
                self.module = words[1].split("(")[0]
            elif head in ("input", "output"):
                names = port_bits(statement[len(head):])
                (self.inputs if head == "input" else self.outputs).update(names)
            elif head in ("wire", "endmodule", "inout"):
                if head == "inout":
                    raise SystemExit(f"eco_cones: inout port in {path}")
                continue
            elif head == "assign":
                raise SystemExit(f"eco_cones: assign statement in {path}: {statement[:80]}")
            else:
                self.read_instance(statement)
        if self.module is None:
            raise SystemExit(f"eco_cones: no module in {path}")

    def read_instance(self, statement):
        match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_cones: unparsed statement in {self.path}: {statement[:120]}")
        master, name, body = match.groups()
        escaped = name.startswith("\\")
        name = unescape(name)
        self.database_names[name] = database_name(name, escaped)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body):
            value = value.strip()
            if value.startswith("{"):
                bits = [unescape(item.strip()) for item in value[1:-1].split(",")]
                for position, net in enumerate(reversed(bits)):
                    if net:
                        pins[f"{pin}[{position}]"] = net
            elif value:
                pins[pin] = unescape(value)
        self.instances[name] = (master, pins)

    def index(self):
        self.driver = {}
        self.readers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if is_output_pin(master, pin):
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: net {net} has two drivers in {self.path}")
                    self.driver[net] = (name, pin)
                else:
                    self.readers.setdefault(net, []).append((name, pin))

    def registers(self):
        return {name for name, (master, _) in self.instances.items() if master.startswith(REGISTER_PREFIXES)}


def split_statements(text):
    statements = []
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
        elif character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        statements.append("".join(current).strip())
    return statements


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def database_name(name, escaped):
    """The layout database keeps the escape of brackets in escaped names."""
    if escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def tcl_word(text):
    if any(character in text for character in "{}\n"):
        raise SystemExit(f"eco_cones: name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def port_bits(declaration):
    declaration = declaration.strip()
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration, re.S)
    if match:
        high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
        step = -1 if high >= low else 1
        return [f"{name.strip()}[{bit}]" for name in names.split(",") for bit in range(high, low + step, step)]
    return [name.strip() for name in declaration.split(",")]


# Standard-cell outputs of the kit are Y, QN, Q, GCLK, CON, SN; macro and
# partition outputs are read from their Liberty direction lists.
MACRO_OUTPUTS = {}


def is_output_pin(master, pin):
    base = pin.split("[")[0]
    if master in MACRO_OUTPUTS:
        return base in MACRO_OUTPUTS[master]
    if "_ASAP7_" not in master:
        raise SystemExit(f"eco_cones: no pin directions for {master}")
    return base in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


def read_macro_directions(paths):
    for path in paths:
        text = open(path).read()
        for cell_match in re.finditer(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            MACRO_OUTPUTS.setdefault(cell_match.group(1), set())
        current = None
        for line in text.splitlines():
            cell_match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if cell_match:
                current = cell_match.group(1)
                continue
            pin_match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if pin_match:
                pin_name = pin_match.group(1).split("[")[0]
                continue
            if current and "direction" in line and "output" in line:
                MACRO_OUTPUTS[current].add(pin_name)


# ===========================================================================
# Cones
# ===========================================================================

def cone(netlist, net, stop):
    """Gates behind a net, back to registers, macros, ties and ports."""
    gates = []
    seen = set()
    leaves = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in netlist.inputs:
            leaves.add(("port", current))
            continue
        if current not in netlist.driver:
            raise SystemExit(f"eco_cones: net {current} has no driver")
        instance, pin = netlist.driver[current]
        master, pins = netlist.instances[instance]
        if instance in stop or master.startswith(REGISTER_PREFIXES) or "_ASAP7_" not in master:
            leaves.add(("pin", instance, pin))
            continue
        if instance in seen:
            continue
        seen.add(instance)
        gates.append(instance)
        for input_pin, input_net in pins.items():
            if not is_output_pin(master, input_pin):
                stack.append(input_net)
    return gates, leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released synthesis netlist")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--expect-outputs", nargs="*", default=[], help="outputs that the change must reach")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    read_macro_directions(args.macro_libs)
    released = Netlist(args.released)
    patched = Netlist(args.patched)

    if released.inputs != patched.inputs or released.outputs != patched.outputs:
        raise SystemExit("eco_cones: the ports differ between the netlists")

    released_registers = released.registers()
    patched_registers = patched.registers()
    lost = sorted(released_registers - patched_registers)
    if lost:
        raise SystemExit(f"eco_cones: registers of the release are gone: {lost[:10]}")
    new_registers = sorted(patched_registers - released_registers)

    # Endpoints are register data and enable pins and outputs. One changes
    # when it is new or when its cone reads a new register.
    endpoints = []
    for name in sorted(patched_registers):
        master, pins = patched.instances[name]
        for pin in sorted(pins):
            if pin in ("D", "ENA") or (master.startswith("ICG") and pin == "SE"):
                endpoints.append(("pin", name, pin))
    endpoints += [("port", name) for name in sorted(patched.outputs)]

    # Cells that the RTL instantiates by name (reset bypass muxes, clock
    # gates) are in the released layout under the same name, so a cone ends
    # at their outputs.
    named = {name for name in patched.instances
             if name in released.instances and not re.fullmatch(r"_\d+_", name)}

    changed = []
    new_set = set(new_registers)
    for endpoint in endpoints:
        if endpoint[0] == "pin":
            net = patched.instances[endpoint[1]][1][endpoint[2]]
        else:
            net = endpoint[1]
            if net not in patched.driver:
                continue
        gates, leaves = cone(patched, net, named)
        reads_new = any(leaf[0] == "pin" and leaf[1] in new_set for leaf in leaves)
        if reads_new or (endpoint[0] == "pin" and endpoint[1] in new_set):
            changed.append((endpoint, net, gates, leaves))

    changed_outputs = sorted(endpoint[1] for endpoint, *_ in changed if endpoint[0] == "port")
    missing = sorted(set(args.expect_outputs) - set(changed_outputs))
    unexpected = sorted(set(changed_outputs) - set(args.expect_outputs))
    if missing or unexpected:
        raise SystemExit(f"eco_cones: changed outputs {changed_outputs}, expected {args.expect_outputs}")

    gate_order = []
    for _, _, gates, _ in changed:
        for gate in gates:
            if gate not in gate_order:
                gate_order.append(gate)

    # Each net of the patched netlist that a new cell touches is a port, a
    # pin of a released cell, or a new net.
    new_cells = set(gate_order) | new_set
    net_names = {}

    def net_reference(net):
        if net in patched.inputs:
            return ["port", net]
        if net not in patched.driver:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        instance, pin = patched.driver[net]
        if instance in new_cells:
            if net not in net_names:
                net_names[net] = f"eco_net_{len(net_names)}"
            return ["new", net_names[net]]
        return ["pin", patched.database_names[instance], pin]

    def clock_reference(net):
        if net in patched.inputs:
            return ["clock_port", net]
        instance, pin = patched.driver.get(net, (None, None))
        if instance and patched.instances[instance][0].startswith("ICG"):
            return ["clock_gate", patched.database_names[instance]]
        raise SystemExit(f"eco_cones: clock net {net} is neither a port nor a clock gate output")

    def cell_record(name, kind):
        master, pins = patched.instances[name]
        if kind == "gate":
            if not re.fullmatch(r"_\d+_", name):
                raise SystemExit(f"eco_cones: gate {name} of a cone has a name of the RTL")
            database = f"eco{name}"
        else:
            database = patched.database_names[name]
        connections = []
        for pin in sorted(pins):
            if kind == "register" and pin == "CLK":
                reference = clock_reference(pins[pin])
            else:
                reference = net_reference(pins[pin])
            connections.append([pin, reference])
        return [database, master, connections]

    registers = [cell_record(name, "register") for name in new_registers]
    gates = [cell_record(name, "gate") for name in gate_order]
    outputs = []
    for endpoint, net, _, _ in changed:
        if endpoint[0] != "port":
            continue
        reference = net_reference(net)
        if reference[0] != "new":
            raise SystemExit(f"eco_cones: output {endpoint[1]} is not driven by a new gate")
        outputs.append([endpoint[1], reference])

    def tcl_list(items):
        if isinstance(items, list):
            return "{" + " ".join(tcl_list(item) for item in items) + "}"
        return tcl_word(str(items))

    with open(args.out, "w") as handle:
        handle.write(f"# Cones of the ECO, written by flow/scripts/eco_cones.py from\n")
        handle.write(f"# {args.released} and {args.patched}\n")
        handle.write("set eco_registers {\n" + "".join(f"    {tcl_list(item)}\n" for item in registers) + "}\n")
        handle.write("set eco_gates {\n" + "".join(f"    {tcl_list(item)}\n" for item in gates) + "}\n")
        handle.write("set eco_outputs {\n" + "".join(f"    {tcl_list(item)}\n" for item in outputs) + "}\n")

    leaves = sorted({"/".join(leaf[1:]) if leaf[0] == "pin" else leaf[1]
                     for _, _, _, leaves in changed for leaf in leaves
                     if not (leaf[0] == "pin" and leaf[1] in new_set)})
    print(f"eco_cones: {len(new_registers)} new registers, {len(gate_order)} gates, "
          f"{len(outputs)} changed outputs ({', '.join(changed_outputs)}), "
          f"{len(leaves)} inputs from the release")
    for name in new_registers:
        print(f"eco_cones: new register {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
