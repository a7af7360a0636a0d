#!/usr/bin/env python3
# ============================================================================
# macro_power.py    Workload power of the macros and the logic
# ============================================================================

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    sys.exit(f"macro_power: {message}")


# ----------------------------------------------------------------------------
# Liberty view
# ----------------------------------------------------------------------------

def block_after(text, start):
    """Text between the brace that follows start and its closing brace."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    fail("unbalanced braces")


def table_mean(group, kind, path):
    match = re.search(rf"\b{kind}\s*\([^)]*\)\s*\{{[^}}]*values\s*\(\s*\"([^\"]*)\"", group)
    if not match:
        fail(f"{path}: clock pin without {kind}")
    values = [float(value) for value in match[1].split(",")]
    return sum(values) / len(values)


def read_view(path, name):
    """Energy per edge of each clock pin in J, and the leakage in W."""
    if not Path(path).is_file():
        fail(f"{path} is missing")
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)

    # Internal energy is read in the capacitance unit times the voltage
    # unit squared, as the timer reads it.
    cap = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volts = re.search(r"voltage_unit\s*:\s*\"?([\d.]+)\s*(m?V)", text)
    leak_unit = re.search(r"leakage_power_unit\s*:\s*\"?([\d.]+)\s*(\w+W)", text)
    if not (cap and volts and leak_unit):
        fail(f"{path}: no capacitance, voltage or leakage unit")
    farads = float(cap[1]) * {"ff": 1e-15, "pf": 1e-12}[cap[2].lower()]
    volt = float(volts[1]) * {"V": 1.0, "mV": 1e-3}[volts[2]]
    energy_unit = farads * volt * volt
    watt_unit = float(leak_unit[1]) * {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12}[leak_unit[2]]

    cell = re.search(rf"\bcell\s*\(\s*\"?{re.escape(name)}\"?\s*\)", text)
    if not cell:
        fail(f"{path}: no cell {name}")
    body = block_after(text, cell.end())

    leakage = re.search(r"\bcell_leakage_power\s*:\s*([-\d.eE+]+)", body)
    if not leakage:
        fail(f"{path}: {name} has no cell_leakage_power")

    energies = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
        group = block_after(body, pin.end())
        if not re.search(r"\bclock\s*:\s*true\b", group):
            continue
        rise = table_mean(group, "rise_power", path)
        fall = table_mean(group, "fall_power", path)
        energies[pin[1]] = (rise + fall) / 2 * energy_unit
    if not energies:
        fail(f"{path}: {name} has no clock pin with internal power")
    return energies, float(leakage[1]) * watt_unit


# ----------------------------------------------------------------------------
# Workload of a sign-off run
# ----------------------------------------------------------------------------

def read_bench(folder, clock_pins):
    """Clock edges per second on each pin, summed over the run's macros, and the logic power."""
    table = Path(folder) / "power" / "instances.tsv"
    activity = Path(folder) / "activity" / "activity.tcl"
    for path in (table, activity):
        if not path.is_file():
            fail(f"{path} is missing")

    densities = {}
    pattern = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{([-\d.eE+]+)\s')
    for line in activity.open():
        match = pattern.match(line)
        if match:
            densities[match[1].replace("\\", "")] = float(match[2])

    edges = dict.fromkeys(clock_pins, 0.0)
    macros = {}
    logic = 0.0
    with table.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            pins = [f"{row['instance']}.{pin}" for pin in clock_pins]
            if all(pin in densities for pin in pins):
                for pin, name in zip(clock_pins, pins):
                    edges[pin] += densities[name]
                macros[row["cell"]] = macros.get(row["cell"], 0) + 1
            else:
                logic += float(row["total_w"])
    if not macros:
        fail(f"{folder}: no instance has activity on {', '.join(clock_pins)}")
    return edges, macros, logic


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power of each macro and of the logic under the workload.")
    parser.add_argument("--limits", required=True, help="limits file of the configuration, for macro_mw")
    parser.add_argument("--macro", nargs=3, action="append", required=True, metavar=("NAME", "COUNT", "LIBERTY"),
                        help="macro of the layout, its count and its view")
    parser.add_argument("--bench", help="sign-off run folder of the same function and clocks")
    parser.add_argument("--edges", help="clock edges per second of one macro, as PIN=RATE,...")
    parser.add_argument("--logic-mw", type=float, help="logic power instead of the bench's")
    args = parser.parse_args()

    limits_path = Path(args.limits)
    if not limits_path.is_file():
        fail(f"{limits_path} is missing")
    allowances = tomllib.loads(limits_path.read_text()).get("power", {}).get("macro_mw", {})

    views = {}
    for name, count, liberty in args.macro:
        if name not in allowances:
            fail(f"{limits_path} gives no macro_mw for {name}")
        views[name] = (int(count), *read_view(liberty, name))
    clock_pins = sorted({pin for _, energies, _ in views.values() for pin in energies})

    # Same function, same accesses: the bench's clock edges are shared
    # evenly by the layout's macros, so each of two halves that replace
    # one bank gets half of that bank's edges.
    bench_logic = None
    if args.edges:
        rates = {}
        for item in args.edges.split(","):
            pin, _, rate = item.partition("=")
            rates[pin.strip()] = float(rate)
    elif args.bench:
        bench_edges, bench_macros, bench_logic = read_bench(args.bench, clock_pins)
        rates = {}
        for pin, total in bench_edges.items():
            sharers = sum(count for count, energies, _ in views.values() if pin in energies)
            rates[pin] = total / sharers
        print(f"bench      {args.bench}: " + ", ".join(f"{count} {cell}" for cell, count in bench_macros.items())
              + f", logic {bench_logic * 1e3:.2f} mW")
    else:
        fail("no clock edge rate: give --bench or --edges")

    if args.logic_mw is not None:
        logic = args.logic_mw * 1e-3
    elif bench_logic is not None:
        logic = bench_logic
    else:
        fail("no logic power: give --bench or --logic-mw")

    for name, (count, energies, leakage) in views.items():
        missing = [pin for pin in energies if pin not in rates]
        if missing:
            fail(f"no edge rate for {name} pin {', '.join(missing)}")
        clock = sum(energy * rates[pin] for pin, energy in energies.items())
        allowance = allowances[name] * 1e-3
        pins = ", ".join(f"{pin} {energy * 1e12:.3f} pJ at {rates[pin]:.4g}/s" for pin, energy in energies.items())
        print(f"macro      {name} x{count}: {pins}, clock {clock * 1e3:.3f} mW, "
              f"leakage {leakage * 1e3:.3f} mW, allowance {allowance * 1e3:.2f} mW")
        print(f"macro_w {name} {clock + leakage + allowance:.6e}")
    print(f"logic_w {logic:.6e}")


if __name__ == "__main__":
    main()
