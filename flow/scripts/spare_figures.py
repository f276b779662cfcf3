#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_figures.py   Area and leakage of a level's spare cells
# ---------------------------------------------------------------------------

import argparse
import collections
import glob
import gzip
import os
import re
import sys

SPARE = re.compile(r"^\s*- (spare_m\d+_\S+) (\S+)")
CELL = re.compile(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
AREA = re.compile(r"area\s*:\s*([\d.]+)")
LEAKAGE = re.compile(r'leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*"?([\d.eE+-]+)')
UNIT = re.compile(r'leakage_power_unit\s*:\s*"?1pW"?')
CORNERS = ("SS", "TT", "FF")


def spare_masters(def_path):
    counts = collections.Counter()
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = SPARE.match(line)
                if match:
                    counts[match.group(2)] += 1
    return counts


# Leakage is the mean over the states that the library lists, which weighs
# every input state alike, as a tied-off spare's single state is not known
# to the library.
def cell_figures(kit_dir, corner, wanted):
    figures = {}
    for path in glob.glob(os.path.join(kit_dir, "lib", "NLDM", "asap7sc7p5t_*_RVT_%s_*.lib*" % corner)):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        if not UNIT.search(text):
            raise SystemExit("spare_figures: %s does not give leakage in pW" % path)
        parts = CELL.split(text)
        for index in range(1, len(parts), 2):
            name = parts[index]
            if name not in wanted:
                continue
            body = parts[index + 1]
            values = [float(value) for value in LEAKAGE.findall(body)]
            if not values:
                raise SystemExit("spare_figures: no leakage for %s in %s" % (name, path))
            figures[name] = (float(AREA.search(body).group(1)), sum(values) / len(values))
    missing = sorted(set(wanted) - set(figures))
    if missing:
        raise SystemExit("spare_figures: no %s library entry for %s" % (corner, ", ".join(missing)))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Area and leakage of the spare cells in a DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--kit-dir", required=True)
    args = parser.parse_args()

    counts = spare_masters(args.def_path)
    if not counts:
        print("spare_figures: no spare cell in %s" % args.def_path)
        return 1
    line = ["%d spare cells" % sum(counts.values())]
    for corner in CORNERS:
        figures = cell_figures(args.kit_dir, corner, counts)
        leakage = sum(figures[name][1] * count for name, count in counts.items())
        if corner == CORNERS[0]:
            area = sum(figures[name][0] * count for name, count in counts.items())
            line.append("%.1f um2" % area)
        line.append("%s leakage %.3f uW" % (corner, leakage / 1e6))
    print("spare_figures: %s  [%s]" % (", ".join(line), args.def_path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
