#!/usr/bin/env python3
"""Layout stream from a routed DEF and the cells' GDS"""

import argparse
import os
import pathlib
import sys
import tempfile

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--out", required=True, help="GDS file to write")
    parser.add_argument("--via-layers", nargs="+", default=[],
                        help="GDS layer/datatype pairs of routing vias, such as 25/0, that must hold shapes")
    return parser.parse_args()


def main():
    args = parse_args()
    for path in [args.def_path, args.tech, *args.lef, *args.gds]:
        if not pathlib.Path(path).is_file():
            sys.exit(f"gds: input {path} is missing")

    # Take the kit's layer map from its technology, but give the LEF files by
    # absolute path. The technology's own paths count from the DEF's folder,
    # and a DEF read without the technology LEF loses its vias.
    technology = db.Technology()
    technology.load(str(pathlib.Path(args.tech).resolve()))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(pathlib.Path(path).resolve()) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [str(pathlib.Path(path).resolve()) for path in args.gds]
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    # Read the DEF, with each cell taken from the GDS that its LEF names. The
    # reader reports faults such as an unknown via only as warnings on
    # stdout, so catch them and fail on every one but the note on units.
    print(f"gds: reading {args.def_path}")
    layout = db.Layout()
    with tempfile.TemporaryFile(mode="w+") as messages:
        sys.stdout.flush()
        saved = os.dup(1)
        os.dup2(messages.fileno(), 1)
        try:
            layout.read(args.def_path, options)
        finally:
            os.dup2(saved, 1)
            os.close(saved)
        messages.seek(0)
        warnings = [line.strip() for line in messages if line.strip()]
    faults = [line for line in warnings if "DEF UNITS does not match reader DBU" not in line]
    for line in warnings[:5]:
        print(f"gds: {line}")
    if faults:
        sys.exit(f"gds: {len(faults)} warnings while reading the DEF, such as: {faults[0]}")

    # Check that every cell has a drawn layout and that the top is the design
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"gds: top cells {tops}, expected {args.top} alone")
    top = layout.cell(args.top)
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {sorted(empty)[0]}")

    # Check that the routing vias came through
    for pair in args.via_layers:
        number, datatype = (int(part) for part in pair.split("/"))
        layer = layout.find_layer(number, datatype)
        shapes = 0
        if layer is not None:
            walk = top.begin_shapes_rec(layer)
            while not walk.at_end():
                shapes += 1
                walk.next()
        if shapes == 0:
            sys.exit(f"gds: no via on layer {pair}")
        print(f"gds: {shapes} shapes on layer {pair}")

    layout.write(args.out)
    print(f"gds: wrote {args.out}, {len(list(top.each_child_cell()))} cell masters")


if __name__ == "__main__":
    main()
