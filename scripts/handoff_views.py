#!/usr/bin/env python3
"""Checks of the hand-off's abstracts, timing views and layout"""

import argparse
import hashlib
import pathlib
import re
import sys

# Nominal conditions of the kit's corners, as the views must carry them
CORNERS = {
    "slow": {"tag": "SS", "voltage": 0.63, "temperature": 100.0},
    "typical": {"tag": "TT", "voltage": 0.70, "temperature": 25.0},
    "fast": {"tag": "FF", "voltage": 0.77, "temperature": 0.0},
}


def fail(kind, message):
    print(f"handoff {kind}: FAIL ({message})")
    sys.exit(1)


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def check_origin(kind, path, sources, key):
    """Fail on a view that was made from another layout than the given files.
    The flow's stage key of the view lists the digest of each input it was
    made from, and is rewritten only when an input's content changes. Where
    no key lists an input, the view must at least be newer than it."""
    listed = {}
    if key and pathlib.Path(key).is_file():
        for line in pathlib.Path(key).read_text().splitlines():
            words = line.split()
            if len(words) == 3 and words[0] == "file":
                listed[pathlib.Path(words[1]).name] = words[2]
    for source in sources:
        if not pathlib.Path(source).is_file():
            fail(kind, f"missing {source}")
        name = pathlib.Path(source).name
        if name in listed:
            if listed[name] != digest(source):
                fail(kind, f"{path} was made from another {name} than {source}, by its stage key")
        elif pathlib.Path(path).stat().st_mtime < pathlib.Path(source).stat().st_mtime:
            fail(kind, f"{path} is older than {source}, and no stage key shows that it was made from it")


