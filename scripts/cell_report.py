#!/usr/bin/env python3
"""Cell count of a netlist"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(L|R|SL|SRAM))\s+\S")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-slvt", type=float, default=35.0)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    by_threshold = collections.Counter()
    flops = 0
    area = 0.0
    with open(args.netlist) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if not match:
                continue
            cell, tag = match.groups()
            if cell not in sizes:
                sys.exit(f"cell report: {cell} has no LEF view")
            if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            by_threshold[THRESHOLDS[tag]] += 1
            area += sizes[cell]
            if cell.startswith(("DFF", "SDF")):
                flops += 1

    total = sum(by_threshold.values())
    if total == 0:
        sys.exit(f"cell report: no cells found in {args.netlist}")

    # Report the count, area and share of each threshold
    print(f"cells: {total} ({flops} flops), area {area:.1f} um2")
    for name in ("LVT", "RVT", "SLVT"):
        print(f"cells: {name} {by_threshold[name]} ({100.0 * by_threshold[name] / total:.1f} %)")
    slvt_share = 100.0 * by_threshold["SLVT"] / total
    if slvt_share > args.max_slvt:
        sys.exit(f"cell report: SLVT share {slvt_share:.1f} % is over {args.max_slvt:.0f} %")


if __name__ == "__main__":
    main()
