#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py    Functional netlist of a change made on a routed database
# ============================================================================
#
# A change made as an ECO leaves the layout with the logic of the release it
# started from, except in the cones that the change patched. This script
# writes that logic as a netlist: the start release's synthesized netlist,
# with the cones of the patched endpoints taken from the new release's
# synthesized netlist and the gates that only fed the old cones swept. Every
# other endpoint keeps the start release's gates, so the netlist has the
# form that the layout carries, and its equality with the new RTL is left to
# the sign-off RTL check.
#
# Endpoints that changed their function between the two netlists must all be
# patched; the comparison is that of flow/eco_cones.py, whose functions this
# script reuses.

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);[ \t]*\n?", re.M | re.S)
PLAIN = re.compile(r"^[A-Za-z_]\w*$")


def net_text(netlist, name):
    if name in netlist.inputs or name in netlist.outputs or PLAIN.match(name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the start release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new release")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", nargs="+", required=True, help="endpoints whose cones are taken from --new")
    parser.add_argument("--keep", nargs="*", default=[], help="new cells to add though nothing reads them")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, functions = eco_cones.read_liberty(args.liberty)
    old = eco_cones.Netlist(args.old, directions, functions)
    new = eco_cones.Netlist(args.new, directions, functions)
    sys.setrecursionlimit(100000)
    old_points = eco_cones.endpoints(old)
    new_points = eco_cones.endpoints(new)

    # Every endpoint whose function changed must be patched, and every
    # patched one must exist in both.
    old_sig, new_sig, old_val, new_val = {}, {}, {}, {}
    faults = []
    for point in sorted(set(old_points) | set(new_points)):
        if point not in old_points or point not in new_points:
            faults.append(f"endpoint {point} is in one netlist only")
            continue
        if point in args.patch:
            continue
        if eco_cones.signature(old, old_points[point], old_sig) == \
                eco_cones.signature(new, new_points[point], new_sig):
            continue
        if eco_cones.evaluate(old, old_points[point], old_val) != \
                eco_cones.evaluate(new, new_points[point], new_val):
            faults.append(f"endpoint {point} changed its function but is not patched")
    for point in args.patch:
        if point not in new_points or point not in old_points:
            faults.append(f"patched endpoint {point} is missing from a netlist")
    if faults:
        for fault in faults:
            print("eco_netlist: " + fault)
        raise SystemExit(f"eco_netlist: {len(faults)} fault{'' if len(faults) == 1 else 's'}; no netlist written")

    # Registers of the start netlist by name without the synthesis suffix
    old_registers = {}
    for name in old.cells:
        if old.sequential(name):
            old_registers[eco_cones.register_base(name)] = name

    def old_net(edge):
        kind, rest = edge.split(":", 1)
        if kind == "port":
            if rest not in old.inputs:
                raise SystemExit(f"eco_netlist: no input {rest} in the start netlist")
            return rest
        register, pin = rest.rsplit(":", 1)
        cell = old_registers.get(register)
        if cell is None or pin not in old.cells[cell][1]:
            raise SystemExit(f"eco_netlist: no register pin {register}/{pin} in the start netlist")
        return old.cells[cell][1][pin]

    # New gates: the patched cones and the kept cells
    cells, seen = set(), set()
    eco_cones.collect_cone(new, [new_points[p] for p in args.patch], cells, seen)
    kept = [name for name in new.cells
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.keep) and name not in old.cells]
    cells.update(kept)
    seen.update(net for name in kept for net in new.cells[name][1].values())

    def reference(net):
        edge = eco_cones.boundary(new, net)
        if edge is not None:
            return net_text(old, old_net(edge))
        return args.prefix + "net_" + net.strip("_").replace(".", "_").replace("[", "_").replace("]", "_")

    def cell_name(name):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.keep):
            return name
        return args.prefix + name.strip("_").replace(".", "_")

    def instance_name(name):
        return name if PLAIN.match(name) else "\\" + name + " "

    # Old gates that fed only the replaced pins
    targets = {}
    for point in args.patch:
        register, pin = point.rsplit("/", 1)
        targets[old_registers[register]] = (pin, reference(new_points[point]))
    loads = defaultdict(set)
    for net, pins in old.loads.items():
        for cell, pin in pins:
            if not (cell in targets and targets[cell][0] == pin):
                loads[net].add((cell, pin))
    removed = set()
    stack = [old.cells[cell][1][pin] for cell, (pin, _) in targets.items()]
    while stack:
        net = stack.pop()
        if net in old.outputs or loads[net] or net not in old.driver:
            continue
        cell, _ = old.driver[net]
        if cell in removed or old.sequential(cell):
            continue
        outputs = [n for p, n in old.cells[cell][1].items() if n not in old.inputs and old.driver.get(n) == (cell, p)]
        if any(loads[n] or n in old.outputs for n in outputs):
            continue
        removed.add(cell)
        for pin, input_net in old.input_pins(cell).items():
            loads[input_net].discard((cell, pin))
            stack.append(input_net)

    # Write the start netlist with the replaced pins, without the swept
    # gates, and with the new gates and their nets at the end.
    text = open(args.old).read()
    pieces, position, edited = [], 0, set()
    for match in INSTANCE.finditer(text):
        master, raw, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        name = raw.lstrip("\\")
        if name in removed:
            pieces.append(text[position:match.start()])
            position = match.end()
        elif name in targets:
            pin, net = targets[name]
            pattern = re.compile(r"(\.%s\s*\(\s*)(\\\S+\s|[^()\s]+)(\s*\))" % re.escape(pin))
            new_body, count = pattern.subn(lambda m: m.group(1) + net + m.group(3), body)
            if count != 1:
                raise SystemExit(f"eco_netlist: pin {pin} of {name} not found once")
            pieces.append(text[position:match.start()])
            pieces.append(match.group(0).replace(body, new_body))
            position = match.end()
            edited.add(name)
    pieces.append(text[position:])
    result = "".join(pieces)
    if edited != set(targets):
        raise SystemExit("eco_netlist: not every patched register was found in the text")

    inside = sorted(net for net in seen if eco_cones.boundary(new, net) is None)
    wires = "".join(f"  wire {reference(net)};\n" for net in inside)
    gates = []
    for name in sorted(cells):
        master, pins = new.cells[name]
        body = ",\n".join(f"    .{pin}({reference(net)})" for pin, net in sorted(pins.items()))
        gates.append(f"  {master} {instance_name(cell_name(name))} (\n{body}\n  );\n")
    last_wire = max(m.end() for m in re.finditer(r"^\s*wire\b[^;]*;[ \t]*\n", result, re.M))
    end = result.rindex("endmodule")
    result = result[:last_wire] + wires + result[last_wire:end] + "".join(gates) + result[end:]

    header = ("/* Generated by flow/eco_netlist.py: the start release's synthesized netlist with the "
              "patched cones of the new release's; do not edit. */\n")
    with open(args.out, "w") as out:
        out.write(header + result)

    masters = defaultdict(int)
    for name in cells:
        masters[new.cells[name][0]] += 1
    with open(args.report, "w") as out:
        out.write("Functional netlist of the change\n\n")
        out.write(f"Start netlist               {args.old}\n")
        out.write(f"New netlist                 {args.new}\n")
        out.write(f"Endpoints compared          {len(new_points)}\n")
        out.write(f"Patched endpoints           {len(args.patch)}\n")
        out.write(f"Gates added                 {len(cells)}\n")
        out.write(f"Gates swept                 {len(removed)}\n")
        out.write(f"Nets added                  {len(inside)}\n\n")
        out.write("Gates added by cell\n")
        for master, count in sorted(masters.items()):
            out.write(f"    {master:28s} {count}\n")
    print(open(args.report).read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
