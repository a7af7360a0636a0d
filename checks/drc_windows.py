#!/usr/bin/env python3
# ============================================================================
# drc_windows.py    Layout deck windows that cover a change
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


# A change of metal alone is the difference of two GDS files on the named
# layers. A part that it added counts as checked where a window's GDS holds
# a shape of that layer over it.
def layer_region(layout, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def shapes_main(args):
    start = db.Layout()
    start.read(args.start_gds)
    final = db.Layout()
    final.read(args.final_gds)
    if start.dbu != final.dbu:
        raise SystemExit("drc_windows: the two GDS files have different database units")
    # Metal that the change took away is in no window's GDS, so only what
    # it added is looked for there; the removed parts are counted apart.
    changes = {}
    removed = {}
    for name, number in (pair.split("=") for pair in args.layers):
        before = layer_region(start, int(number))
        after = layer_region(final, int(number))
        changes[name] = (int(number), (after - before).merged())
        removed[name] = (before - after).merged()
    area = {name: region.area() * final.dbu ** 2 for name, (_, region) in changes.items()}
    removed_area = {name: region.area() * final.dbu ** 2 for name, region in removed.items()}
    if sum(area.values()) + sum(removed_area.values()) == 0:
        print("drc_windows: the two GDS files do not differ on the named layers")
        return 1
    for name in changes:
        print(f"{name:4s} added {area[name]:10.2f} um2, removed {removed_area[name]:10.2f} um2 "
              f"in {removed[name].count()} pieces")

    union = {name: db.Region() for name in changes}
    for folder in args.drc:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda path: int(re.sub(r"\D", "", os.path.basename(path)) or 0))
        if not paths:
            print(f"no window GDS in {folder}")
            return 1
        covered = {name: db.Region() for name in changes}
        holding = set()
        for path in paths:
            window = db.Layout()
            window.read(path)
            if window.dbu != final.dbu:
                raise SystemExit(f"drc_windows: {path} has other database units")
            for name, (number, region) in changes.items():
                inside = region & layer_region(window, number)
                if not inside.is_empty():
                    covered[name] += inside
                    holding.add(os.path.basename(path)[:-4])
        print(f"{folder}: {len(paths)} windows, {len(holding)} of them hold part of the change")
        for name, (number, region) in changes.items():
            checked = covered[name].merged()
            union[name] += checked
            print(f"  {name:4s} added {area[name]:10.2f} um2, inside a window {checked.area() * final.dbu ** 2:10.2f} um2")

    status = 0
    print(f"All draws:")
    for name, (number, region) in changes.items():
        checked = union[name].merged()
        left = region - checked
        print(f"  {name:4s} added {area[name]:10.2f} um2, inside a window {checked.area() * final.dbu ** 2:10.2f} um2, "
              f"outside {left.area() * final.dbu ** 2:10.2f} um2 in {left.count()} pieces")
        for polygon in left.each():
            box = polygon.bbox()
            print(f"not checked: {name} ({box.left * final.dbu:.3f}, {box.bottom * final.dbu:.3f}) "
                  f"to ({box.right * final.dbu:.3f}, {box.top * final.dbu:.3f})")
        if not left.is_empty():
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", nargs="+", required=True, help="drc folders of sign-off runs, one a draw")
    parser.add_argument("--cells", help="cells of the change: name, cell, x, y per line")
    parser.add_argument("--size", type=float, default=0.2, help="um above and right of a cell's origin to look for")
    parser.add_argument("--start-gds", help="GDS before a change of metal alone")
    parser.add_argument("--final-gds", help="GDS after it")
    parser.add_argument("--layers", nargs="+", default=[], help="NAME=GDS_LAYER of the change, for example M8=80")
    args = parser.parse_args()
    if args.start_gds or args.final_gds:
        if not (args.start_gds and args.final_gds and args.layers):
            parser.error("--start-gds, --final-gds and --layers go together")
        return shapes_main(args)
    if not args.cells:
        parser.error("--cells or the GDS pair is needed")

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
