#!/usr/bin/env python3
# ============================================================================
# damage_def.py    Deliberate test bug planted in the 1.4 DEF
# ============================================================================

# deliberate test bug: takes the first straight segment on one layer out
# of a signal net, or the first strap on one layer out of VDD, so that
# sign-off's frozen check must see that layer change against the start.

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--drop-wire", metavar="LAYER", help="layer of the signal segment to take out")
    parser.add_argument("--drop-strap", metavar="LAYER", help="layer of the VDD strap to take out")
    args = parser.parse_args()
    if bool(args.drop_wire) == bool(args.drop_strap):
        sys.exit("damage_def: give one of --drop-wire and --drop-strap")
    path = Path(args.def_file)
    lines = path.read_text().splitlines(keepends=True)

    if args.drop_wire:
        section, net = "NETS", None
        segment = re.compile(rf"^\s+NEW {re.escape(args.drop_wire)} \( -?\d+ -?\d+ \) \( [-\d*]+ [-\d*]+ \)\s*$")
    else:
        section, net = "SPECIALNETS", "VDD"
        segment = re.compile(rf"^\s+NEW {re.escape(args.drop_strap)} \d+ \+ SHAPE STRIPE \( -?\d+ -?\d+ \) "
                             rf"\( [-\d*]+ [-\d*]+ \)\s*$")
    inside = False
    current = None
    for index, line in enumerate(lines):
        if line.startswith(section + " "):
            inside = True
        elif line.startswith("END " + section):
            break
        elif inside and line.lstrip().startswith("- "):
            current = line.split()[1]
        elif inside and (net is None or current == net) and segment.match(line):
            print(f"damage_def: removed line {index + 1}: {line.strip()}")
            del lines[index]
            path.write_text("".join(lines))
            return
    sys.exit(f"damage_def: no {args.drop_wire or args.drop_strap} {'segment' if args.drop_wire else 'strap'} "
             f"in the {section} of {path}")


if __name__ == "__main__":
    main()
