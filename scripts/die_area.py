#!/usr/bin/env python3
"""Die area against the outline goal"""

import argparse
import re
import sys
import tomllib


def fail(message):
    print(f"die_area: {message}")
    print("DIE AREA FAIL")
    sys.exit(1)


def read_die(def_path):
    try:
        text = open(def_path).read()
    except OSError as error:
        fail(f"cannot read {def_path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{def_path} has no UNITS DISTANCE MICRONS line")
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        fail(f"{def_path} has no DIEAREA")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(points) < 2 or re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", "", die.group(1)).strip():
        fail(f"unparsed DIEAREA in {def_path}: {die.group(1).strip()}")
    scale = float(units.group(1))
    xs = [int(x) / scale for x, _ in points]
    ys = [int(y) / scale for _, y in points]
    return max(xs) - min(xs), max(ys) - min(ys)


def read_goal(limits_path):
    try:
        with open(limits_path, "rb") as stream:
            limits = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {limits_path}: {error}")
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        fail(f"{limits_path} has no single die_area_um2 goal with a max")
    return float(goals[0]["max"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--limits", required=True, help="the level's limits file")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    width, height = read_die(args.def_path)
    bound = read_goal(args.limits)
    area = width * height
    verdict = "PASS" if area <= bound else "FAIL"
    print(f"die_area: {args.level} {width:.3f} x {height:.3f} um = {area:.1f} um2, goal at most {bound:.0f} um2")
    print(f"DIE AREA {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
