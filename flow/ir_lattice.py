#!/usr/bin/env python3
# ============================================================================
# ir_lattice.py    Worst drop of each rail over the lattice placements
# ============================================================================

import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
ROW = re.compile(r"^(?P<placement>\S+)\s+(?P<net>VDD|VSS)\s+(?P<sources>\d+)\s+(?P<mv>[\d.]+)\s+(?P<pct>[\d.]+)\s+"
                 r"(?P<limit>[\d.]+)\s+(?P<verdict>meets|misses)\s+(?P<where>.+)$")


def main():
    if len(sys.argv) != 2:
        sys.exit("ir_lattice: give the summary of a lattice estimate")
    path = Path(sys.argv[1])
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        sys.exit(f"ir_lattice: {error}")
    if not lines or not lines[0].startswith("placement"):
        sys.exit(f"ir_lattice: {path} is not the summary of several placements")

    rows, unread = [], []
    for line in lines[1:]:
        match = ROW.match(line)
        if match:
            rows.append(match.groupdict())
        elif line.strip():
            unread.append(line)
    if unread:
        sys.exit(f"ir_lattice: {len(unread)} lines of {path} not read, the first: {unread[0]}")

    placements = sorted({row["placement"] for row in rows})
    for placement in placements:
        nets = sorted(row["net"] for row in rows if row["placement"] == placement)
        if nets != sorted(RAILS):
            sys.exit(f"ir_lattice: {placement} has the rails {nets}, not one row of each")

    for rail in RAILS:
        worst = max((row for row in rows if row["net"] == rail), key=lambda row: float(row["pct"]))
        print(f"worst {rail}: {worst['pct']} % at {worst['placement']}, {worst['where']}")
    missing = sorted({row["placement"] for row in rows if row["verdict"] == "misses"})
    print(f"placements over 2 %: {len(missing)} of {len(placements)}" + (f" ({', '.join(missing)})" if missing else ""))


if __name__ == "__main__":
    main()
