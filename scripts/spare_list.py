#!/usr/bin/env python3
"""Spare cells of a layout"""

import argparse
import collections
import csv
import decimal
import os
import re
import sys
import textwrap

SPARE_NAME = re.compile(r"^spare_")
CLUSTER = re.compile(r"^spare_(\d+)_")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
USED_LINE = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)$")
HEADER = ["name", "master", "x_um", "y_um", "use"]
COLUMNS = [
    ["``name``", "instance name"],
    ["``master``", "cell"],
    ["``x_um``", "x of the cell's origin in the DEF, in um"],
    ["``y_um``", "y of the cell's origin in the DEF, in um"],
    ["``use``", "signal that the cell makes in a change, empty for a free spare"],
]

# What each spare master does, by its name without drive and threshold
FUNCTIONS = {
    "INV": "inverter",
    "BUF": "buffer",
    "NAND2": "NAND2",
    "NOR2": "NOR2",
    "AND2": "AND2",
    "OR2": "OR2",
    "AOI21": "AND-OR-invert",
    "OAI21": "OR-AND-invert",
    "AOI22": "AND-OR-invert",
    "OAI22": "OR-AND-invert",
    "XOR2": "XOR",
    "XNOR2": "XNOR",
    "SDFH": "scan flop",
    "SDFL": "scan flop",
    "TIELO": "ties",
    "TIEHI": "ties",
}

Spare = collections.namedtuple("Spare", "name master cluster x y")
Used = collections.namedtuple("Used", "spare role")


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def microns(value, units):
    return f"{value / units:.3f}"


def read_components(path):
    units = None
    declared = None
    components = []
    statement = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()

            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    if len(words) < 2 or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: unparsed COMPONENTS line: {text}")
                    declared = int(words[1])
                continue

            if words[:2] == ["END", "COMPONENTS"]:
                if statement is not None:
                    raise InputError(f"{path}:{number}: component {statement[0]} has no closing ';'")
                break
            if words[0] == "-" and statement is None and len(words) >= 3:
                statement = [unescape(words[1]), words[2], number, text]
            elif words[0] == "+" and statement is not None:
                statement[3] += " " + text
            else:
                raise InputError(f"{path}:{number}: unparsed line in COMPONENTS: {text}")
            if words[-1] == ";":
                components.append(tuple(statement))
                statement = None
        else:
            raise InputError(f"{path}: no COMPONENTS section, or one without its END")

    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS ahead of COMPONENTS")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} components, {len(components)} were read")
    return units, components


def read_spares(path, units, components):
    spares = []
    for name, master, number, text in components:
        if not SPARE_NAME.match(name):
            continue
        placement = PLACEMENT.search(text)
        if not placement:
            raise InputError(f"{path}:{number}: spare cell {name} is not placed")
        cluster = CLUSTER.match(name)
        spares.append(Spare(name, master, int(cluster.group(1)) if cluster else None,
                            int(placement.group(2)), int(placement.group(3))))
    if not spares:
        raise InputError(f"{path}: no spare cells (spare_*) in the layout")
    return sorted(spares, key=lambda spare: natural_key(spare.name))


def read_used(path, spares, units):
    by_name = {spare.name: spare for spare in spares}
    used = []
    seen = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            found = USED_LINE.match(text)
            if not found:
                raise InputError(f"{path}:{number}: unparsed used-cells line: {text}")
            name, master, role, x, y = found.groups()

            spare = by_name.get(name)
            if spare is None:
                raise InputError(f"{path}:{number}: {name} names no spare cell of the layout")
            if name in seen:
                raise InputError(f"{path}:{number}: {name} is used twice")
            seen.add(name)
            if master != spare.master:
                raise InputError(f"{path}:{number}: {name} is {master}, the layout's is {spare.master}")
            place = [decimal.Decimal(value) * units for value in (x, y)]
            if place != [spare.x, spare.y]:
                raise InputError(f"{path}:{number}: {name} is at ({x}, {y}) um, the layout's is at "
                                 f"({microns(spare.x, units)}, {microns(spare.y, units)}) um")
            used.append(Used(spare, role))
    if not used:
        raise InputError(f"{path}: no used spare cells")
    return used


# LEF: size and class of each macro

