#!/usr/bin/env python3
# ============================================================================
# compare.py    Table of the macro arrangements of the derivative
# ============================================================================

# Reads, for each layout folder given, the placement stage's log and DEF
# (setup WNS and TNS at SS with ideal clocks, hold WNS, the global route's
# overflow and wire length, the read data wires, the sequencer's distances
# to the macros' pin edges and to the row filter), the clock tree stage's
# log (setup and hold after repair, hold buffers, skew at SS), the read path
# logs (worst path through a macro's read data at placement and after the
# tree, mean distance from a pin edge down to the lane array) and the drop
# estimate's summary under the given folder. A figure that a file does not
# hold stops the script.

import re
import statistics
import sys
from pathlib import Path


def need(pattern, text, what, folder, flags=re.M):
    match = re.search(pattern, text, flags)
    if not match:
        sys.exit(f"compare: no {what} in {folder}")
    return match


def read_def(path):
    text = Path(path).read_text()
    units = int(need(r"UNITS DISTANCE MICRONS (\d+)", text, "units", path).group(1))
    cells = {}
    section = need(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, "components", path, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    regions = {}
    for match in re.finditer(r"^\s*- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M):
        regions[match.group(1)] = tuple(int(v) / units for v in match.groups()[1:])
    return cells, regions


BANK_WIDTH, BANK_HEIGHT = 8.36, 28.0


def figures(folder):
    folder = Path(folder)
    log = (folder / "place.log").read_text()
    floorplan = (folder / "floorplan.log").read_text()
    row = {"arrangement": need(r"^Arrangement\s+(\S+),", floorplan, "arrangement", folder).group(1)}
    row["wns"] = float(need(r"^worst slack max (\S+)", log, "setup WNS", folder).group(1))
    row["tns"] = float(need(r"^tns max (\S+)", log, "setup TNS", folder).group(1))
    row["hold"] = float(need(r"^worst slack min (\S+)", log, "hold WNS", folder).group(1))
    total = need(r"^Total\s+\d+\s+\d+\s+\S+%\s+(\d+) /\s+(\d+) /\s+(\d+)", log, "route total", folder)
    row["overflow"] = int(total.group(3))
    row["wire_um"] = int(need(r"GRT-0018\] Total wirelength: (\d+) um", log, "wire length", folder).group(1))
    read = need(r"^Read data wires\s+(\d+), mean (\S+) um, longest (\S+) um", log, "read data wires", folder)
    row["read_mean"] = float(read.group(2))
    row["read_longest"] = float(read.group(3))

    tree = (folder / "clock_tree.log").read_text()
    row["tree_wns"] = float(re.findall(r"^worst slack max (\S+)", tree, re.M)[-1])
    row["tree_tns"] = float(need(r"^tns max (\S+)", tree, "setup TNS after the tree", folder).group(1))
    row["tree_hold"] = float(re.findall(r"^worst slack min (\S+)", tree, re.M)[-1])
    row["hold_cells"] = int(need(r"^Hold buffers\s+(\d+)", tree, "hold buffers", folder).group(1))
    row["skew"] = float(need(r"^clk\s+slow\s+\S+\s+\S+\s+\S+\s+(\S+)", tree, "clk skew", folder).group(1))

    cells, regions = read_def(folder / "place.def")
    sequencer = [(x, y) for name, (master, x, y, orient) in cells.items()
                 if name.startswith("u_assembly_sequencer.") and master.startswith(("DFF", "SDF"))]
    if not sequencer:
        sys.exit(f"compare: no sequencer registers in {folder}")
    edges = []
    for name, (master, x, y, orient) in cells.items():
        if master.startswith("fakeregfile"):
            pin_x = x + BANK_WIDTH if orient in ("FN", "S") else x
            edges.append((pin_x, y + BANK_HEIGHT / 2))
    if len(edges) != 20:
        sys.exit(f"compare: {len(edges)} macros in {folder}")
    row["seq_bank"] = statistics.mean(abs(sx - ex) + abs(sy - ey) for sx, sy in sequencer for ex, ey in edges)
    box = regions.get("u_row_filter_region")
    if box is None:
        sys.exit(f"compare: no row filter region in {folder}")
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    row["seq_filter"] = statistics.mean(abs(sx - centre[0]) + abs(sy - centre[1]) for sx, sy in sequencer)

    for stage in ("place", "clock_tree"):
        text = (folder / f"read_path_{stage}.log").read_text()
        summary = need(r"^Read summary\s+20 macros, worst slack (\S+) ps, mean slack \S+ ps, mean distance (\S+) um",
                       text, f"read path summary of {stage}", folder)
        row[f"read_{stage}"] = float(summary.group(1))
        row["read_down"] = float(summary.group(2))
    summary = (IR_DIR / folder.name / "ir_summary.txt").read_text()
    for rail in ("VDD", "VSS"):
        row[rail] = float(need(rf"^{rail}\s+\d+\s+\S+\s+(\S+)", summary, f"{rail} drop", folder).group(1))
    return row


def main():
    global IR_DIR
    if len(sys.argv) < 3:
        sys.exit("compare: give the drop estimate folder and the layout folders")
    IR_DIR = Path(sys.argv[1])
    rows = [figures(folder) for folder in sys.argv[2:]]
    if not rows:
        sys.exit("compare: no folders given")
    print("Placement, ideal clocks, and global route")
    print(f"{'Arrangement':12s} {'WNS ps':>7s} {'TNS ps':>8s} {'Hold ps':>8s} {'Overflow':>8s} {'Wire um':>8s} "
          f"{'Read mean':>9s} {'Read max':>8s} {'Seq-bank':>8s} {'Seq-filter':>10s}")
    for row in rows:
        print(f"{row['arrangement']:12s} {row['wns']:7.1f} {row['tns']:8.1f} {row['hold']:8.1f} {row['overflow']:8d} "
              f"{row['wire_um']:8d} {row['read_mean']:9.1f} {row['read_longest']:8.1f} {row['seq_bank']:8.1f} "
              f"{row['seq_filter']:10.1f}")
    print()
    print("Clock tree, propagated clocks after repair")
    print(f"{'Arrangement':12s} {'WNS ps':>7s} {'TNS ps':>8s} {'Hold ps':>8s} {'Hold cells':>10s} {'Skew ps':>8s}")
    for row in rows:
        print(f"{row['arrangement']:12s} {row['tree_wns']:7.1f} {row['tree_tns']:8.1f} {row['tree_hold']:8.1f} "
              f"{row['hold_cells']:10d} {row['skew']:8.1f}")
    print()
    print("Read paths through the macros at SS, and the drop estimate")
    print(f"{'Arrangement':12s} {'Place ps':>8s} {'Tree ps':>8s} {'Down um':>8s} {'VDD %':>6s} {'VSS %':>6s}")
    for row in rows:
        print(f"{row['arrangement']:12s} {row['read_place']:8.1f} {row['read_clock_tree']:8.1f} {row['read_down']:8.1f} "
              f"{row['VDD']:6.2f} {row['VSS']:6.2f}")


if __name__ == "__main__":
    main()
