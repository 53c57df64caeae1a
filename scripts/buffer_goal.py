#!/usr/bin/env python3
"""Repair and hold buffers of a level against their goal"""

import argparse
import csv
import sys

COUNTED = ("timing repair", "DRV repair", "hold buffers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="CSV of make cell-classes")
    parser.add_argument("--level", required=True)
    parser.add_argument("--max", type=int, required=True, help="most buffers that the goal allows")
    args = parser.parse_args()

    # Read the class rows
    counts = {}
    with open(args.cells, newline="") as stream:
        for number, row in enumerate(csv.DictReader(stream), start=2):
            if set(row) != {"section", "class", "item", "count"}:
                sys.exit(f"buffers: {args.cells}:{number}: unexpected columns")
            if row["section"] != "class":
                continue
            try:
                counts[row["class"]] = int(row["count"])
            except ValueError:
                sys.exit(f"buffers: {args.cells}:{number}: count {row['count']!r} is not a number")

    # Add up the counted classes
    missing = [name for name in COUNTED if name not in counts]
    if missing:
        sys.exit(f"buffers: {args.cells} has no class {', '.join(missing)}")
    total = sum(counts[name] for name in COUNTED)
    parts = ", ".join(f"{counts[name]} {name}" for name in COUNTED)
    verdict = "met" if total <= args.max else "missed"
    print(f"buffers: {args.level} {total} timing, DRV and hold buffers ({parts}), goal at most {args.max}: {verdict}")
    return 0 if total <= args.max else 1


if __name__ == "__main__":
    sys.exit(main())
