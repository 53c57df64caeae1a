#!/usr/bin/env python3
"""Compare setup paths of two layouts stage by stage.

Reads the full, clock-expanded path reports that scripts/trace_path.tcl
writes for two layouts, and each layout's final DEF for the placement of
the cells on the path. Prints each path's budget (launch clock, data path,
capture clock, setup, uncertainty, pessimism removal), split into cell and
wire delay, and every stage with its cell, delay and location, as RST.

Fails on a report that it can't read in full: a path without its summary
lines, a point line that it can't parse, or a cell without a placement.
"""

import argparse
import re
import sys


class TraceError(Exception):
    pass


def read_report(path):
    """Return {title: path} for each '== title' section of a report."""
    sections = {}
    title = None
    lines = []
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("== "):
                if title is not None:
                    sections[title] = parse_path(lines, f"{path}: {title}")
                title = line[3:]
                lines = []
            elif title is not None:
                lines.append(line)
    if title is not None:
        sections[title] = parse_path(lines, f"{path}: {title}")
    if not sections:
        raise TraceError(f"{path}: no path section")
    return sections


POINT = re.compile(r"^(?P<desc>\S.*?)(?: \((?P<cell>[^)]+)\))?$")


def parse_path(lines, where):
    """Split a clock-expanded report into its points and summary lines."""
    header = None
    for index, line in enumerate(lines):
        if re.match(r"^\s*Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description", line):
            header = index
            break
    if header is None:
        raise TraceError(f"{where}: no column header")
    columns = {}
    for name in ("Fanout", "Cap", "Slew", "Delay", "Time"):
        position = lines[header].index(name)
        columns[name] = position + len(name)
    description_at = lines[header].index("Description")
    start = re.search(r"^Startpoint: (\S+)", "\n".join(lines[:header]), re.M)
    end = re.search(r"^Endpoint: (\S+)", "\n".join(lines[:header]), re.M)
    if not start or not end:
        raise TraceError(f"{where}: no start or end point")

    points = []
    summary = {}
    edge_count = 0
    for number, line in enumerate(lines[header + 2:], header + 3):
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        text = line[description_at:].strip() if len(line) > description_at else ""
        if re.match(r"^\s*(-?[\d.]+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))$", line):
            value, label = re.match(r"^\s*(-?[\d.]+)\s+(.*)$", line).groups()
            # The arrival is repeated, negated, under the required time
            summary.setdefault(label.split(" (")[0], float(value))
            continue
        if text.endswith("(net)"):
            continue
        fields = {}
        previous = 0
        for name in ("Fanout", "Cap", "Slew", "Delay", "Time"):
            cell = line[previous:columns[name]].strip()
            previous = columns[name]
            if cell:
                try:
                    fields[name] = float(cell)
                except ValueError:
                    raise TraceError(f"{where}: line {number}: unparsed column {name}: {line!r}")
        rest = line[previous:].strip()
        transition = ""
        if rest[:2] in ("^ ", "v "):
            transition, rest = rest[0], rest[2:]
        if "Delay" not in fields:
            raise TraceError(f"{where}: line {number}: unparsed point: {line!r}")
        if re.match(r"^clock \S+ \((rise|fall) edge\)$", rest):
            edge_count += 1
            description, cell = rest, ""
        else:
            match = POINT.match(rest)
            if not match:
                raise TraceError(f"{where}: line {number}: unparsed point: {line!r}")
            description, cell = match.group("desc"), match.group("cell") or ""
        points.append({
            "desc": description,
            "cell": cell,
            "delay": fields["Delay"],
            "time": fields.get("Time"),
            "slew": fields.get("Slew"),
            "cap": fields.get("Cap"),
            "fanout": fields.get("Fanout"),
            "transition": transition,
            "edge": edge_count,
        })
    for label in ("data arrival time", "data required time", "slack"):
        if label not in summary:
            raise TraceError(f"{where}: no '{label}' line")
    if edge_count != 2:
        raise TraceError(f"{where}: {edge_count} clock edges, not a launch and a capture")
    return {"start": start.group(1), "end": end.group(1), "points": points, "summary": summary}


def budget(path):
    """Sum a path's delays by segment, each split into cells and wires."""
    start_clock_pin = None
    segments = {"launch": [0.0, 0.0], "data": [0.0, 0.0], "capture": [0.0, 0.0]}
    other = {}
    segment = "launch"
    start_instance = path["start"].rsplit("/", 1)[0] if "/" in path["start"] else path["start"]
    end_instance = path["end"].rsplit("/", 1)[0]
    for point in path["points"]:
        desc = point["desc"]
        if point["edge"] == 2 and segment != "capture":
            segment = "capture"
        if not point["cell"]:
            if desc.startswith("clock ") and "edge)" in desc:
                continue
            other[desc] = other.get(desc, 0.0) + point["delay"]
            continue
        instance, _, pin = desc.rpartition("/")
        kind = "wire" if point["cell"] != "in" and is_input(point) else "cell"
        if segment == "launch" and instance == start_instance and start_clock_pin is None:
            # The launch flop's clock pin closes the launch clock path
            segments["launch"][kind == "wire"] += point["delay"]
            start_clock_pin = desc
            segment = "data"
            continue
        segments[segment][kind == "wire"] += point["delay"]
    if start_clock_pin is None and "/" in path["start"]:
        raise TraceError(f"path from {path['start']}: no launch clock pin")
    return segments, other


