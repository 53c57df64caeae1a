#!/usr/bin/env python3
"""Stand-in layout of the SRAMs, from their LEF"""

import argparse
import pathlib
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, then the SRAMs' LEF files")
    parser.add_argument("--macros", nargs="+", required=True, help="names of the SRAM macros")
    parser.add_argument("--out", required=True, help="GDS file to write")
    return parser.parse_args()


def main():
    args = parse_args()
    for path in args.lef:
        if not pathlib.Path(path).is_file():
            sys.exit(f"sram abstract: input {path} is missing")

    # Read each macro as the kit's technology reads a LEF
    technology = db.Technology()
    technology.load(str(pathlib.Path(args.tech).resolve()))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = []
    config.macro_resolution_mode = 1
    outline = config.cell_outline_layer
    options.lefdef_config = config
    layout = db.Layout()
    for path in args.lef:
        layout.read(path, options)

    # Keep the outline alone. The LEF's pins, drawn as metal, break M4
    # spacing inside the macro (signal pins 24 nm from the supply straps),
    # and the top's wires and vias already cover every pin they reach.
    kept = [index for index in layout.layer_indexes() if layout.get_info(index).name == outline]
    if len(kept) != 1:
        sys.exit(f"sram abstract: no {outline} layer from the LEF")
    for index in layout.layer_indexes():
        if index not in kept:
            layout.clear_layer(index)

    # Check that every SRAM came out with its outline
    for name in args.macros:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"sram abstract: the LEF files hold no macro {name}")
        if cell.shapes(kept[0]).size() != 1:
            sys.exit(f"sram abstract: {name} came out without one outline")
        print(f"sram abstract: {name}, outline {cell.dbbox()}")

    unknown = sorted(cell.name for cell in layout.top_cells() if cell.name not in args.macros)
    if unknown:
        sys.exit(f"sram abstract: unexpected cells {unknown}")
    layout.write(args.out)
    print(f"sram abstract: wrote {args.out}")


if __name__ == "__main__":
    main()
