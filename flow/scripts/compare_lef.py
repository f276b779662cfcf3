#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_lef.py   Outline and pins of two abstracts of one block
# ---------------------------------------------------------------------------

import argparse
import re
import sys

MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
PIN = re.compile(r"^\s*PIN\s+(\S+)")
END = re.compile(r"^\s*END\s+(\S+)")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)")
RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)")
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\S+)")


def read_abstract(path, cell):
    """Outline, pin order and each pin's direction and shapes."""
    outline = None
    order = []
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            match = MACRO.match(line)
            if match:
                inside = match.group(1) == cell
                continue
            if not inside:
                continue
            match = SIZE.match(line)
            if match and pin is None:
                outline = (float(match.group(1)), float(match.group(2)))
                continue
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                order.append(pin)
                pins[pin] = {"direction": None, "shapes": []}
                continue
            if pin is None:
                if END.match(line) and END.match(line).group(1) == cell:
                    break
                continue
            match = END.match(line)
            if match and match.group(1) == pin:
                pin = None
                layer = None
                continue
            match = DIRECTION.match(line)
            if match:
                pins[pin]["direction"] = match.group(1)
                continue
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
                continue
            match = RECT.match(line)
            if match:
                pins[pin]["shapes"].append((layer,) + tuple(round(float(value), 4) for value in match.groups()))
    if outline is None or not pins:
        raise SystemExit("compare_lef: no outline or no pin of %s in %s" % (cell, path))
    for entry in pins.values():
        entry["shapes"].sort()
    return outline, order, pins


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of two LEF abstracts")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--new", required=True)
    args = parser.parse_args()

    ref_outline, ref_order, ref_pins = read_abstract(args.reference, args.cell)
    new_outline, new_order, new_pins = read_abstract(args.new, args.cell)
    problems = []
    if ref_outline != new_outline:
        problems.append("outline %s x %s um against %s x %s um" % (new_outline + ref_outline))
    if ref_order != new_order:
        problems.append("pin order differs")
    for name in sorted(set(ref_pins) | set(new_pins)):
        if name not in new_pins:
            problems.append("pin %s is missing" % name)
        elif name not in ref_pins:
            problems.append("pin %s is new" % name)
        elif ref_pins[name] != new_pins[name]:
            problems.append("pin %s differs in direction or shapes" % name)
    shapes = sum(len(entry["shapes"]) for entry in new_pins.values())
    print("compare_lef: %s outline %.3f x %.3f um, %d pins, %d pin shapes" % (
        args.cell, new_outline[0], new_outline[1], len(new_pins), shapes))
    for problem in problems[:20]:
        print("compare_lef: %s" % problem)
    if len(problems) > 20:
        print("compare_lef: and %d more differences" % (len(problems) - 20))
    print("compare_lef: %s  [%s against %s]" % ("FAIL" if problems else "PASS", args.new, args.reference))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
