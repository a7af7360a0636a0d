#!/usr/bin/env python3
# ============================================================================
# vt_slack.py    Cells by Vt and drive with room for slower cells
# ============================================================================

import csv
import gzip
import re
import sys
from bisect import bisect_right
from collections import defaultdict
from pathlib import Path

MARGIN_PS = 15.0
MODES = ["func", "shift"]
CELL_NAME = re.compile(r"^(.+?)x(p?\d+(?:p\d+)?f?)_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def fail(message):
    sys.exit(f"vt_slack: {message}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Only what the estimate needs is kept: each cell's area and the cell_rise
# and cell_fall tables of its arcs, keyed by (input, output, output edge).
def read_liberty(path, cells):
    opener = gzip.open if path.suffix == ".gz" else open
    templates = {}
    stack = []
    pending = ""
    units = {}
    with opener(path, "rt") as file:
        for line in file:
            text = (pending + line.strip()) if pending else line.strip()
            if text.startswith("/*") and "*/" not in text:
                pending = text + " "
                continue
            text = re.sub(r"/\*.*?\*/", "", text).strip()
            if re.search(r"\{\s*\\$", text):
                text = text.rstrip("\\").strip()
            if text.endswith("\\") or text.count("(") > text.count(")"):
                pending = text.rstrip("\\") + " "
                continue
            pending = ""
            unit = re.match(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
            if unit:
                units["capacitance"] = unit.group(1).lower()
            unit = re.match(r'time_unit\s*:\s*"1(\w+)"', text)
            if unit:
                units["time"] = unit.group(1).lower()
            group = re.match(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$', text)
            if group:
                kind, name = group.groups()
                stack.append({"kind": kind, "name": name})
                if kind == "cell":
                    cells[name] = {"name": name, "file": path, "area": 0.0, "arcs": defaultdict(list)}
                continue
            if text == "}":
                closed = stack.pop()
                if closed["kind"] == "lu_table_template":
                    templates[closed["name"]] = closed
                elif closed["kind"] in ("cell_rise", "cell_fall"):
                    timing, pin = stack[-1], stack[-2]
                    cell = cells[next(group for group in reversed(stack) if group["kind"] == "cell")["name"]]
                    if timing.get("timing_type", "combinational") in ("combinational", "rising_edge",
                                                                      "falling_edge"):
                        table = finish_table(closed, templates.get(closed["name"], {}), path)
                        edge = "rise" if closed["kind"] == "cell_rise" else "fall"
                        key = (timing["related_pin"], pin["name"], edge)
                        cell["arcs"][key].append((timing.get("timing_sense", ""),
                                                  timing.get("timing_type", "combinational"), table))
                continue
            simple = re.match(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;$', text)
            if simple and stack:
                stack[-1][simple.group(1)] = simple.group(2)
                if simple.group(1) == "area" and stack[-1]["kind"] == "cell":
                    cells[stack[-1]["name"]]["area"] = float(simple.group(2))
                continue
            complex_value = re.match(r"(index_1|index_2|values)\s*\((.*)\)\s*;?$", text)
            if complex_value and stack:
                numbers = re.findall(r"[-+0-9.eE]+", complex_value.group(2).replace('"', " "))
                stack[-1][complex_value.group(1)] = [float(number) for number in numbers]
    if stack:
        fail(f"{path} ends inside a group")
    # The session writes slews in ps and loads in fF.
    if any(CELL_NAME.match(name) and cells[name].get("file") == path for name in cells) \
            and units != {"time": "ps", "capacitance": "ff"}:
        fail(f"{path} is in units {units}, not ps and fF")


def finish_table(table, template, path):
    variables = [template.get("variable_1"), template.get("variable_2")]
    first = table.get("index_1", template.get("index_1"))
    second = table.get("index_2", template.get("index_2"))
    values = table.get("values")
    if not first or not second or not values or len(values) != len(first) * len(second):
        return None
    rows = [values[index * len(second):(index + 1) * len(second)] for index in range(len(first))]
    if variables == ["input_net_transition", "total_output_net_capacitance"]:
        return first, second, rows
    if variables == ["total_output_net_capacitance", "input_net_transition"]:
        return second, first, [list(column) for column in zip(*rows)]
    return None


# Bilinear in slew and load, extended along the outer segments beyond the
# table, as the timer does
def lookup(table, slew, load):
    slews, loads, rows = table

    def segment(axis, value):
        index = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, x = segment(slews, slew)
    column, y = segment(loads, load)
    return ((1 - x) * (1 - y) * rows[row][column] + x * (1 - y) * rows[row + 1][column]
            + (1 - x) * y * rows[row][column + 1] + x * y * rows[row + 1][column + 1])


def arc_delay(cell, key, slew_rise, slew_fall, load):
    delays = []
    for sense, timing_type, table in cell["arcs"].get(key, []):
        if table is None:
            fail(f"a delay table of {cell['name']} {' '.join(key)} is not over slew and load")
        edge = key[2]
        if timing_type == "rising_edge":
            slews = [slew_rise]
        elif timing_type == "falling_edge":
            slews = [slew_fall]
        elif sense == "positive_unate":
            slews = [slew_rise if edge == "rise" else slew_fall]
        elif sense == "negative_unate":
            slews = [slew_fall if edge == "rise" else slew_rise]
        else:
            slews = [slew_rise, slew_fall]
        delays.extend(lookup(table, slew, load) for slew in slews)
    return max(delays) if delays else None


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if len(sys.argv) != 2:
    fail("usage: vt_slack.py BUILD_DIR")
build_dir = Path(sys.argv[1])

listing = build_dir / "vt_slack_libraries.txt"
if not listing.is_file():
    fail(f"{listing} is missing")
library = {}
for name in listing.read_text().split():
    if not Path(name).is_file():
        fail(f"{name} is missing")
    read_liberty(Path(name), library)

modes = {}
columns = ["instance", "cell", "clock_cell", "slack_ps", "arc_from", "arc_to", "arc_edge",
           "arc_delay_ps", "slew_rise_ps", "slew_fall_ps", "load_ff"]
for mode in MODES:
    path = build_dir / f"vt_slack_{mode}.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as file:
        rows = list(csv.reader(file, delimiter="\t"))
    if not rows or rows[0] != columns:
        fail(f"{path} does not start with the columns {' '.join(columns)}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            fail(f"{path} line {number} has {len(row)} fields")
    modes[mode] = {row[0]: dict(zip(columns, row)) for row in rows[1:]}
if set(modes["func"]) != set(modes["shift"]):
    fail("the two modes list different cells")

# ----------------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------------

# Drive strengths of each function and Vt, for the next smaller drive
def drive_value(drive):
    return float(drive.rstrip("f").replace("p", "."))


drives = defaultdict(list)
for name in library:
    match = CELL_NAME.match(name)
    if match:
        function, drive, vt = match.groups()
        drives[(function, vt)].append((drive_value(drive), name))


def smaller_drive(cell):
    function, drive, vt = CELL_NAME.match(cell).groups()
    smaller = [entry for entry in drives[(function, vt)] if entry[0] < drive_value(drive)]
    return max(smaller)[1] if smaller else None


# The added delay is the cell's own worst arc delay scaled by the ratio of
# the two Liberty cells at the arc's slew and load.
def added_delay(row, target):
    if target not in library:
        return None
    key = (row["arc_from"], row["arc_to"], row["arc_edge"])
    point = [float(row[column]) for column in ["slew_rise_ps", "slew_fall_ps", "load_ff"]]
    own = arc_delay(library[row["cell"]], key, *point)
    other = arc_delay(library[target], key, *point)
    if own is None:
        fail(f"{row['cell']} has no Liberty arc {' '.join(key)} ({row['instance']})")
    if other is None or own <= 0:
        return None
    return float(row["arc_delay_ps"]) * (other / own - 1)


def excluded(name, cell, clock_cell):
    return (re.match(r"(FILLER|TAPCELL|DECAP|TIEHI|TIELO)", cell) or name.startswith("spare_")
            or clock_cell == "1")


def arc_delay_of(row):
    return -1.0 if row["arc_delay_ps"] == "-" else float(row["arc_delay_ps"])


# A cell on a net that one mode holds constant has its arcs from the other.
standard = []
results = []
unconstrained = 0
for name, row in modes["func"].items():
    match = CELL_NAME.match(row["cell"])
    if not match:
        fail(f"{name} has the cell {row['cell']}, which has no Vt and drive in its name")
    standard.append(row["cell"])
    rows = [modes[mode][name] for mode in MODES]
    if excluded(name, row["cell"], max(other["clock_cell"] for other in rows)):
        continue
    slacks = [float(other["slack_ps"]) if other["slack_ps"] != "-" else float("inf") for other in rows]
    slack = min(slacks)
    unconstrained += slack == float("inf")
    arc = max(rows, key=arc_delay_of)
    if arc["arc_delay_ps"] == "-":
        fail(f"{name} has no arc from an input to an output")
    function, drive, vt = match.groups()
    swaps = {"SL": row["cell"][:-2] + "L", "L": row["cell"][:-1] + "R", "R": None}
    changes = {"vt": swaps[vt], "drive": smaller_drive(row["cell"])}
    added = {kind: added_delay(arc, target) if target else None for kind, target in changes.items()}
    fits = {kind: None if value is None else slack - value >= MARGIN_PS for kind, value in added.items()}
    results.append((name, row["cell"], vt, "x" + drive, slacks, slack, arc_delay_of(arc),
                    changes, added, fits))

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

with (build_dir / "vt_slack.tsv").open("w") as table:
    table.write("instance\tcell\tvt\tdrive\tslack_func_ps\tslack_shift_ps\tarc_delay_ps\t"
                "vt_target\tvt_added_ps\tvt_fits\tdrive_target\tdrive_added_ps\tdrive_fits\n")
    for name, cell, vt, drive, slacks, slack, delay, changes, added, fits in results:
        fields = [name, cell, VT_NAMES[vt], drive] + [f"{value:.1f}" for value in slacks] + [f"{delay:.1f}"]
        for kind in ["vt", "drive"]:
            fields += [changes[kind] or "-", "-" if added[kind] is None else f"{added[kind]:.1f}",
                       "-" if fits[kind] is None else "yes" if fits[kind] else "no"]
        table.write("\t".join(fields) + "\n")

summary = defaultdict(lambda: [0, float("inf"), 0, 0, 0, 0])
for name, cell, vt, drive, slacks, slack, delay, changes, added, fits in results:
    for key in [(vt, drive), (vt, "all")]:
        counts = summary[key]
        counts[0] += 1
        counts[1] = min(counts[1], slack)
        counts[2] += fits["vt"] is not None
        counts[3] += bool(fits["vt"])
        counts[4] += fits["drive"] is not None
        counts[5] += bool(fits["drive"])

print(f"Cells at SS that keep {MARGIN_PS:.0f} ps of setup slack in both modes after one change")
print(f"{'Vt':<5} {'Drive':<7} {'Cells':>6} {'Worst slack':>11} {'Slower Vt':>9} {'Fits':>6} "
      f"{'Smaller drive':>13} {'Fits':>6}")
for vt in ["SL", "L", "R"]:
    keys = sorted((key for key in summary if key[0] == vt and key[1] != "all"),
                  key=lambda key: drive_value(key[1][1:]))
    for key in keys + ([(vt, "all")] if keys else []):
        count, worst, vt_cases, vt_fits, drive_cases, drive_fits = summary[key]
        print(f"{VT_NAMES[vt]:<5} {key[1]:<7} {count:>6} {worst:>11.1f} {vt_cases:>9} {vt_fits:>6} "
              f"{drive_cases:>13} {drive_fits:>6}")
print()
print("Slower Vt is SLVT to LVT for SLVT cells and LVT to RVT for LVT cells. Smaller drive is")
print("the next smaller drive of the same function and Vt. The cases count the cells that have")
print("such a Liberty cell and arc, and Fits those whose worst slack of the two modes, less the")
print("added delay, stays at 15 ps or more. Each cell is judged alone: the estimate ignores the")
print("sum of several changes along one path, and the change of input capacitance seen by the")
print("driver of a downsized cell.")
print(f"Cells without a constrained path in either mode, counted as fitting: {unconstrained}")

slvt = [cell for cell in standard if CELL_NAME.match(cell).group(3) == "SL"]
print(f"SLVT share of the placed standard cells (no filler or tap): {len(slvt)} of {len(standard)} "
      f"cells ({100 * len(slvt) / len(standard):.1f} %)")
