#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drc_windows.py   Windows that sign-off DRC draws cover, and their union
# ---------------------------------------------------------------------------

import argparse
import glob
import os
import sys

import klayout.db as db


# Each window is a clip of the layout inside the die's boundary, so the
# bounding boxes of its layers name it; the same window drawn by two runs
# gives the same clip.
def windows(run_dir):
    found = set()
    for path in sorted(glob.glob(os.path.join(run_dir, "drc", "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        name = []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if box.empty() or box == top.dbbox():
                continue
            info = layout.get_info(index)
            name.append((info.layer, info.datatype, round(box.left, 3), round(box.bottom, 3),
                         round(box.right, 3), round(box.top, 3)))
        found.add(tuple(sorted(name)))
    return found


def main():
    parser = argparse.ArgumentParser(description="Windows covered by DRC draws of one layout")
    parser.add_argument("runs", nargs="+", help="sign-off run folders that ran drc")
    args = parser.parse_args()

    union = set()
    for run_dir in args.runs:
        drawn = windows(run_dir)
        if not drawn:
            print("drc_windows: no window in %s" % run_dir)
            return 1
        print("drc_windows: %d windows in %s" % (len(drawn), run_dir))
        union |= drawn
    print("drc_windows: %d distinct windows in all" % len(union))
    return 0


if __name__ == "__main__":
    sys.exit(main())
