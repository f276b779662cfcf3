#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_estimate.py   Clock-net capacitance correction of a global-route
#                     estimate
# ---------------------------------------------------------------------------
#
# Reads the SPEF that the global-route estimate wrote, and writes a SPEF of
# the clock nets alone, with every capacitance of each clock net scaled by
# the factor of its class (nets with the tree's non-default rule, and the
# other clock nets). The timer reads it back over the estimate, and nets
# that it lacks keep their estimate. Resistance is left as it is.

import argparse
import re
import sys


def read_nets(path):
    classes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or words[1] not in ("ndr", "other"):
                sys.exit("clock_estimate: %s line %d: want 'NET ndr|other': %s" % (path, number, line.strip()))
            classes[words[0]] = words[1]
    if not classes:
        sys.exit("clock_estimate: no clock net in %s" % path)
    return classes


def scale_text(value, factor):
    return "%.6g" % (float(value) * factor)


def main():
    parser = argparse.ArgumentParser(description="Scale the clock nets' capacitance in an estimate SPEF")
    parser.add_argument("--spef", required=True, help="the estimate's SPEF")
    parser.add_argument("--nets", required=True, help="clock nets, one 'NET ndr|other' a line")
    parser.add_argument("--ndr", type=float, required=True, help="factor for nets with the non-default rule")
    parser.add_argument("--other", type=float, required=True, help="factor for the other clock nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    classes = read_nets(args.nets)
    factors = {"ndr": args.ndr, "other": args.other}
    for name, factor in factors.items():
        if not 0.5 <= factor <= 1.5:
            sys.exit("clock_estimate: %s factor %.3f lies outside 0.5 to 1.5" % (name, factor))

    names = {}
    found = {"ndr": 0, "other": 0}
    section = "head"
    factor = None
    part = None
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if section == "head":
                out.write(line)
                if line.startswith("*NAME_MAP"):
                    section = "map"
                continue
            if section == "map":
                match = re.match(r"^\*(\d+)\s+(\S+)", line)
                if match:
                    names["*" + match.group(1)] = match.group(2)
                    out.write(line)
                    continue
                if not line.strip():
                    out.write(line)
                    continue
                section = "body"
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    sys.exit("clock_estimate: unparsed net line: %s" % line.strip())
                name = names.get(words[1], words[1]).replace("\\", "")
                kind = classes.get(name)
                factor = factors[kind] if kind else None
                part = None
                if factor is not None:
                    found[kind] += 1
                    out.write("*D_NET %s %s\n" % (words[1], scale_text(words[2], factor)))
                continue
            if factor is None:
                continue
            if line.startswith("*CAP"):
                part = "cap"
            elif line.startswith("*RES") or line.startswith("*CONN") or line.startswith("*END"):
                part = None
            elif part == "cap" and line.strip():
                words = line.split()
                if len(words) not in (3, 4):
                    sys.exit("clock_estimate: unparsed capacitance line: %s" % line.strip())
                words[-1] = scale_text(words[-1], factor)
                line = " ".join(words) + "\n"
            out.write(line)
            if line.startswith("*END"):
                factor = None
    missing = len(classes) - found["ndr"] - found["other"]
    if missing:
        sys.exit("clock_estimate: %d of %d clock nets are not in %s" % (missing, len(classes), args.spef))
    print("clock_estimate: %d nets with the non-default rule at %.3f, %d other clock nets at %.3f" % (
        found["ndr"], args.ndr, found["other"], args.other))


if __name__ == "__main__":
    main()
