#!/usr/bin/env python3
"""Inserted and synthesis buffers of a level against their goals, or reported against a release"""

import argparse
import csv
import sys

from cell_classes import BUFFER_EXCLUDED, INSERTED_BUFFER_PARTS

EXPECTED = {("synthesis", ""), ("all", ""), ("inserted", "total")}
EXPECTED |= {("inserted", part) for part in INSERTED_BUFFER_PARTS}
EXPECTED |= {("excluded", label) for label in BUFFER_EXCLUDED}
EXPECTED |= {("repair by name", item) for item in ("buffers and inverters", "other masters", "total")}


def read_buffers(path):
    counts = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != ["section", "class", "item", "count"]:
            sys.exit(f"buffers: {path}:1: not a cell-class table")
        for number, row in enumerate(reader, start=2):
            if len(row) != 4:
                sys.exit(f"buffers: {path}:{number}: {len(row)} fields, expected 4")
            if row[0] != "buffers":
                continue
            key = (row[1], row[2])
            if key not in EXPECTED:
                sys.exit(f"buffers: {path}:{number}: unexpected buffers row {','.join(row)}")
            if key in counts:
                sys.exit(f"buffers: {path}:{number}: buffers row {row[1]},{row[2]} appears twice")
            try:
                counts[key] = int(row[3])
            except ValueError:
                sys.exit(f"buffers: {path}:{number}: count {row[3]!r} is not a number")
    if not counts:
        sys.exit(f"buffers: {path} has no buffers section")
    missing = sorted(EXPECTED - set(counts))
    if missing:
        sys.exit(f"buffers: {path} has no buffers row {', '.join(f'{group},{item}' for group, item in missing)}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="CSV of make cell-classes")
    parser.add_argument("--level", required=True)
    parser.add_argument("--max", type=int, help="most timing, DRV and hold buffers")
    parser.add_argument("--synthesis-max", type=int, help="most synthesis buffers")
    parser.add_argument("--reference", nargs=3, metavar=("RELEASE", "INSERTED", "SYNTHESIS"),
                        help="report the counts against a release's, with no goal")
    parser.add_argument("--pending", help="pending list, whose row KEY leaves a miss open")
    parser.add_argument("--key", default="buffers_peq_slice", help="key of this goal's pending row")
    args = parser.parse_args()
    if (args.max is None) != (args.synthesis_max is None) or (args.max is None) == (args.reference is None):
        parser.error("give either --max and --synthesis-max, or --reference")

    # Read the pending row of this goal, if any
    listed = False
    if args.pending:
        with open(args.pending) as stream:
            for line in stream:
                if line.split() and line.split()[0] == args.key:
                    listed = True

    # Read the buffer rows and check that they add up
    counts = read_buffers(args.cells)
    inserted = counts[("inserted", "total")]
    parts = sum(counts[("inserted", part)] for part in INSERTED_BUFFER_PARTS)
    if parts != inserted:
        sys.exit(f"buffers: {args.cells}: the inserted buffers add up to {parts}, their total is {inserted}")
    by_name = counts[("repair by name", "total")]
    if counts[("repair by name", "buffers and inverters")] + counts[("repair by name", "other masters")] != by_name:
        sys.exit(f"buffers: {args.cells}: the repair cells by name do not add up to {by_name}")

    # Report against a release, with no goal
    if args.reference:
        release, reference_inserted, reference_synthesis = args.reference
        synthesis = counts[("synthesis", "")]
        split = ", ".join(f"{counts[('inserted', part)]} {part}" for part in INSERTED_BUFFER_PARTS)
        print(f"buffers: {args.level} {inserted} timing, DRV and hold buffers by master ({split}), "
              f"{inserted - int(reference_inserted):+d} against {reference_inserted} in {release}")
        print(f"buffers: {args.level} {synthesis} synthesis buffers, "
              f"{synthesis - int(reference_synthesis):+d} against {reference_synthesis} in {release}")
        print(f"buffers: {args.level} {by_name} timing repair, DRV repair and hold cells by name, not judged")
        return 0

    # Judge the inserted buffers, with the count by name for comparison
    inserted_met = inserted <= args.max
    verdict = "met" if inserted_met else "missed"
    split = ", ".join(f"{counts[('inserted', part)]} {part}" for part in INSERTED_BUFFER_PARTS)
    print(f"buffers: {args.level} {inserted} timing, DRV and hold buffers by master ({split}), "
          f"goal at most {args.max}: {verdict}")
    print(f"buffers: {args.level} {by_name} timing repair, DRV repair and hold cells by name "
          f"({counts[('repair by name', 'buffers and inverters')]} buffers and inverters, "
          f"{counts[('repair by name', 'other masters')]} other masters), not judged")

    # Judge the synthesis buffers
    synthesis = counts[("synthesis", "")]
    synthesis_met = synthesis <= args.synthesis_max
    verdict = "met" if synthesis_met else "missed"
    print(f"buffers: {args.level} {synthesis} synthesis buffers, goal at most {args.synthesis_max}: {verdict}")

    # A listed miss stays open, and listed goals that are met must lose their row
    met = inserted_met and synthesis_met
    if listed and met:
        print(f"buffers: both goals are met, so remove the row {args.key} from {args.pending}")
        return 1
    if listed:
        print(f"buffers: OPEN, listed as {args.key} in {args.pending}")
        return 0
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