def read_text(kind, path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(kind, f"missing {path}")
    return path.read_text()


def def_outline_and_pins(kind, path):
    """The die size in um and the signal and supply pin names of a DEF"""
    text = read_text(kind, path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        fail(kind, f"can't read the units, die area or pins of {path}")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    names = re.findall(r"^\s*- (\S+) \+ NET", pins.group(1), re.M)
    if not names:
        fail(kind, f"{path} lists no pin")
    return ((x1 - x0) / scale, (y1 - y0) / scale), set(names)


def check_lef(args):
    text = read_text("lef", args.lef)
    check_origin("lef", args.lef, args.made_from, args.key)
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        fail("lef", f"{args.lef} has no complete MACRO")
    name, body = macro.groups()
    if name != args.cell:
        fail("lef", f"{args.lef} describes {name}, not {args.cell}")
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
    if not size:
        fail("lef", f"{args.lef} gives no SIZE")
    pins = set(re.findall(r"^\s*PIN (\S+)\s*$", body, re.M))
    ends = set(re.findall(r"^\s*END (\S+)\s*$", body, re.M))
    unclosed = pins - ends
    if unclosed:
        fail("lef", f"{len(unclosed)} pins are not closed, {sorted(unclosed)[:3]}")
    (width, height), def_pins = def_outline_and_pins("lef", args.def_file)
    lef_size = (float(size.group(1)), float(size.group(2)))
    problems = []
    if abs(lef_size[0] - width) > 0.0005 or abs(lef_size[1] - height) > 0.0005:
        problems.append(f"size {lef_size[0]} x {lef_size[1]} um against the layout's {width} x {height} um")
    missing = sorted(def_pins - pins)
    extra = sorted(pins - def_pins)
    if missing:
        problems.append(f"{len(missing)} layout pins absent, {' '.join(missing[:5])}")
    if extra:
        problems.append(f"{len(extra)} pins not in the layout, {' '.join(extra[:5])}")
    if problems:
        fail("lef", "; ".join(problems))
    print(f"handoff lef: PASS ({name}, {lef_size[0]} x {lef_size[1]} um, {len(pins)} pins as in the layout)")


def check_liberty(args):
    text = read_text("liberty", args.lib)
    check_origin("liberty", args.lib, args.made_from, args.key)
    corner = CORNERS[args.corner]
    problems = []
    library = re.search(r"^library \((\S+)\)", text, re.M)
    expected_library = f"{args.cell}_{args.corner}"
    if not library or library.group(1) != expected_library:
        problems.append(f"library {library.group(1) if library else 'none'}, not {expected_library}")
    for field in ("voltage", "temperature"):
        found = re.search(rf"^\s*nom_{field} : ([0-9.]+);", text, re.M)
        if not found or abs(float(found.group(1)) - corner[field]) > 1e-6:
            problems.append(f"nom_{field} {found.group(1) if found else 'none'}, not {corner[field]}")
    cells = re.findall(r'^\s*cell \("([^"]+)"\)', text, re.M)
    if cells != [args.cell]:
        problems.append(f"cells {cells}, not [{args.cell}]")
    if text.count("{") != text.count("}"):
        problems.append("unbalanced braces, so the file is cut short")
    _, def_pins = def_outline_and_pins("liberty", args.def_file)
    supply = set(re.findall(r'^\s*pg_pin\("([^"]+)"\)', text, re.M))
    pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
    missing = sorted(def_pins - pins - supply)
    if missing:
        problems.append(f"{len(missing)} layout pins absent, {' '.join(missing[:5])}")

    # The session that wrote the view must have read this corner's libraries alone
    reads = read_text("liberty", args.reads).split()
    libraries = [path for path in reads if re.search(r"\.lib(\.gz)?$", path)]
    if not libraries:
        problems.append(f"{args.reads} lists no library, so the session's inputs are unknown")
    others = [tag for tag in ("SS", "TT", "FF") if tag != corner["tag"]]
    view_names = [name for name in CORNERS if name != args.corner]
    for path in libraries:
        name = pathlib.Path(path).name
        kit_tag = re.search(r"_(SS|TT|FF)_", name)
        view = re.search(r"_(slow|typical|fast)\.lib$", name)
        if kit_tag and kit_tag.group(1) in others:
            problems.append(f"the session also read {name}, of another corner")
        elif view and view.group(1) in view_names:
            problems.append(f"the session also read {name}, of another corner")
    if problems:
        fail("liberty", "; ".join(problems))
    print(f"handoff liberty: PASS ({args.cell} {args.corner}, {corner['voltage']} V, {corner['temperature']:g} C, "
          f"{len(pins)} pins, {len(libraries)} libraries of this corner read)")


def check_gds(args):
    path = pathlib.Path(args.gds)
    if not path.is_file():
        fail("gds", f"missing {path}")
    check_origin("gds", path, args.made_from, args.key)
    try:
        import klayout.db as kdb
    except ImportError as error:
        fail("gds", f"no KLayout module ({error})")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail("gds", f"can't read {path} ({error})")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail("gds", f"top cells {tops}, not [{args.top}]")
    top = layout.cell(args.top)
    problems = []
    for entry in args.instances:
        name, count = entry.split("=")
        cell = layout.cell(name)
        if cell is None:
            problems.append(f"no cell {name}")
            continue
        placed = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell.name == name)
        if placed != int(count):
            problems.append(f"{placed} instances of {name} in {args.top}, not {count}")
        elif cell.bbox().empty():
            problems.append(f"{name} is empty")
    if problems:
        fail("gds", "; ".join(problems))
    box = top.dbbox()
    print(f"handoff gds: PASS ({args.top}, {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells, {', '.join(args.instances) or 'no placed blocks checked'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="an abstract against the layout's outline and pins")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--cell", required=True)
    liberty = commands.add_parser("liberty", help="a timing view against its corner and the layout's pins")
    liberty.add_argument("--lib", required=True)
    liberty.add_argument("--def", dest="def_file", required=True)
    liberty.add_argument("--cell", required=True)
    liberty.add_argument("--corner", choices=sorted(CORNERS), required=True)
    liberty.add_argument("--reads", required=True, help="the files that the writing session read, one a line")
    gds = commands.add_parser("gds", help="a stream's top cell and the blocks placed in it")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--instances", nargs="*", default=[], metavar="CELL=COUNT")
    for command in (lef, liberty, gds):
        command.add_argument("--made-from", nargs="*", default=[], metavar="FILE",
                             help="layout files that the view must be made from")
        command.add_argument("--key", help="the flow's stage key of the view")
    args = parser.parse_args()
    {"lef": check_lef, "liberty": check_liberty, "gds": check_gds}[args.command](args)


if __name__ == "__main__":
    main()
