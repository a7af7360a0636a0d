#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py    Power at TT by group against sign-off
# ============================================================================

import csv
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

UNITS = ["u_probe_queue", "u_assembly_sequencer", "u_fill_writer", "u_staging_buffer",
         "u_lane_rotator", "u_row_filter", "u_plane_accumulator", "u_normalizer",
         "u_output_queue", "u_reg_block"]
CLOCK_PORTS = {"port:clk", "port:aclk"}
BANK_PREFIX = "fakeregfile_"
TOLERANCE = 0.01


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_tsv(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as file:
        rows = list(csv.reader(file, delimiter="\t"))
    if not rows or rows[0][:len(columns)] != columns:
        fail(f"{path} does not start with the columns {' '.join(columns)}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(rows[0]):
            fail(f"{path} line {number} has {len(row)} fields")
    return [dict(zip(rows[0], row)) for row in rows[1:]]


def watts(row, column):
    try:
        return float(row[column])
    except ValueError:
        fail(f"no number in {column} of {row['instance']}")


def name_unit(name):
    head = name.split(".", 1)[0]
    return head if head in UNITS and "." in name else None


def vt_of(cell):
    if re.match(r"(FILLER|TAPCELL|DECAP)", cell):
        return "filler, tap"
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return match.group(1) if match else "bank view" if cell.startswith(BANK_PREFIX) else "other"


if len(sys.argv) != 4:
    fail("usage: power_breakdown.py INPUT_DIR BUILD_DIR LIMITS")
in_dir, build_dir = Path(sys.argv[1]), Path(sys.argv[2])

# Each macro's allowance beside its view, from the limits of the release
limits = tomllib.loads(Path(sys.argv[3]).read_text())
allowances_mw = limits.get("power", {}).get("macro_mw", {})

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

power_columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
reported = {row["instance"]: row for row in read_tsv(in_dir / "instances.tsv", power_columns)}
session = {row["instance"]: row for row in read_tsv(
    build_dir / "power_cells.tsv", power_columns + ["leakage_ss_w", "clock_pin_internal_w"])}
nets = read_tsv(build_dir / "power_nets.tsv", ["net", "driver", "loads"])

report_path = in_dir / "report.json"
if not report_path.is_file():
    fail(f"{report_path} is missing")
figures = json.loads(report_path.read_text()).get("figures", {})
if "power_mw" not in figures:
    fail(f"{report_path} has no figure power_mw")

if set(reported) != set(session):
    missing = sorted(set(reported) ^ set(session))
    fail(f"{len(missing)} instances differ between the sign-off table and the session, "
         f"such as {missing[0]}")

unannotated_path = build_dir / "power_unannotated.txt"
if not unannotated_path.is_file():
    fail(f"{unannotated_path} is missing")
unannotated = unannotated_path.read_text().split()

# ----------------------------------------------------------------------------
# Session against sign-off
# ----------------------------------------------------------------------------

# The clock pin share comes from the session, so the session must give the
# sign-off's register power before it is trusted.
registers = {name for name, row in session.items() if row["clock_pin_internal_w"] != "-"}
comparison = []
for label, names, column in [("all cells, total", reported, "total_w"),
                             ("registers, internal", registers, "internal_w")]:
    ours = sum(watts(session[name], column) for name in names)
    theirs = sum(watts(reported[name], column) for name in names)
    if abs(ours - theirs) > TOLERANCE * theirs:
        fail(f"the session gives {ours * 1e3:.3f} mW for {label}, sign-off {theirs * 1e3:.3f} mW")
    comparison.append(f"{label} {ours * 1e3:.3f} against {theirs * 1e3:.3f} mW")

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

driven = defaultdict(list)
fanin = defaultdict(list)
clock_nets = []
for net in nets:
    loads = [load for load in net["loads"].split() if not load.startswith("port:")]
    if net["driver"] in CLOCK_PORTS:
        clock_nets.append(loads)
    if net["driver"] == "-" or net["driver"].startswith("port:"):
        continue
    driven[net["driver"]].extend(loads)
    for load in loads:
        fanin[load].append(net["driver"])

banks = {name for name, row in reported.items() if row["cell"].startswith(BANK_PREFIX)}
sinks = registers | banks

# Clock network, from the clock ports to the register and bank clock pins
clock_cells = set()
pending = [load for loads in clock_nets for load in loads]
while pending:
    name = pending.pop()
    if name in sinks or name in clock_cells:
        continue
    clock_cells.add(name)
    pending.extend(driven[name])

strays = [name for name, row in reported.items()
          if (name.startswith("clkbuf") or row["cell"].startswith("ICG")) and name not in clock_cells]
if strays:
    fail(f"{len(strays)} tree buffers or clock gates are off the clock network, such as {strays[0]}")


# A gate goes to the unit of the registers and bank pins that its output
# reaches first, counted at the nearest level of the fanout, the majority
# if several. A gate that reaches none (an output port buffer) looks back
# for the nearest registers of its fanin in the same way.
def nearest_unit(start, step):
    seen = {start}
    level = [start]
    while level:
        votes = Counter()
        following = []
        for name in level:
            for other in step[name]:
                if other in seen:
                    continue
                seen.add(other)
                if other in sinks:
                    unit = name_unit(other)
                    if unit:
                        votes[unit] += 1
                else:
                    following.append(other)
        if votes:
            return max(votes, key=lambda unit: (votes[unit], -UNITS.index(unit)))
        level = following
    return None


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

bases = Counter()


def group_of(name, cell):
    if vt_of(cell) == "filler, tap":
        return "filler and tap", "filler and tap"
    if name in banks:
        return "(f) banks", "bank views"
    if name in clock_cells:
        return "(a) clock network", "clock network"
    if name in registers:
        return "(c) register data", "register data"
    if re.fullmatch(r"hold\d+", name):
        return "(e) hold cells", "hold cells"
    if name.startswith("spare_"):
        return "(d) combinational", "spare cells"
    if vt_of(cell) == "other":
        return None, None
    unit, basis = name_unit(name), "name"
    if not unit:
        unit, basis = nearest_unit(name, driven), "fanout"
    if not unit:
        unit, basis = nearest_unit(name, fanin), "fanin"
    bases[basis if unit else "none"] += 1
    return "(d) combinational", unit or "no unit"


rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
assignment = []
for name, row in reported.items():
    group, label = group_of(name, row["cell"])
    if group is None:
        fail(f"{name} ({row['cell']}) falls into no group")
    assignment.append((name, row["cell"], group, label))
    values = rows[(group, label)]
    values[0] += 1
    for index, column in enumerate(["internal_w", "switching_w", "leakage_w", "total_w"], 1):
        values[index] += watts(row, column)

clock_pin = sum(watts(session[name], "clock_pin_internal_w") for name in registers)
rows[("(b) register clock pins", "register clock pins")] = [len(registers), clock_pin, 0.0, 0.0, clock_pin]
data = rows[("(c) register data", "register data")]
data[1] -= clock_pin
data[4] -= clock_pin
allowance = 0.0
for name in banks:
    cell = reported[name]["cell"]
    if cell not in allowances_mw:
        fail(f"{sys.argv[3]} gives no allowance for {cell}")
    allowance += allowances_mw[cell] * 1e-3
rows[("(f) banks", "bank allowance")] = [len(banks), 0.0, 0.0, 0.0, allowance]

# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------

order = ["clock network", "register clock pins", "register data"] + UNITS + \
        ["no unit", "spare cells", "hold cells", "bank views", "bank allowance", "filler and tap"]
keys = sorted(rows, key=lambda key: order.index(key[1]))
total = sum(rows[key][4] for key in keys)
figure = figures["power_mw"] * 1e-3

print("Power at TT by group (mW)")
print(f"{'Group':<26} {'Row':<22} {'Cells':>7} {'Internal':>9} {'Switching':>9} "
      f"{'Leakage':>9} {'Total':>9} {'Share':>7}")
with (build_dir / "power_breakdown.tsv").open("w") as table:
    table.write("group\trow\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
    for key in keys:
        count, *power = rows[key]
        milliwatts = [value * 1e3 for value in power]
        print(f"{key[0]:<26} {key[1]:<22} {count:>7} {milliwatts[0]:>9.3f} {milliwatts[1]:>9.3f} "
              f"{milliwatts[2]:>9.3f} {milliwatts[3]:>9.3f} {100 * power[3] / total:>6.2f}%")
        table.write("\t".join([*key, str(count)] + [f"{value:.6f}" for value in milliwatts]) + "\n")

difference = total - figure
print(f"{'Sum of the groups':<57} {total * 1e3:>39.3f}")
print(f"{'Sign-off power_mw':<57} {figure * 1e3:>39.3f}")
print(f"{'Difference':<57} {difference * 1e3:>39.3f}  ({100 * difference / figure:+.3f} %)")
passed = abs(difference) < TOLERANCE * figure
print(f"Sum check {'passed' if passed else 'failed'}: the groups must come within "
      f"{100 * TOLERANCE:.0f} % of the sign-off figure.")
print()
print("The clock network's switching power includes the clock wires and the clock pin")
print("capacitance of every register and bank that it drives.")
print("A gate counts to the unit of the registers and bank pins that its output reaches")
print("first, the majority if several, or failing that to the unit of the nearest")
print("registers in its fanin. Port buffers and repair buffers follow the same rule.")
print("Gates placed by their own name {name}, by fanout {fanout}, by fanin {fanin}, "
      "in no unit {none}.".format(**{basis: bases[basis] for basis in ["name", "fanout", "fanin", "none"]}))
print(f"Pins without workload activity in the session: {len(unannotated)}")
print(f"Session against the sign-off table: {', '.join(comparison)}")

with (build_dir / "power_groups.tsv").open("w") as table:
    table.write("instance\tcell\tgroup\trow\n")
    for fields in assignment:
        table.write("\t".join(fields) + "\n")

# ----------------------------------------------------------------------------
# Leakage by threshold voltage
# ----------------------------------------------------------------------------

vt_order = ["R", "L", "SL", "bank view", "filler, tap"]
leakage = {vt: [0, 0.0, 0.0] for vt in vt_order}
for name, row in reported.items():
    values = leakage[vt_of(row["cell"])]
    values[0] += 1
    values[1] += watts(row, "leakage_w")
    values[2] += watts(session[name], "leakage_ss_w")

print()
print("Leakage by threshold voltage (mW)")
print(f"{'Vt':<12} {'Cells':>7} {'TT':>9} {'SS 100 C':>9}")
with (build_dir / "power_leakage.tsv").open("w") as table:
    table.write("vt\tcells\tleakage_tt_mw\tleakage_ss_mw\n")
    for vt in vt_order:
        count, typical, slow = leakage[vt]
        print(f"{vt:<12} {count:>7} {typical * 1e3:>9.3f} {slow * 1e3:>9.3f}")
        table.write(f"{vt}\t{count}\t{typical * 1e3:.6f}\t{slow * 1e3:.6f}\n")
    typical = sum(values[1] for values in leakage.values())
    slow = sum(values[2] for values in leakage.values())
    print(f"{'Total':<12} {sum(values[0] for values in leakage.values()):>7} "
          f"{typical * 1e3:>9.3f} {slow * 1e3:>9.3f}")
print("The banks have a typical view only, so their SS leakage is the typical one.")

if not passed:
    fail(f"the groups miss the sign-off figure by {100 * difference / figure:+.2f} %")