def is_input(point):
    """An input pin's line carries the wire delay into it."""
    return point["input"]


def mark_directions(path, libraries):
    """Mark each point as an input or an output pin of its cell."""
    for point in path["points"]:
        if not point["cell"] or point["cell"] in ("in", "out"):
            point["input"] = point["cell"] == "out"
            continue
        pin = point["desc"].rpartition("/")[2]
        outputs = libraries.get(point["cell"])
        if outputs is None:
            raise TraceError(f"no pin directions for cell {point['cell']}")
        point["input"] = pin not in outputs


def read_outputs(lefs):
    """Return {macro: set of output pins} from LEF files."""
    outputs = {}
    for path in lefs:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def read_placement(def_path):
    """Return {instance: (x_um, y_um)} from a DEF's COMPONENTS."""
    places = {}
    units = None
    inside = False
    pending = ""
    with open(def_path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending, re.S)
            pending = ""
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(2)), int(match.group(3)))
    if units is None or not places:
        raise TraceError(f"{def_path}: no units or no placed components")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


def location(instance, places):
    """Place of a top-level instance; a partition's cell gives its partition."""
    if instance in places:
        x, y = places[instance]
        return f"{x:.2f}, {y:.2f}"
    head = instance.split("/", 1)[0]
    if "/" in instance and head in places:
        return f"in {head}"
    raise TraceError(f"no placement for {instance}")


def rst_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    def line(items):
        return " ".join(str(item).ljust(width) for item, width in zip(items, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", nargs=3, action="append", required=True,
                        metavar=("NAME", "REPORT", "DEF"), help="a layout's name, path report and final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for pin directions")
    parser.add_argument("--title", action="append", required=True, help="a path section present in every report")
    parser.add_argument("--source", help="what the reports come from, for the header comment")
    arguments = parser.parse_args()

    try:
        outputs = read_outputs(arguments.lef)
        layouts = []
        for name, report, def_path in arguments.layout:
            layouts.append((name, read_report(report), read_placement(def_path)))
        if arguments.source:
            print(f".. Generated by scripts/trace_table.py from {arguments.source}.\n")
        for title in arguments.title:
            print(title)
            print("-" * len(title))
            print()
            rows = []
            paths = []
            for name, sections, places in layouts:
                if title not in sections:
                    raise TraceError(f"{name}: no section '{title}'")
                path = sections[title]
                mark_directions(path, outputs)
                segments, other = budget(path)
                paths.append((name, path, places))
                summary = path["summary"]
                known = {"clock uncertainty": "uncertainty", "clock reconvergence pessimism": "pessimism",
                         "library setup time": "setup"}
                unknown = [key for key, value in other.items() if key not in known and value != 0.0]
                if unknown:
                    raise TraceError(f"{name}: {title}: terms without a column: {', '.join(unknown)}")
                rows.append([name,
                             f"{segments['launch'][0]:.1f} / {segments['launch'][1]:.1f}",
                             f"{segments['data'][0]:.1f} / {segments['data'][1]:.1f}",
                             f"{segments['capture'][0]:.1f} / {segments['capture'][1]:.1f}"]
                            + [f"{other.get(key, 0.0):.1f}" for key in known]
                            + [f"{summary['data arrival time']:.1f}",
                               f"{summary['data required time']:.1f}",
                               f"{summary['slack']:.1f}"])
            print(rst_table(["Layout", "Launch clock cells / wires", "Data cells / wires",
                             "Capture clock cells / wires", "Uncertainty", "Pessimism removed", "Setup",
                             "Arrival", "Required", "Slack"], rows))
            print()
            for name, path, places in paths:
                print(f"{name}: {path['start']} to {path['end']}")
                print()
                stages = []
                for point in path["points"]:
                    if not point["cell"] or point["cell"] in ("in", "out"):
                        continue
                    instance = point["desc"].rpartition("/")[0]
                    stages.append([point["desc"], point["cell"], "wire" if point["input"] else "cell",
                                   f"{point['delay']:.1f}", f"{point['time']:.1f}" if point["time"] is not None else "",
                                   f"{point['slew']:.1f}" if point["slew"] is not None else "",
                                   "capture" if point["edge"] == 2 else "launch",
                                   location(instance, places)])
                print(rst_table(["Pin", "Cell", "Delay of", "Delay", "Time", "Slew", "Edge", "Location (um)"], stages))
                print()
    except (TraceError, OSError) as error:
        print(f"trace: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
