#!/usr/bin/env python3
# ============================================================================
# port_distances.py    Distance from each pin to its first or last cell
# ============================================================================

import argparse
import fnmatch
import re
import statistics
import sys
from pathlib import Path

GROUPS = ("probe_", "fill_", "sample_", "axi_", "scan_", "clk", "aclk", "rst_n", "aresetn")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    cells = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"port distances: no COMPONENTS in {path}")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            cells[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"port distances: no PINS in {path}")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET\s+(\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if match and place and "+ SPECIAL" not in entry:
            direction = re.search(r"\+ DIRECTION (\S+)", entry)
            pins[match.group(1)] = (match.group(2), int(place.group(1)) / units, int(place.group(2)) / units,
                                    direction.group(1) if direction else "INPUT")

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"port distances: no NETS in {path}")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*?)(?:\+ ROUTED|\+ USE|\Z)", entry, re.S)
        if match:
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    return cells, pins, nets


def main():
    parser = argparse.ArgumentParser(description="Distance from each pin to the nearest cell on its net.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=30.0, help="distance in um that a pin may not exceed")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="pins or patterns of pins over the limit that the floorplan document explains")
    args = parser.parse_args()

    cells, pins, nets = read_def(args.def_file)
    rows = {}
    far = []
    unread = []
    for pin, (net, x, y, direction) in sorted(pins.items()):
        group = next((prefix for prefix in GROUPS if pin.startswith(prefix)), None)
        if group is None:
            sys.exit(f"port distances: pin {pin} belongs to no port group")
        members = [cells[inst] for inst, term in nets.get(net, []) if inst != "PIN" and inst in cells]
        if not members:
            unread.append(pin)
            continue
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in members)
        rows.setdefault(group, []).append(distance)
        if distance > args.limit:
            far.append((pin, distance))

    print(f"{'Ports':10s} {'Pins':>5s} {'Median um':>10s} {'Max um':>8s} {'Over ' + format(args.limit, 'g') + ' um':>10s}")
    for group in GROUPS:
        if group in rows:
            values = rows[group]
            over = sum(value > args.limit for value in values)
            print(f"{group + '*' if group.endswith('_') else group:10s} {len(values):5d} "
                  f"{statistics.median(values):10.1f} {max(values):8.1f} {over:10d}")
    if unread:
        print(f"pins with no cell on their net: {len(unread)} ({', '.join(unread[:4])}{', ...' if len(unread) > 4 else ''})")
    # A name with a star stands for a group; any other names one pin, brackets and all.
    def explained(pin):
        return any(fnmatch.fnmatchcase(pin, name) if "*" in name else pin == name for name in args.allow)

    unexplained = [(pin, distance) for pin, distance in far if not explained(pin)]
    for pin, distance in far:
        print(f"over the limit: {pin} {distance:.1f} um{'' if (pin, distance) in unexplained else ' (explained)'}")
    if unexplained:
        print(f"PORT DISTANCES FAIL: {len(unexplained)} pins over {args.limit:g} um from their first or last cell")
        sys.exit(1)
    print("PORT DISTANCES PASS")


if __name__ == "__main__":
    main()