def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) >= 2:
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[:1] == ["CLASS"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                    macros[name]["size"] = (decimal.Decimal(words[1]), decimal.Decimal(words[3]))
                elif name and words == ["END", name]:
                    name = None
    if not macros:
        raise InputError("no macros in the LEF files")
    return macros


def master_area(macros, master):
    macro = macros.get(master)
    if macro is None or macro["size"] is None:
        raise InputError(f"no LEF size for {master}")
    width, height = macro["size"]
    return width * height


def placed_cell_area(macros, components):
    """Area of the placed cells without macros, taps and fill, as the layout report counts it"""
    area = decimal.Decimal(0)
    for name, master, number, text in components:
        area_of_master = master_area(macros, master)
        kind = macros[master]["class"]
        if kind.startswith(("BLOCK", "PAD", "RING", "COVER")) or kind in ("CORE WELLTAP", "CORE SPACER"):
            continue
        if master.startswith("FILLER"):
            continue
        area += area_of_master
    return area


def rounded(value, places):
    return str(value.quantize(decimal.Decimal(1).scaleb(-places), rounding=decimal.ROUND_HALF_UP))


def function_of(master):
    stem = re.sub(r"x\w+$", "", master.split("_")[0])
    return FUNCTIONS.get(stem, stem)


def master_kind(master):
    if master.startswith("TIE"):
        return 2
    if re.match(r"^(SDF|DFF)", master):
        return 1
    return 0


def table(header, rows, total=None):
    """Simple RST table, with an optional total row under a rule"""
    every = [header] + rows + ([total] if total else [])
    widths = [max(len(row[column]) for row in every) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    lines = [rule, line(header), rule] + [line(row) for row in rows]
    if total:
        lines += [line(total)]
    return "\n".join(lines + [rule])


def fill(text):
    return textwrap.fill(" ".join(text.split()), 76)


def rst_page(args, units, components, spares, used, macros):
    clusters = sorted({spare.cluster for spare in spares})
    if None in clusters:
        raise InputError("a spare cell's name gives no cluster number (spare_<cluster>_...)")

    # Cells per cluster
    per_cluster = {cluster: collections.Counter() for cluster in clusters}
    for spare in spares:
        per_cluster[spare.cluster][spare.master] += 1
    first = per_cluster[clusters[0]]
    for cluster in clusters:
        if per_cluster[cluster] != first:
            raise InputError(f"cluster {cluster} holds other cells than cluster {clusters[0]}")
    masters = sorted(first, key=lambda master: (master_kind(master), master_area(macros, master), master))

    # Areas
    cluster_area = sum(first[master] * master_area(macros, master) for master in masters)
    spare_area = sum(master_area(macros, spare.master) for spare in spares)
    cell_area = placed_cell_area(macros, components)
    cluster_rows = [[f"``{master}``", str(first[master]), rounded(first[master] * master_area(macros, master), 3),
                     function_of(master)] for master in masters]
    cluster_total = ["total", str(sum(first.values())), rounded(cluster_area, 3), ""]

    inputs = " and ".join([args.def_file] + ([args.used] if args.used else []))
    lefs = ", ".join(os.path.basename(path) for path in args.lef)
    blocks = [
        f".. Generated by make spare-list (scripts/spare_list.py) from {inputs},\n"
        f"   with the cell areas from {lefs}. Do not edit.",
        "Springhare-PEQ spare cells\n==========================",
        fill(f"""From release 1.2 the top, ``peq_slice``, carries spare cells, so that a
            later fix can be made in the metal layers alone. They are placed in {len(clusters)}
            clusters spread over the top's own rows, outside the partitions and SRAMs,
            the blocked channels between partitions and the west strip of lane port
            buffers (x < 4.32 um). The {len(spares)} spare cells take {rounded(spare_area, 2)} um2,
            {rounded(100 * spare_area / cell_area, 1)} % of the {rounded(cell_area, 1)} um2 of the
            top's placed cells (taps, fill and macros left out)."""),
        "Clusters\n--------",
        fill("""Every cluster holds the same cells, set by ``SLICE_SPARE_CELLS`` and
            ``SLICE_SPARE_TIE``. Gates and ties are RVT cells that the flow may use,
            and the flops are the flow's own scan flop. The areas come from the cells'
            LEF."""),
        table(["Cell", "Count", "Area (um2)", "Use"], cluster_rows, cluster_total),
        fill("""Each spare is named ``spare_<cluster>_<kind>_<index>``, for example
            ``spare_3_nand2_0``, and every spare is placed FIRM on legal sites, so
            detailed placement legalizes the other cells around it."""),
        "Connections\n-----------",
        fill("""The gates' inputs are tied low through the net of the cluster's first
            tie (``spare_<cluster>_tie_0``) and their outputs are open. The flops' D
            inputs are on the second tie's net (``spare_<cluster>_tie_1``). Every
            flop is clocked from the core clock's tree, on a leaf that it shares
            with nearby flops, takes its scan enable from the scan_en tree and sits
            on one of the top's scan chains like any other flop of core_clk. The
            gates, the ties and the tie nets are dont_touch, so that repair and
            sweeping keep them. The flops are not, because the clock tree builder
            must move their clock pins."""),
        fill("""To use a spare gate in a fix, you clear its dont_touch, take its inputs
            off the tie net and connect it to the nets of the fix. A spare flop used
            as a register keeps its clock and scan enable. Its D input is moved to
            the new logic, and it stays on its scan chain, so the chain order is
            unchanged."""),
    ]

    # Used spares and what stays free
    if used:
        used_clusters = sorted({entry.spare.cluster for entry in used})
        used_rows = [[f"``{entry.spare.name}``", f"``{entry.spare.master}``", str(entry.spare.cluster),
                      f"{microns(entry.spare.x, units)}, {microns(entry.spare.y, units)}", f"``{entry.role}``"]
                     for entry in used]
        placed = collections.Counter(spare.master for spare in spares)
        taken = collections.Counter(entry.spare.master for entry in used)
        free_rows = [[f"``{master}``", str(placed[master]), str(taken[master]), str(placed[master] - taken[master])]
                     for master in masters]
        free_total = ["total", str(len(spares)), str(len(used)), str(len(spares) - len(used))]
        blocks += [
            "Used spares\n-----------",
            fill(f"""Release {args.release} adds {args.change} as a metal-only change, built from the
                {len(used)} spare cells below in {"clusters" if len(used_clusters) > 1 else "cluster"}
                {" and ".join(str(cluster) for cluster in used_clusters)}. Every used spare keeps its master
                and place. The signal is the name that the ECO stage gives the cell's
                output in the new logic."""),
            table(["Cell", "Master", "Cluster", "Place (x, y um)", "Signal"], used_rows),
            fill(f"""The other {len(spares) - len(used)} spare cells stay free for a later change:"""),
            table(["Cell", "Placed", "Used", "Free"], free_rows, free_total),
        ]

    blocks += [
        "List of spare cells\n-------------------",
        fill("""``doc/spare_cells.csv`` lists every spare cell of the delivered top, one
            row a cell, after a comment line that names its sources and a header
            row. The list and this page are generated by ``make spare-list`` from
            the top's final DEF and the ECO's list of used spares
            (``eco_cells.txt``), so you never edit them by hand. ``SPARE_DEF`` names
            another layout, ``SPARE_USED`` another list of used spares (empty for
            none), and ``SPARE_CSV`` and ``SPARE_RST`` other outputs."""),
        table(["Column", "Contents"], COLUMNS),
        fill("""The list fails, and writes nothing, on a DEF without spare cells or
            with a component line that it cannot read. It also fails on a
            used-cells line that it cannot read, that names no spare cell of the
            layout, or whose master or place differs from the layout's. ``make
            spare-list-self-test`` shows these on small cases."""),
    ]
    return "\n\n".join(blocks) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", nargs="?", default="build/peq_slice/final.def")
    parser.add_argument("--used", help="used spare cells of a change: name, master, signal, x and y in um")
    parser.add_argument("--out", help="CSV file to write")
    parser.add_argument("--rst", help="RST page to write, which needs --lef")
    parser.add_argument("--free", help="free spare cells to write, one a line: name, master, x and y in um")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files with every master of the layout")
    parser.add_argument("--release", help="release that uses the spares of --used")
    parser.add_argument("--change", help="change that uses the spares of --used")
    args = parser.parse_args()

    if not (args.out or args.rst or args.free):
        parser.error("give at least one of --out, --rst and --free")
    if args.rst and not args.lef:
        parser.error("--rst needs --lef")
    if args.rst and args.used and not (args.release and args.change):
        parser.error("--rst with --used needs --release and --change")

    # Read and check every input before writing anything
    try:
        units, components = read_components(args.def_file)
        print(f"spares: {len(components)} components in {args.def_file}", file=sys.stderr)
        spares = read_spares(args.def_file, units, components)
        used = read_used(args.used, spares, units) if args.used else []
        if used:
            print(f"spares: {len(used)} used spare cells in {args.used}", file=sys.stderr)
        page = rst_page(args, units, components, spares, used, read_lefs(args.lef)) if args.rst else None
    except (InputError, OSError, ValueError, decimal.InvalidOperation) as error:
        print(f"spares: error: {error}", file=sys.stderr)
        return 1
    roles = {entry.spare.name: entry.role for entry in used}

    # CSV
    if args.out:
        sources = args.def_file + (f" and {args.used}" if args.used else "")
        with open(args.out, "w", newline="") as stream:
            stream.write(f"# Generated by make spare-list (scripts/spare_list.py) from {sources}\n")
            writer = csv.writer(stream, lineterminator="\n")
            writer.writerow(HEADER)
            for spare in spares:
                writer.writerow([spare.name, spare.master, microns(spare.x, units), microns(spare.y, units),
                                 roles.get(spare.name, "")])
        masters = len({spare.master for spare in spares})
        print(f"spares: wrote {len(spares)} spare cells of {masters} masters, {len(used)} used, to {args.out}",
              file=sys.stderr)

    # Page
    if page:
        with open(args.rst, "w") as stream:
            stream.write(page)
        print(f"spares: wrote {args.rst}", file=sys.stderr)

    # Free spares
    if args.free:
        with open(args.free, "w") as stream:
            for spare in spares:
                if spare.name not in roles:
                    stream.write(f"{spare.name} {spare.master} {microns(spare.x, units)} {microns(spare.y, units)}\n")
        print(f"spares: wrote {len(spares) - len(used)} free spare cells to {args.free}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
