#!/usr/bin/env python3
"""Release 1.2's cases against the patched generator's.

Usage: compare_cases.py OLD_CASES NEW_CASES

New frames go after the old ones, so each old case file must be the start of its new copy: every line of
nodes, frames, rays, leaves and index comes back unchanged and in place. counts.hex may grow only where
frames were added.
"""

import sys
from pathlib import Path

DATA = ("nodes.hex", "frames.hex", "rays.hex", "leaves.hex", "index.hex")


def lines(path):
    with open(path) as stream:
        return stream.read().splitlines()


def compare(old, new):
    problems = []
    for name in DATA:
        before, after = lines(old / name), lines(new / name)
        if after[:len(before)] != before:
            padded = after + [None] * len(before)
            first = next(number for number, line in enumerate(before) if padded[number] != line)
            problems.append(f"{name} differs at line {first + 1}")
    old_counts = [int(value, 16) for value in lines(old / "counts.hex")[1:]]
    new_counts = [int(value, 16) for value in lines(new / "counts.hex")[1:]]
    added = [b - a for a, b in zip(old_counts, new_counts)]
    if min(added) < 0 or (added[1] == 0 and any(added)):
        problems.append(f"counts {old_counts} became {new_counts}")
    return problems, added


def main():
    old_root, new_root = Path(sys.argv[1]), Path(sys.argv[2])
    failed = False
    for old in sorted(folder for folder in old_root.iterdir() if (folder / "frames.hex").is_file()):
        new = new_root / old.name
        if not (new / "frames.hex").is_file():
            print(f"{old.name:13s} MISSING")
            failed = True
            continue
        problems, added = compare(old, new)
        if problems:
            failed = True
            print(f"{old.name:13s} DIFFERS: " + "; ".join(problems))
        elif any(added):
            print(f"{old.name:13s} same, then {added[1]} frames, {added[2]} rays and {added[3]} leaves more"
                  + (f", {added[0]} trees more" if added[0] else ""))
        else:
            print(f"{old.name:13s} same")
    print("CASES KEPT" if not failed else "CASES CHANGED")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
