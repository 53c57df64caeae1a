#!/usr/bin/env python3
"""Picture of a top layout, with the cells of a list marked (an ECO's added cells, or the spare cells)"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Layers of the picture: fill cells are left out
RELEASED, ADDED, MACRO, OUTLINE, SPARE, LEGEND = 1, 2, 3, 4, 5, 6
COLORS = {RELEASED: 0x707070, ADDED: 0xff3030, MACRO: 0x9acd32, OUTLINE: 0xffffff, SPARE: 0x30c8ff, LEGEND: 0xffffff}


def read_sizes(lef_paths):
    """Width and height of each LEF macro, in microns"""
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    if not sizes:
        sys.exit("picture: no macro sizes in the LEF files")
    return sizes


def read_def(path):
    """Die area and placed components (name, master, x, y, orientation) in microns"""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for found in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = found.groups()
        components.append((name, master, int(x) / units, int(y) / units, orient))
    if not components:
        sys.exit(f"picture: no placed components in {path}")
    return die, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--added", required=True, help="list of the added cells, one name first on each line")
    parser.add_argument("--spares", help="list of the free spare cells, marked in a second colour under the added ones")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_def(args.def_path)
    added = {line.split()[0] for line in open(args.added) if line.strip()}
    spares = {line.split()[0] for line in open(args.spares) if line.strip()} - added if args.spares else set()

    # Draw each cell as its outline box
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {number: layout.layer(number, 0) for number in COLORS}
    marked = 0
    spares_marked = 0
    for name, master, x, y, orient in components:
        if master.startswith("FILLER") or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name in added:
            layer = ADDED
            marked += 1
        elif name in spares:
            layer = SPARE
            spares_marked += 1
        elif master.startswith(("fakeram", "peq_lane")):
            layer = MACRO
        else:
            layer = RELEASED
        top.shapes(layers[layer]).insert(db.DBox(x, y, x + width, y + height))
    top.shapes(layers[OUTLINE]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                                db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                                db.DPoint(die[0], die[1])], 0.3))
    if marked != len(added):
        sys.exit(f"picture: {len(added) - marked} of {len(added)} added cells are not placed in the DEF")
    if spares_marked != len(spares):
        sys.exit(f"picture: {len(spares) - spares_marked} of {len(spares)} spare cells are not placed in the DEF")

    # Legend under the die, when there are two kinds of marked cells
    if args.spares:
        text = db.TextGenerator.default_generator()
        size = (die[3] - die[1]) / 60
        y = die[1] - 2 * size
        x = die[0]
        for layer, label in ((ADDED, f"used spares ({marked})"), (SPARE, f"free spares ({spares_marked})")):
            top.shapes(layers[layer]).insert(db.DBox(x, y, x + size, y + size))

            # The generator's glyphs are 0.7 um high at a magnification of 1
            words = text.text(label, layout.dbu, size / 0.7)
            top.shapes(layers[LEGEND]).insert(words.moved(round((x + 1.5 * size) / layout.dbu), round(y / layout.dbu)))
            x += 1.5 * size + words.bbox().width() * layout.dbu + 3 * size

    # Show the added cells above the rest, and the spares just under them
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"
    for number in (RELEASED, MACRO, OUTLINE, LEGEND, SPARE, ADDED):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = COLORS[number]
        properties.frame_color = COLORS[number]
        properties.dither_pattern = 0

        # A spare is a few pixels wide at this scale, so a wide frame keeps it visible
        if args.spares and number in (SPARE, ADDED):
            properties.width = 3
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.out, 800, 932)
    if args.spares:
        print(f"picture: {marked} added cells and {spares_marked} spare cells marked in {args.out}")
    else:
        print(f"picture: {marked} added cells marked in {args.out}")


if __name__ == "__main__":
    main()
