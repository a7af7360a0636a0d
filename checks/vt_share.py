#!/usr/bin/env python3
# ============================================================================
# vt_share.py    SLVT share of the placed standard cells
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 28.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")


def count_flavours(def_file):
    text = Path(def_file).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print(f"VT SHARE FAIL: no COMPONENTS section in {def_file}")
        return None
    flavours = Counter()
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        if master.startswith(PHYSICAL) or not master.endswith(("_L", "_R", "_SL", "_SRAM")):
            continue
        flavours[master.rsplit("_", 1)[1]] += 1
    if sum(flavours.values()) == 0:
        print(f"VT SHARE FAIL: no standard cells found in {def_file}")
        return None
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", help="DEF whose SLVT share this one must not exceed")
    args = parser.parse_args()

    flavours = count_flavours(args.def_file)
    if flavours is None:
        return 1
    total = sum(flavours.values())
    names = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
    for flavour, count in sorted(flavours.items()):
        print(f"{names[flavour]:5s} {count:7d}  {100.0 * count / total:5.1f} %")
    share = 100.0 * flavours["SL"] / total
    ok = share <= LIMIT_PCT
    print(f"SLVT {share:.1f} % of {total} cells (limit {LIMIT_PCT} %)")
    if args.reference:
        reference = count_flavours(args.reference)
        if reference is None:
            return 1
        reference_share = 100.0 * reference["SL"] / sum(reference.values())
        print(f"SLVT {reference_share:.2f} % in {args.reference}, {share:.2f} % here")
        ok = ok and share <= reference_share
    print("VT SHARE PASS" if ok else "VT SHARE FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
