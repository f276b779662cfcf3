#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_top.py   Static drop of the top's grid, with each partition's current
#             drawn over all of its supply pins
# ---------------------------------------------------------------------------
#
# The sign-off drop analysis of the top ties each hardened partition's whole
# current to one node, which it joins to the partition's M5 supply pins
# along the single row through the partition's centre: the current then
# runs along the partition's own narrow M5 pins to that row. The partition's
# cells draw it along the whole length of those pins through its own grid,
# whose drop the partition's sign-off run judges. This check gives each node
# of the partition's supply pins its share of the partition's current
# instead, and every top cell its power from the top's sign-off run, and
# judges the top's grid from the bumps to the partitions' pins against the
# top's share of the drop.

import argparse
import csv
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import signoff_data  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_top.tcl")
TIMEOUT = 3600
# feed point size: the sign-off's square on the strap under a pad
SOURCE_SIZE = 1.6


def kit_ohms(set_rc, tech_lef):
    """Ohms a square of each metal and ohms a cut of each via, from the kit's
    per-um wire resistance at the layer's minimum width. M8 and M9 have no
    value in the kit and take M7's, as the kit's extraction does."""
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer and words[:1] == ["WIDTH"] and len(words) >= 2 and layer not in widths:
                try:
                    widths[layer] = float(words[1].rstrip(";"))
                except ValueError:
                    pass
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    ohms = {}
    with open(set_rc) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)", line)
            if match:
                name = match.group(1)
                if name not in widths:
                    raise ValueError("no width of %s in %s" % (name, tech_lef))
                ohms[name] = float(match.group(2)) * 1000.0 * widths[name]
            match = re.match(r"\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)", line)
            if match:
                ohms[match.group(1)] = float(match.group(2)) * 1000.0
    for name in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        if name not in ohms:
            raise ValueError("no resistance of %s in %s" % (name, set_rc))
    for name in ("M8", "M9"):
        ohms.setdefault(name, ohms["M7"])
    for name in ("V8", "V9"):
        ohms.setdefault(name, ohms.get("V8", ohms["V7"]))
    return ohms


def instance_power(tsv, partition_master, partition_watts):
    """Watts of each instance: the top's cells from its sign-off run, the
    partitions from theirs."""
    powers = {}
    partitions = 0
    with open(tsv) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] == partition_master:
                powers[row["instance"]] = partition_watts
                partitions += 1
            elif float(row["total_w"]) > 0.0:
                powers[row["instance"]] = float(row["total_w"])
    if partitions == 0:
        raise ValueError("no instance of %s in %s" % (partition_master, tsv))
    return powers, partitions


def worst(voltage_file, volts, ground, partition_names):
    """Worst drop in volts, its place, and each partition's drop."""
    rows = 0
    found = (0.0, None)
    partitions = {}
    with open(voltage_file) as handle:
        for row in csv.DictReader(handle):
            rows += 1
            value = float(row["Voltage"])
            drop = value if ground else volts - value
            place = (row["Instance"], float(row["X location"]), float(row["Y location"]))
            if drop > found[0]:
                found = (drop, place)
            if row["Instance"] in partition_names:
                partitions[row["Instance"]] = max(drop, partitions.get(row["Instance"], 0.0))
    if rows == 0:
        raise ValueError("%s holds no pin" % voltage_file)
    return found, partitions


