#!/usr/bin/env python3
# ============================================================================
# damage_def.py    Deliberate test bugs planted in a built DEF
# ============================================================================

# deliberate test bug: renames a port of a DEF, or moves the pins of a port
# to the west edge, so that sign-off's interface check or the own
# floorplan check must fail on it.

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--rename", help="port to rename")
    parser.add_argument("--to-west", help="port prefix whose pins move to the west edge")
    args = parser.parse_args()
    path = Path(args.def_file)
    text = path.read_text()

    if args.rename:
        text, count = re.subn(rf"(?<![\w\[]){re.escape(args.rename)}(?![\w\[])", f"{args.rename}_renamed", text)
        if count == 0:
            sys.exit(f"damage_def: no port {args.rename} in {path}")

    if args.to_west:
        moved = 0

        def to_west(match):
            nonlocal moved
            moved += 1
            return match.group(1) + "( 240 " + match.group(3) + " )"

        pattern = rf"(- {re.escape(args.to_west)}\S* \+ NET .*?\+ (?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \)"
        text = re.sub(pattern, to_west, text, flags=re.S)
        if moved == 0:
            sys.exit(f"damage_def: no pins of {args.to_west} in {path}")

    path.write_text(text)


if __name__ == "__main__":
    main()
