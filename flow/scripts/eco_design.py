#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_design.py   Design description of a patched copy
# ---------------------------------------------------------------------------

import argparse
import json
import os
import sys


def moved(path, prefix):
    if path.startswith(("rtl/", "tb/")):
        return os.path.join(prefix, path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the patched copy")
    parser.add_argument("--prefix", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    design["files"] = [moved(path, args.prefix) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.prefix) for path in design["bench"]["files"]]

    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
    if missing:
        print(f"eco_design: missing files {missing}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
