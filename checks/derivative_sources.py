#!/usr/bin/env python3
# ============================================================================
# derivative_sources.py    Derivative sources against those of 1.2
# ============================================================================

import argparse
import hashlib
import json
import sys
from pathlib import Path

FOLDERS = ("rtl", "tb", "model", "tests", "constraints")


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def tree_files(root):
    return {str(path.relative_to(root)) for folder in FOLDERS for path in (root / folder).rglob("*") if path.is_file()}


def design_files(path, prefix):
    design = json.loads(Path(path).read_text())
    files = design["files"] + design["bench"]["files"] + [design["model"]]
    if not all(name.startswith(prefix) for name in files):
        sys.exit(f"derivative sources: {path} names a file outside {prefix}")
    return [name[len(prefix):] for name in files]


def main():
    parser = argparse.ArgumentParser(description="Every source of the derivative equals that of 1.2 but the changed ones.")
    parser.add_argument("--reference", required=True, help="source tree of 1.2")
    parser.add_argument("--derivative", required=True, help="source tree of the derivative")
    parser.add_argument("--changed", nargs="+", default=[], metavar="TREE_FILE=SOURCE",
                        help="a file of the tree that must equal the given source instead")
    parser.add_argument("--designs", nargs=2, required=True, metavar=("REFERENCE", "DERIVATIVE"),
                        help="design files of 1.2 and of the derivative")
    args = parser.parse_args()

    reference = Path(args.reference)
    derivative = Path(args.derivative)
    changed = dict(entry.split("=", 1) for entry in args.changed)
    problems = []

    # Files of the two trees
    ours = tree_files(derivative)
    theirs = tree_files(reference)
    if not theirs:
        sys.exit(f"derivative sources: no sources under {reference}")
    for name in sorted(ours - theirs):
        problems.append(f"{name} is new")
    for name in sorted(theirs - ours):
        problems.append(f"{name} is missing")
    equal = 0
    for name in sorted(ours & theirs):
        if name in changed:
            if digest(derivative / name) != digest(Path(changed[name])):
                problems.append(f"{name} differs from {changed[name]}")
            elif digest(derivative / name) == digest(reference / name):
                problems.append(f"{name} equals the 1.2 file, not the change")
        elif digest(derivative / name) != digest(reference / name):
            problems.append(f"{name} differs from 1.2")
        else:
            equal += 1
    for name in changed:
        if name not in ours:
            problems.append(f"changed file {name} is not in the tree")

    # Files that the two design files read
    reference_design = design_files(args.designs[0], str(reference) + "/")
    derivative_design = design_files(args.designs[1], str(derivative) + "/")
    if reference_design != derivative_design:
        problems.append("the design files read different sources")

    for problem in problems:
        print(f"derivative sources: {problem}")
    print(f"derivative sources: {equal} files equal to 1.2, {len(changed)} changed as given, "
          f"{len(derivative_design)} files in each design file")
    if problems:
        print("DERIVATIVE SOURCES FAIL: sources differ")
        sys.exit(1)
    print("DERIVATIVE SOURCES PASS")


if __name__ == "__main__":
    main()
