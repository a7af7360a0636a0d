#!/usr/bin/env python3
# ============================================================================
# changed_cells.py    Places of a change's cells, for the deck windows
# ============================================================================

import argparse
import re
import sys

PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def places(def_file):
    found = {}
    units = 1000.0
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = PLACED.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                found[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return found


def names(path):
    with open(path) as handle:
        return [line.split()[0].replace("\\", "") for line in handle if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--changed", nargs="+", required=True, help="reports of added or resized cells")
    parser.add_argument("--removed", nargs="+", required=True, help="reports of removed cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    final = places(args.final)
    start = places(args.start)
    rows = []
    for path in args.changed:
        for name in names(path):
            if name not in final:
                print(f"changed_cells: {name} of {path} is not in {args.final}")
                return 1
            rows.append((name, *final[name]))
    for path in args.removed:
        for name in names(path):
            if name not in start:
                print(f"changed_cells: {name} of {path} is not in {args.start}")
                return 1
            rows.append((name, *start[name]))
    with open(args.out, "w") as out:
        for name, master, x, y in rows:
            out.write(f"{name} {master} {x:.3f} {y:.3f}\n")
    print(f"changed_cells: {len(rows)} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
