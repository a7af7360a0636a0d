#!/usr/bin/env python3
# ============================================================================
# damage_def.py    Deliberate test bugs planted in a built DEF
# ============================================================================

# deliberate test bug: renames a port or grows the die area of a DEF, so
# that sign-off's interface check or die area goal must fail on it.

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--rename", help="port to rename")
    parser.add_argument("--grow", type=float, help="um added to the die's width and height")
    args = parser.parse_args()
    path = Path(args.def_file)
    text = path.read_text()

    if args.rename:
        text, count = re.subn(rf"(?<![\w\[]){re.escape(args.rename)}(?![\w\[])", f"{args.rename}_renamed", text)
        if count == 0:
            sys.exit(f"damage_def: no port {args.rename} in {path}")

    if args.grow is not None:
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
        if not match:
            sys.exit(f"damage_def: no DIEAREA in {path}")
        x0, y0, x1, y1 = (int(value) for value in match.groups())
        step = round(args.grow * units)
        text = text.replace(match.group(0), f"DIEAREA ( {x0} {y0} ) ( {x1 + step} {y1 + step} ) ;")

    path.write_text(text)


if __name__ == "__main__":
    main()
