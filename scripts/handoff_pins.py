#!/usr/bin/env python3
"""Pin order of the final layouts"""

import argparse
import csv
import pathlib
import re
import sys

# Clock or reset of each pin, first match wins
DOMAINS = {
    "peq_slice": [
        (r"core_clk", "clock core_clk"),
        (r"axi_clk", "clock axi_clk"),
        (r"fwd_clk(\d)", r"clock fwd_clk\1"),
        (r"scan_clk", "clock scan_clk (shift)"),
        (r"core_rst_n", "reset, asynchronous to core_clk"),
        (r"axi_rst_n", "reset, asynchronous to axi_clk"),
        (r"lane(\d)_(data\[\d+\]|frame)", r"fwd_clk\1, both edges"),
        (r"out_valid|out_data\[\d+\]|fec_trigger", "core_clk"),
        (r"s_axi_\w+(\[\d+\])?", "axi_clk"),
        (r"scan_(in|out)\[\d+\]", "scan_clk (shift), core_clk (func)"),
        (r"test_mode|scan_en", "static in each mode"),
        (r"VDD|VSS", "supply"),
    ],
    "peq_lane": [
        (r"core_clk", "clock core_clk (scan_clk in shift)"),
        (r"fwd_clk", "clock fwd_clk"),
        (r"rst_n", "reset, synchronous to core_clk"),
        (r"lane_(data\[\d+\]|frame)", "fwd_clk, both edges"),
        (r"al_\w+|kw_\w+(\[\d+\])?|ps_data\[\d+\]|smp_pair\[\d+\]", "core_clk"),
        (r"scan_(in|out)\[\d+\]", "core_clk"),
        (r"test_mode|scan_en", "static in each mode"),
        (r"VDD|VSS", "supply"),
    ],
}
FIELDS = ["level", "pin", "direction", "edge", "layer", "x_um", "y_um", "clock_or_reset"]


def fail(message):
    print(f"handoff pins: FAIL ({message})")
    sys.exit(1)


def domain(level, name):
    for pattern, label in DOMAINS[level]:
        match = re.fullmatch(pattern, name)
        if match:
            return match.expand(label)
    return None


def read_def(path, level):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not design or not units or not die or not section:
        fail(f"can't read the design, units, die area or pins of {path}")
    if design.group(1) != level:
        fail(f"{path} holds {design.group(1)}, not {level}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        fail(f"{path} announces {section.group(1)} pins and lists {len(entries)}")

    rows = []
    unmatched = []
    for entry in entries:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not direction or not place or not shapes:
            fail(f"can't read the direction, place or shapes of pin {name} in {path}")
        if place.group(3) != "N":
            fail(f"pin {name} in {path} has orientation {place.group(3)}, which this table doesn't turn")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        label = domain(level, name)
        if label is None:
            unmatched.append(name)
            continue
        layers = sorted({shape[0] for shape in shapes})
        if label == "supply":
            rows.append({"level": level, "pin": name, "direction": direction.group(1).lower(),
                         "edge": f"straps ({len(shapes)} shapes)", "layer": " ".join(layers),
                         "x_um": "", "y_um": "", "clock_or_reset": label})
            continue
        if len(shapes) != 1:
            fail(f"signal pin {name} in {path} has {len(shapes)} shapes")
        _, left, bottom, right, top = shapes[0]
        x = (origin_x + (int(left) + int(right)) / 2) / scale
        y = (origin_y + (int(bottom) + int(top)) / 2) / scale
        gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] > 0.5:
            fail(f"pin {name} in {path} is {gaps[edge]:.3f} um inside the {edge} edge")
        rows.append({"level": level, "pin": name, "direction": direction.group(1).lower(), "edge": edge,
                     "layer": layers[0], "x_um": f"{x:.3f}", "y_um": f"{y:.3f}", "clock_or_reset": label})
    if unmatched:
        fail(f"{len(unmatched)} pins of {level} belong to no clock or reset rule, {' '.join(sorted(unmatched)[:5])}")
    return rows


def edge_order(row):
    """Sort along each edge: west and east north to south, north and south west to east"""
    edges = ["west", "north", "east", "south"]
    if row["edge"] not in edges:
        return (len(edges), row["pin"], 0.0)
    along = -float(row["y_um"]) if row["edge"] in ("west", "east") else float(row["x_um"])
    return (edges.index(row["edge"]), "", along)


