#!/usr/bin/env python3
# ============================================================================
# drc_windows.py    Layout deck windows that cover a change's cells
# ============================================================================

import argparse
import glob
import os
import re
import sys

import klayout.db as db


# A window's GDS holds the cells that the window touches, with the wires
# that cross it whole. A cell of the change counts as checked when a window
# holds device-layer shapes (GDS layers below M1's 19) inside its outline.
def windows(folder):
    found = {}
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer < 19]
        if not layers:
            raise SystemExit(f"drc_windows: {path} has no device layers")
        found[os.path.basename(path)[:-4]] = (layout, layers)
    return found


def holds(window, x, y, size):
    layout, layers = window
    box = db.Box(round(x / layout.dbu), round(y / layout.dbu),
                 round((x + size) / layout.dbu), round((y + size) / layout.dbu))
    top = layout.top_cell()
    for index in layers:
        if not top.begin_shapes_rec_overlapping(index, box).at_end():
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", nargs="+", required=True, help="drc folders of sign-off runs, one a draw")
    parser.add_argument("--cells", required=True, help="cells of the change: name, cell, x, y per line")
    parser.add_argument("--size", type=float, default=0.2, help="um above and right of a cell's origin to look for")
    args = parser.parse_args()

    cells = []
    with open(args.cells) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4:
                cells.append((fields[0], float(fields[2]), float(fields[3])))

    covered = set()
    for folder in args.drc:
        found = windows(folder)
        if not found:
            print(f"no window GDS in {folder}")
            return 1
        inside = {name for name, x, y in cells if any(holds(w, x, y, args.size) for w in found.values())}
        covered |= inside
        print(f"{folder}: {len(found)} windows, {len(inside)} of {len(cells)} cells of the change inside")
    missing = [name for name, _, _ in cells if name not in covered]
    print(f"All draws: {len(covered)} of {len(cells)} cells of the change inside a window")
    for name in missing:
        print(f"not checked: {name}")
    return 0 if not missing else 1


if __name__ == "__main__":
    sys.exit(main())