def main():
    parser = argparse.ArgumentParser(description="Top grid drop with the partitions' current spread over their pins")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and the partition")
    parser.add_argument("--power", required=True, help="the top's sign-off run: power/instances.tsv")
    parser.add_argument("--partition-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--partition-master", default="rqd_engine")
    parser.add_argument("--sources", required=True, help="the sign-off's bump feed points (TOML)")
    parser.add_argument("--limits", required=True, help="the top's locked limits (TOML)")
    parser.add_argument("--set-rc", required=True, help="the kit's layer RC script")
    parser.add_argument("--volts", type=float, default=0.7, help="supply at the power corner")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--tool", required=True, help="layout tool command line")
    args = parser.parse_args()

    for path in [args.def_path, args.power, args.partition_report, args.sources, args.limits, args.set_rc] + args.lef:
        if not os.path.exists(path):
            signoff_data.fail("ir_top", "could not run: no %s" % path)
    try:
        with open(args.limits, "rb") as handle:
            limit = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
        with open(args.sources, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
        with open(args.partition_report) as handle:
            partition_mw = float(json.load(handle)["figures"]["power_mw"])
        ohms = kit_ohms(args.set_rc, args.lef[0])
        powers, partitions = instance_power(args.power, args.partition_master, partition_mw / 1000.0)
    except (KeyError, ValueError, OSError, tomllib.TOMLDecodeError) as error:
        signoff_data.fail("ir_top", "could not run: %s" % error)

    os.makedirs(args.out, exist_ok=True)
    power_file = os.path.join(args.out, "power.txt")
    with open(power_file, "w") as handle:
        for name, watts in sorted(powers.items()):
            handle.write("{%s} %.6e\n" % (name, watts))
    print("ir_top: %d partitions at %.1f mW each (their sign-off run), %d top instances with power" % (
        partitions, partition_mw, len(powers) - partitions))
    print("ir_top: resistances %s" % " ".join("%s %.3f" % item for item in sorted(ohms.items())))

    failed = False
    partition_names = {name for name, watts in powers.items() if watts == partition_mw / 1000.0}
    for net in args.nets:
        points = sources.get(net)
        if not points:
            print("ir_top: FAIL, no feed points of %s in %s" % (net, args.sources))
            failed = True
            continue
        source_file = os.path.join(args.out, "%s.sources.txt" % net)
        with open(source_file, "w") as handle:
            for layer, x, y in points:
                handle.write("%s %.4f %.4f\n" % (layer, x, y))
        voltage_file = os.path.join(args.out, "%s.voltage.csv" % net)
        result = os.path.join(args.out, "%s.result.txt" % net)
        for path in (voltage_file, result):
            if os.path.exists(path):
                os.remove(path)
        environment = {
            "IR_LEFS": " ".join(args.lef), "IR_DEF": args.def_path, "IR_NET": net, "IR_VOLTS": str(args.volts),
            "IR_OHMS": " ".join("%s %.6f" % item for item in sorted(ohms.items())), "IR_POWER": power_file,
            "IR_SOURCES": source_file, "IR_SOURCE_SIZE": str(SOURCE_SIZE), "IR_VOLTAGE_FILE": voltage_file,
            "IR_RESULT": result,
        }
        problem = signoff_data.run_tool(args.tool, SCRIPT, os.path.join(args.out, "%s.log" % net), environment, TIMEOUT)
        if problem or not os.path.exists(result) or not os.path.exists(voltage_file):
            print("ir_top: %s FAIL, the analysis ended badly (%s), see %s" % (
                net, problem or "no result", os.path.join(args.out, "%s.log" % net)))
            failed = True
            continue
        try:
            (drop, place), by_partition = worst(voltage_file, args.volts, net == "VSS", partition_names)
        except (KeyError, ValueError) as error:
            print("ir_top: %s FAIL, %s" % (net, error))
            failed = True
            continue
        if len(by_partition) != partitions:
            print("ir_top: %s FAIL, %d of %d partitions in %s" % (net, len(by_partition), partitions, voltage_file))
            failed = True
            continue
        percent = 100.0 * drop / args.volts
        verdict = "PASS" if percent <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print("ir_top: %s %s  worst %.3f%% (%.2f mV) at %s (%.1f, %.1f), limit %.1f%%; partitions %s" % (
            net, verdict, percent, 1e3 * drop, place[0], place[1], place[2], limit,
            ", ".join("%s %.3f%%" % (name, 100.0 * value / args.volts) for name, value in sorted(by_partition.items()))))

    print("ir_top: %s  [%s]" % ("FAIL" if failed else "PASS", args.def_path))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
