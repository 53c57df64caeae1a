#!/usr/bin/env python3
"""Layout targets that sign-off doesn't measure"""

import argparse
import re
import sys

ORIENTATIONS_TURNED = ("W", "E", "FW", "FE")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER")
VT_PATTERN = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class TargetError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "size": None}
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
                elif macro and words[0] == "CLASS":
                    masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise TargetError(f"{path}: no units, die area or components")
    scale = float(units.group(1))
    components = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components.append({
            "name": words[1].replace("\\", ""),
            "master": words[2],
            "place": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "orient": place.group(3) if place else None,
        })
    return [int(value) / scale for value in die.groups()], components


def read_netlist_cells(path):
    """Count the cells of each master in a flat netlist"""
    counts = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = statement.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        raise TargetError(f"{path}: no cell instances")
    return counts


def check_utilization(arguments, masters, failures):
    die, components = read_def(arguments.partition_def)
    cell_area = 0.0
    for component in components:
        master = masters.get(component["master"])
        if master is None:
            raise TargetError(f"{arguments.partition_def}: {component['master']} is in no LEF")
        if master["class"].startswith("CORE") and master["class"] not in PHYSICAL_CLASSES:
            cell_area += master["size"][0] * master["size"][1]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    utilization = 100.0 * cell_area / die_area
    target, tolerance = arguments.utilization, arguments.utilization_tolerance
    print(f"layout: partition utilization {utilization:.1f} % ({cell_area:.0f} of {die_area:.0f} um2, "
          f"target {target:g} +- {tolerance:g} %)")
    if abs(utilization - target) > tolerance:
        failures.append(f"partition utilization {utilization:.1f} %")


def check_channels(arguments, masters, failures):
    _, components = read_def(arguments.top_def)
    block = read_lef([arguments.block_lef]).get(arguments.partition)
    if block is None or block["size"] is None:
        raise TargetError(f"{arguments.block_lef}: no size of {arguments.partition}")
    boxes = {}
    for component in components:
        if component["master"] != arguments.partition:
            continue
        if component["place"] is None:
            raise TargetError(f"{arguments.top_def}: {component['name']} is not placed")
        width, height = block["size"]
        if component["orient"] in ORIENTATIONS_TURNED:
            width, height = height, width
        x, y = component["place"]
        boxes[component["name"]] = (x, y, x + width, y + height)
    if len(boxes) < 2:
        raise TargetError(f"{arguments.top_def}: {len(boxes)} instances of {arguments.partition}, no channel to measure")

    # A channel lies between two facing partitions with no third one between them
    channels = []
    names = sorted(boxes)
    for first_index, first in enumerate(names):
        for second in names[first_index + 1:]:
            a, b = boxes[first], boxes[second]
            if min(a[2], b[2]) > max(a[0], b[0]):
                low, high = sorted((a, b), key=lambda box: box[1])
                gap = high[1] - low[3]
                region = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
            elif min(a[3], b[3]) > max(a[1], b[1]):
                low, high = sorted((a, b), key=lambda box: box[0])
                gap = high[0] - low[2]
                region = (low[2], max(a[1], b[1]), high[0], min(a[3], b[3]))
            else:
                continue
            if gap < 0:
                raise TargetError(f"{first} and {second} overlap")
            between = [
                name for name, box in boxes.items()
                if name not in (first, second)
                and box[0] < region[2] and box[2] > region[0] and box[1] < region[3] and box[3] > region[1]
            ]
            if not between:
                channels.append((gap, first, second))
    if not channels:
        raise TargetError("no two partitions face each other")
    for gap, first, second in sorted(channels, key=lambda channel: channel[1:]):
        print(f"layout: channel {first} to {second} {gap:.2f} um (limit {arguments.channel_limit:g} um)")
        if gap > arguments.channel_limit:
            failures.append(f"channel {first} to {second} {gap:.2f} um")


def check_threshold_mix(arguments, masters, failures):
    top = read_netlist_cells(arguments.top_netlist)
    partition = read_netlist_cells(arguments.partition_netlist)
    copies = top.pop(arguments.partition, 0)
    if copies == 0:
        raise TargetError(f"{arguments.top_netlist}: no instance of {arguments.partition}")

    # Count each level's own cells, then the hierarchy with every partition copy
    def threshold_counts(cells):
        counts = {name: 0 for name in VT_NAMES.values()}
        for master, number in cells.items():
            if master not in masters:
                continue
            if masters[master]["class"] in PHYSICAL_CLASSES:
                continue
            vt = VT_PATTERN.search(master)
            if not vt:
                raise TargetError(f"{master} has no threshold flavour in its name")
            counts[VT_NAMES[vt.group(1)]] += number
        if sum(counts.values()) == 0:
            raise TargetError("a level has no standard cells in its netlist")
        return counts

    top_counts = threshold_counts(top)
    partition_counts = threshold_counts(partition)
    hierarchy = {name: top_counts[name] + copies * partition_counts[name] for name in top_counts}
    for label, counts in ((f"the top's own cells", top_counts), (f"{arguments.partition}", partition_counts),
                          (f"the top and {copies} partitions", hierarchy)):
        total = sum(counts.values())
        shares = ", ".join(f"{name} {number} ({100.0 * number / total:.1f} %)" for name, number in counts.items())
        slvt = 100.0 * counts["SLVT"] / total
        print(f"layout: {total} cells of {label}: {shares}")
        print(f"layout: SLVT share of {label} {slvt:.1f} % (limit {arguments.slvt_limit:g} %)")
        if slvt > arguments.slvt_limit:
            failures.append(f"SLVT share of {label} {slvt:.1f} %")


def check_clock_slew(arguments, failures):
    for path in arguments.sdc:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                if re.match(r"\s*set_max_transition\b.*-clock_path", line):
                    failures.append(f"{path}:{number} limits clock-path slew, which this script doesn't measure")
                    return
    print("layout: clock-path slew not measured, because no SDC sets set_max_transition -clock_path")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="the partition's cell name")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-lef", required=True, help="the partition's abstract")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--utilization-tolerance", type=float, required=True)
    parser.add_argument("--channel-limit", type=float, required=True)
    parser.add_argument("--slvt-limit", type=float, required=True)
    arguments = parser.parse_args()

    failures = []
    try:
        masters = read_lef(arguments.lef)
        check_utilization(arguments, masters, failures)
        check_channels(arguments, masters, failures)
        check_threshold_mix(arguments, masters, failures)
        check_clock_slew(arguments, failures)
    except (OSError, TargetError, ValueError, IndexError, TypeError) as error:
        print(f"layout targets: FAIL (can't run: {error})")
        return 1
    if failures:
        print(f"layout targets: FAIL ({', '.join(failures)})")
        return 1
    print("layout targets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
