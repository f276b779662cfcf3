#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_rc_fit.py   Clock-net capacitance of the global-route estimate
#                   against an extraction of the routed layout
# ---------------------------------------------------------------------------
#
# Sums each clock net's capacitance (the D_NET total) in the estimate's SPEF
# and in the extraction's SPEF, by class (nets with the tree's non-default
# rule, other clock nets) and for signal nets, and gives the factor that
# takes the estimate to the extraction for each class.

import argparse
import json
import re
import sys


def net_totals(path):
    names = {}
    totals = {}
    section = "head"
    with open(path) as handle:
        for line in handle:
            if section == "head":
                if line.startswith("*NAME_MAP"):
                    section = "map"
                continue
            if section == "map":
                match = re.match(r"^\*(\d+)\s+(\S+)", line)
                if match:
                    names["*" + match.group(1)] = match.group(2)
                    continue
                if not line.strip():
                    continue
                section = "body"
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    sys.exit("clock_rc_fit: %s: unparsed net line: %s" % (path, line.strip()))
                totals[names.get(words[1], words[1]).replace("\\", "")] = float(words[2])
    if not totals:
        sys.exit("clock_rc_fit: no net in %s" % path)
    return totals


def main():
    parser = argparse.ArgumentParser(description="Fit the clock nets' capacitance of the estimate")
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--nets", required=True, help="clock nets, one 'NET ndr|other' a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    classes = {}
    with open(args.nets) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                classes[words[0]] = words[1]
    estimate = net_totals(args.estimate)
    extracted = net_totals(args.extracted)
    sums = {kind: [0, 0.0, 0.0] for kind in ("ndr", "other", "signal")}
    missing = 0
    for name, cap in estimate.items():
        kind = classes.get(name, "signal")
        if name not in extracted:
            if kind != "signal":
                missing += 1
            continue
        sums[kind][0] += 1
        sums[kind][1] += cap
        sums[kind][2] += extracted[name]
    if missing:
        sys.exit("clock_rc_fit: %d clock nets of the estimate are not in the extraction" % missing)
    result = {}
    for kind, (count, est, ext) in sums.items():
        if count == 0 or est <= 0:
            sys.exit("clock_rc_fit: no %s net in both files" % kind)
        result[kind] = {"nets": count, "estimate_pf": round(est, 6), "extracted_pf": round(ext, 6),
                        "estimate_over_extracted": round(est / ext, 4), "factor": round(ext / est, 4)}
        print("clock_rc_fit: %-6s %6d nets  estimate %9.4f pF  extracted %9.4f pF  factor %.4f" % (
            kind, count, est, ext, ext / est))
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=2)


if __name__ == "__main__":
    main()
