#!/usr/bin/env python3
# ============================================================================
# spare_report.py    Spare cells of the final layout by cluster
# ============================================================================

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict

REQUIRED_UNITS = ["u_row_filter", "u_plane_accumulator", "u_normalizer", "u_output_queue",
                  "u_assembly_sequencer", "u_reg_block"]
CLUSTER_MIX = Counter({
    "INVx2": 2, "INVx4": 1, "BUFx2": 2, "BUFx4": 1, "NAND2x1": 3, "NOR2x1": 3,
    "AOI21x1": 2, "OAI21x1": 2, "AOI22x1": 1, "OAI22x1": 1, "XOR2x1": 1, "XNOR2x1": 1,
    "AO22x1": 2, "DFFHQNx1": 2, "TIEHIx1": 1, "TIELOx1": 2,
})
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN"}


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    units = 1000
    cells = {}
    regions = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif re.match(r"(COMPONENTS|REGIONS|NETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
                current = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    cells[name] = (match.group(2), int(match.group(4)) / units, int(match.group(5)) / units)
            elif section == "REGIONS":
                match = re.match(r"\s*- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if match:
                    regions[match.group(1)] = tuple(int(v) / units for v in match.groups()[1:])
            elif section == "NETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                    nets[current] = []
                if line.lstrip().startswith("+"):
                    current = None
                if current is not None:
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        nets[current].append((inst.replace("\\", ""), pin))
                if line.rstrip().endswith(";"):
                    current = None
    return cells, regions, nets


def cell_type(master):
    return master.split("_ASAP7")[0]


def distance_to_box(x, y, box):
    x_low, y_low, x_high, y_high = box
    dx = max(x_low - x, 0.0, x - x_high)
    dy = max(y_low - y, 0.0, y - y_high)
    return (dx * dx + dy * dy) ** 0.5


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reach", type=float, default=15.0, help="most distance from a unit to a cluster, um")
    parser.add_argument("--partner", type=float, default=5.0, help="most distance between revision tie cells, um")
    parser.add_argument("--covered", type=float, default=75.0,
                        help="least share of a unit's registers within reach of a cluster, percent")
    parser.add_argument("--share", type=float, nargs=2, default=[0.8, 1.5], help="spare share of cells, percent")
    parser.add_argument("--used", help="spares that a change wired in, one per line: name, cell, x, y, output net")
    parser.add_argument("--revision", help="the ID revision that the tie cells must give, such as 0x0102")
    parser.add_argument("--read-ends", help="registers that the read logic feeds, such as u_reg_block.rdata_q; "
                        "without it a tie cell may drive only gates of the 1.1 change (eco11_)")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    cells, regions, nets = read_def(args.def_file)
    faults = []
    lines = []
    used = {}
    if args.used:
        with open(args.used) as handle:
            for line in handle:
                if line.strip():
                    fields = line.split()
                    used[fields[0]] = fields[4]

    logic = {name: cell for name, cell in cells.items()
             if not cell[0].startswith(("FILLER", "TAPCELL", "fakeregfile"))}
    spares = {name: cell for name, cell in logic.items() if name.startswith("spare_")}
    clusters = defaultdict(dict)
    for name, cell in spares.items():
        match = re.match(r"spare_(\w+?)_(\d\d|tie)$", name)
        if not match:
            faults.append(f"spare {name} belongs to no cluster")
            continue
        clusters[match.group(1)][name] = cell

    share = 100.0 * len(spares) / len(logic)
    lines.append(f"Spare cells        {len(spares)} of {len(logic)} placed cells ({share:.2f} %)")
    lines.append(f"Clusters           {len(clusters)}")
    if not args.share[0] <= share <= args.share[1]:
        faults.append(f"spare share {share:.2f} % is outside {args.share[0]} to {args.share[1]} %")

    # Mix by cluster
    types = sorted(CLUSTER_MIX)
    lines.append("")
    lines.append(f"{'cluster':20s} {'x':>7s} {'y':>7s} " + " ".join(f"{t:>8s}" for t in types))
    centres = {}
    for name in sorted(clusters):
        members = clusters[name]
        counts = Counter(cell_type(cell[0]) for cell in members.values())
        x = statistics.mean(cell[1] for cell in members.values())
        y = statistics.mean(cell[2] for cell in members.values())
        centres[name] = (x, y)
        lines.append(f"{name:20s} {x:7.1f} {y:7.1f} " + " ".join(f"{counts[t]:8d}" for t in types))
        if counts != CLUSTER_MIX:
            faults.append(f"cluster {name} holds {dict(counts - CLUSTER_MIX) or ''} over and "
                          f"{dict(CLUSTER_MIX - counts) or ''} short of its mix")
        spread = max(abs(cell[1] - x) + abs(cell[2] - y) for cell in members.values())
        if spread > args.reach:
            faults.append(f"cluster {name} spreads {spread:.1f} um from its centre")

    # Connections: inputs on a tie cell's net, outputs open
    driver_of = {}
    pins_of = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[inst].append((pin, net))
            if pin in OUTPUT_PINS:
                driver_of[net] = inst
    for name in used:
        if name not in spares:
            faults.append(f"used spare {name} is not in the layout")
    for name in spares:
        if name in used:
            outputs = [net for pin, net in pins_of.get(name, []) if pin in OUTPUT_PINS]
            if outputs != [used[name]] or len(nets.get(used[name], [])) < 2:
                faults.append(f"used spare {name} drives {outputs or 'nothing'}, not {used[name]} with a load")
            for pin, net in pins_of.get(name, []):
                if pin not in OUTPUT_PINS and cells.get(driver_of.get(net, ""), ("",))[0].startswith("TIE"):
                    faults.append(f"used spare {name} pin {pin} is still tied")
            continue
        for pin, net in pins_of.get(name, []):
            if pin in OUTPUT_PINS:
                if not name.endswith("_tie"):
                    faults.append(f"spare {name} drives net {net}")
            elif not cells.get(driver_of.get(net, ""), ("",))[0].startswith("TIELO"):
                faults.append(f"spare {name} pin {pin} is on net {net}, not on a tie-low cell")
        if not name.endswith("_tie") and not cell_type(spares[name][0]).startswith("TIE"):
            inputs = [pin for pin, net in pins_of.get(name, []) if pin not in OUTPUT_PINS]
            if not inputs:
                faults.append(f"spare {name} has no tied input")

    # Spares used by a change, and what remains
    if args.used:
        lines.append("")
        lines.append(f"Spares used        {len(used)} of {len(spares)}")
        lines.append(f"{'cluster':20s} {'used':>5s} {'left':>5s}  used cells")
        for name in sorted(clusters):
            members = clusters[name]
            taken = sorted(cell_type(members[m][0]) for m in members if m in used)
            lines.append(f"{name:20s} {len(taken):5d} {len(members) - len(taken):5d}  "
                         + (", ".join(f"{c} {n}" for c, n in sorted(Counter(taken).items())) or "none"))

    # Nearest cluster to each unit
    lines.append("")
    lines.append(f"{'unit':24s} {'registers':>9s} {'nearest cluster':>20s} {'um':>6s} {'within reach':>12s}")
    registers = defaultdict(list)
    for name, cell in logic.items():
        match = re.match(r"(u_\w+)\.", name)
        if match and cell_type(cell[0]).startswith(("SDF", "DFF")):
            registers[match.group(1)].append(cell)
    for unit in sorted(registers):
        region = regions.get(unit + "_region")
        reach = [min((((cell[1] - x) ** 2 + (cell[2] - y) ** 2) ** 0.5 for x, y in centres.values()),
                     default=float("inf")) for cell in registers[unit]]
        share = 100.0 * sum(d <= args.reach for d in reach) / len(reach)
        if region:
            distance = {c: distance_to_box(x, y, region) for c, (x, y) in centres.items()}
        else:
            ux = statistics.median(cell[1] for cell in registers[unit])
            uy = statistics.median(cell[2] for cell in registers[unit])
            distance = {c: ((x - ux) ** 2 + (y - uy) ** 2) ** 0.5 for c, (x, y) in centres.items()}
        if not distance:
            faults.append(f"no cluster for {unit}")
            continue
        nearest = min(distance, key=distance.get)
        lines.append(f"{unit:24s} {len(reach):9d} {nearest:>20s} {distance[nearest]:6.1f} {share:11.1f}%")
        if unit not in REQUIRED_UNITS:
            continue
        if region and distance[nearest] > 0.0:
            faults.append(f"{unit} has no cluster inside its region (nearest {distance[nearest]:.1f} um)")
        if not region and share < args.covered:
            faults.append(f"{unit} has {share:.1f} % of its registers within {args.reach} um of a cluster")
    for unit in REQUIRED_UNITS:
        if unit not in registers:
            faults.append(f"unit {unit} has no registers in the layout")

    # Flops outside the scan chains are spares only
    for name, cell in logic.items():
        if cell_type(cell[0]).startswith("DFF") and not name.startswith("spare_"):
            faults.append(f"flop {name} is neither a scan flop nor a spare")

    # Revision bits: the two tie cells of a bit, one driving the read logic
    # and the other open beside it
    def in_read_logic(gate):
        if not args.read_ends:
            return gate.startswith("eco11_")
        seen = set()
        front = [gate]
        for _ in range(8):
            following = []
            for name in front:
                if name.startswith(args.read_ends):
                    return True
                if name in seen or cell_type(logic.get(name, ("",))[0]).startswith("DFF"):
                    continue
                seen.add(name)
                for pin, net in pins_of.get(name, []):
                    if pin in OUTPUT_PINS:
                        following += [load[0] for load in nets[net] if load[0] != name]
            front = following
        return False

    lines.append("")
    farthest = 0.0
    value = 0
    for bit in range(16):
        pair = {}
        for side in ("high", "low"):
            name = f"u_reg_block.g_revision[{bit}].u_tie.u_{side}"
            if name in logic:
                pair[side] = name
        if len(pair) != 2:
            faults.append(f"revision bit {bit} has {len(pair)} of its two tie cells")
            continue
        loaded = []
        for side, name in pair.items():
            nets_out = [net for pin, net in pins_of.get(name, []) if pin in OUTPUT_PINS]
            loads = [p for net in nets_out for p in nets[net] if p[0] != name]
            if loads:
                loaded.append(side)
                if any(not in_read_logic(p[0]) for p in loads):
                    faults.append(f"revision bit {bit}: tie cell {name} drives a gate outside the read logic")
        if len(loaded) != 1:
            faults.append(f"revision bit {bit}: {len(loaded)} of its tie cells drive the read logic")
            continue
        value |= (loaded[0] == "high") << bit
        (x1, y1), (x2, y2) = (logic[pair["high"]][1:], logic[pair["low"]][1:])
        distance = abs(x1 - x2) + abs(y1 - y2)
        farthest = max(farthest, distance)
        if distance > args.partner:
            faults.append(f"revision bit {bit}: its tie cells stand {distance:.1f} um apart")
    lines.append(f"Revision bits      ID[15:0] = 0x{value:04X} (major {value >> 8}, minor {value & 0xFF}) "
                 f"from the tie cells; the two cells of a bit at most {farthest:.2f} um apart")
    if args.revision and value != int(args.revision, 16):
        faults.append(f"the tie cells give revision 0x{value:04X}, not {args.revision}")

    lines.append("")
    for fault in faults:
        lines.append("FAULT " + fault)
    lines.append("Spare check " + ("passed" if not faults else f"failed, {len(faults)} faults"))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
