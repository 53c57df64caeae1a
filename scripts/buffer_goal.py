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
    parser.add_argument("--pending", help="pending list, whose row KEY leaves a miss open")
    parser.add_argument("--key", default="buffers_peq_slice", help="key of this goal's pending row")
    args = parser.parse_args()

    # Read the pending row of this goal, if any
    listed = False
    if args.pending:
        with open(args.pending) as stream:
            for line in stream:
                if line.split() and line.split()[0] == args.key:
                    listed = True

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
    met = total <= args.max
    verdict = "met" if met else "missed"
    print(f"buffers: {args.level} {total} timing, DRV and hold buffers ({parts}), goal at most {args.max}: {verdict}")

    # A listed miss stays open, and a listed goal that is met must lose its row
    if listed and met:
        print(f"buffers: the goal is met, so remove the row {args.key} from {args.pending}")
        return 1
    if listed:
        print(f"buffers: OPEN, listed as {args.key} in {args.pending}")
        return 0
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