def rst_table(rows, columns, headers):
    widths = [max(len(header), *(len(str(row[column])) for row in rows)) for column, header in zip(columns, headers)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(row[column]).ljust(width) for column, width in zip(columns, widths)).rstrip())
    lines.append(rule)
    return lines


def group_buses(rows):
    """Join the bits of a bus that lie together on one edge and layer"""
    groups = []
    for row in rows:
        match = re.fullmatch(r"(.+)\[(\d+)\]", row["pin"])
        base, bit = (match.group(1), int(match.group(2))) if match else (row["pin"], None)
        last = groups[-1] if groups else None
        if (last and bit is not None and last["base"] == base and last["edge"] == row["edge"]
                and last["layer"] == row["layer"] and last["clock_or_reset"] == row["clock_or_reset"]):
            last["bits"].append(bit)
            last["positions"].append(row)
            continue
        groups.append({"base": base, "bits": [bit] if bit is not None else [], "positions": [row],
                       "direction": row["direction"], "edge": row["edge"], "layer": row["layer"],
                       "clock_or_reset": row["clock_or_reset"]})
    table = []
    for group in groups:
        bits = group["bits"]
        if not bits:
            name = group["base"]
        elif len(bits) == 1:
            name = f"{group['base']}[{bits[0]}]"
        elif sorted(bits) == list(range(min(bits), max(bits) + 1)):
            name = f"{group['base']}[{max(bits)}:{min(bits)}]" if bits[0] > bits[-1] else \
                f"{group['base']}[{min(bits)}:{max(bits)}]"
            name += "" if bits in (sorted(bits), sorted(bits, reverse=True)) else " (interleaved)"
        else:
            name = f"{group['base']}, {len(bits)} bits"
        first, last = group["positions"][0], group["positions"][-1]
        if group["edge"] in ("west", "east"):
            span = f"y {first['y_um']}" if first is last else f"y {first['y_um']} to {last['y_um']}"
        elif group["edge"] in ("north", "south"):
            span = f"x {first['x_um']}" if first is last else f"x {first['x_um']} to {last['x_um']}"
        else:
            span = ""
        table.append({"pins": name, "direction": group["direction"], "edge": group["edge"],
                      "layer": group["layer"], "span": span, "clock_or_reset": group["clock_or_reset"]})
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="LEVEL=DEF")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--summary", required=True, help="the top's pins by bus, for the integration notes")
    parser.add_argument("--run", required=True, help="the run that wrote the tables")
    args = parser.parse_args()

    levels = []
    for entry in args.defs:
        level, _, path = entry.partition("=")
        if level not in DOMAINS:
            fail(f"no rules for level {level}")
        rows = sorted(read_def(path, level), key=edge_order)
        levels.append((level, path, rows))
        print(f"handoff pins: {level}, {len(rows)} pins from {path}")

    with open(args.csv, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=FIELDS)
        writer.writeheader()
        for _, _, rows in levels:
            writer.writerows(rows)

    columns = ["pin", "direction", "edge", "layer", "x_um", "y_um", "clock_or_reset"]
    headers = ["Pin", "Dir", "Edge", "Layer", "X (um)", "Y (um)", "Clock or reset"]
    lines = ["Pin order", "=========", "",
             f"Written by scripts/handoff_pins.py from the final DEF of each level, {args.run}.",
             "Positions are pin centres from the level's lower left corner. West and east",
             "edges run north to south, north and south edges west to east.", ""]
    for level, path, rows in levels:
        lines += [level, "-" * len(level), ""] + rst_table(rows, columns, headers) + [""]
    pathlib.Path(args.rst).write_text("\n".join(lines))

    top = next((rows for level, _, rows in levels if level == "peq_slice"), None)
    if top is None:
        fail("no peq_slice DEF for the summary")
    summary = group_buses(top)
    lines = rst_table(summary, ["pins", "direction", "edge", "layer", "span", "clock_or_reset"],
                      ["Pins", "Dir", "Edge", "Layer", "Centres (um)", "Clock or reset"])
    pathlib.Path(args.summary).write_text("\n".join(lines) + "\n")
    print(f"handoff pins: wrote {args.csv}, {args.rst} and {args.summary}")


if __name__ == "__main__":
    main()
