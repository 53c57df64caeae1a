#!/usr/bin/env python3
"""Placed cells of a level by class"""

import argparse
import collections
import csv
import re
import sys

FILL_MASTER = re.compile(r"^(FILLER|FILL|DECAP)")
TAP_MASTER = re.compile(r"^TAPCELL")
SEQUENTIAL_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB)")
# The buffer goals count the clock inverters too, which repair can size a
# synthesis inverter up to
COUNTED_BUFFER_MASTER = re.compile(r"^(BUF|INV|HB|CKINV)")
THRESHOLD = re.compile(r"^(.*)_ASAP7_75t_(L|R|SL)$")
BIT = re.compile(r"\[\d+\]$")
SIZE = re.compile(r"x\w+$")
PLAIN_FLOP = re.compile(r"^DFF([HL])QN(x\d+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(\s*$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
SPARE_NAME = re.compile(r"^spare_")

# Inserted cells by name, tried in this order
NAME_CLASSES = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv|cts)|_clock_buffer\d*$|_delay\d*$")),
    ("scan enable tree", re.compile(r"^scan_en_")),
    ("scan chain", re.compile(r"^(scan_lockup|scan_out_buffer)")),
    ("hold buffers", re.compile(r"^hold")),
    ("timing repair", re.compile(r"^(rebuffer|split|remap|clone)")),
    ("DRV repair", re.compile(r"^(load_slew|max_length|max_cap|wire)")),
    ("port buffers", re.compile(r"^(input|output)\d|_port_buffer\d*$")),
]

CLASS_ORDER = [
    "taps",
    "macros",
    "synthesis, kept",
    "synthesis, scan swap",
    "synthesis, scan swap and resized",
    "synthesis, resized",
    "synthesis, threshold swap",
    "synthesis, resized and threshold swap",
    "clock tree",
    "scan enable tree",
    "scan chain",
    "hold buffers",
    "timing repair",
    "DRV repair",
    "port buffers",
    "other",
    "spare cells",
    "fill and decap (not counted as cells)",
]
INSERTED_CLASSES = CLASS_ORDER[CLASS_ORDER.index("clock tree"):CLASS_ORDER.index("other") + 1]

# Buffers and inverters by master
BUFFER_EXCLUDED = ["clock tree", "scan enable tree", "scan chain", "port buffers", "spare cells"]
REPAIR_CLASSES = ["timing repair", "DRV repair", "hold buffers"]
INSERTED_BUFFER_PARTS = REPAIR_CLASSES + ["no class"]


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def name_pattern(name):
    return re.sub(r"\d+", "*", name)


def module_of(name, depth):
    return ".".join(name.split(".")[:-1][:depth]) or "(top)"


# LEF: macro class and pin directions

def read_lefs(paths):
    classes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                    pin = None
                    directions[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and macro not in classes:
                    classes[macro] = words[1]
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not classes:
        raise InputError("no MACRO in the LEF files")
    return classes, directions


# Synthesized netlist: instance name to master

def read_netlist(path):
    masters = {}
    with open(path) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            name = match.group(2)
            if name.startswith("\\"):
                name = name[1:]
            masters[name] = match.group(1)
    if not masters:
        raise InputError(f"{path}: no cell instance found")
    return masters


# DEF: components and net connections

def read_def(path):
    components = {}
    declared = None
    nets = {}
    clock_nets = set()
    declared_nets = None
    section = None
    statement = None
    net = None
    connecting = False

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()

            if section is None:
                if words[0] == "COMPONENTS":
                    declared = int(words[1])
                    section = "COMPONENTS"
                elif words[0] == "NETS":
                    declared_nets = int(words[1])
                    section = "NETS"
                continue

            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "COMPONENTS" and statement is not None:
                    raise InputError(f"{path}:{number}: component {statement[0]} has no closing ';'")
                section = None
                continue

            if section == "COMPONENTS":
                if words[0] == "-":
                    if statement is not None:
                        raise InputError(f"{path}:{number}: component {statement[0]} has no closing ';'")
                    if len(words) < 3:
                        raise InputError(f"{path}:{number}: unparsed line in COMPONENTS: {text}")
                    statement = [unescape(words[1]), words[2], None]
                elif words[0] == "+" and statement is not None:
                    pass
                else:
                    raise InputError(f"{path}:{number}: unparsed line in COMPONENTS: {text}")
                for status in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                    if status in words:
                        statement[2] = status
                if words[-1] == ";":
                    name, master, status = statement
                    if name in components:
                        raise InputError(f"{path}:{number}: component {name} appears twice")
                    components[name] = (master, status)
                    statement = None
                continue

            if words[0] == "-":
                net = unescape(words[1])
                if net in nets:
                    raise InputError(f"{path}:{number}: net {net} appears twice")
                nets[net] = []
                connecting = True
                text = text.split(None, 2)[2] if len(words) > 2 else ""
            elif net is None:
                raise InputError(f"{path}:{number}: unparsed line in NETS: {text}")
            if "USE CLOCK" in text:
                clock_nets.add(net)
            if connecting:
                head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
                for instance, pin in CONNECTION.findall(head[0]):
                    nets[net].append((unescape(instance), unescape(pin)))
                if len(head) > 1:
                    connecting = False

    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if section is not None:
        raise InputError(f"{path}: section {section} has no END")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} components, {len(components)} were read")
    if declared_nets is None:
        raise InputError(f"{path}: no NETS section")
    if len(nets) != declared_nets:
        raise InputError(f"{path}: NETS declares {declared_nets} nets, {len(nets)} were read")
    unplaced = [name for name, (_, status) in components.items() if status not in ("PLACED", "FIXED", "COVER")]
    if unplaced:
        raise InputError(f"{path}: {len(unplaced)} components are not placed, such as {unplaced[0]}")
    return components, nets, clock_nets


# Connectivity

class Layout:
    def __init__(self, components, nets, clock_nets, directions, partitions, depth):
        self.components = components
        self.partitions = partitions
        self.depth = depth
        self.nets = nets
        self.clock_nets = clock_nets
        self.directions = directions
        self.pins = collections.defaultdict(dict)
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    self.pins[instance][pin] = net

    def direction(self, instance, pin):
        master = self.components[instance][0]
        if pin not in self.directions.get(master, {}):
            raise InputError(f"pin {pin} of {master} ({instance}) is in no LEF")
        return self.directions[master][pin]

    def outputs(self, instance):
        return [net for pin, net in self.pins[instance].items() if self.direction(instance, pin) == "OUTPUT"]

    def loads(self, net):
        result = []
        for instance, pin in self.nets[net]:
            if instance == "PIN":
                result.append((instance, pin))
            elif self.direction(instance, pin) != "OUTPUT":
                result.append((instance, pin))
        return result

    def drives_clock(self, instance):
        return any(net in self.clock_nets for net in self.outputs(instance))


# Classes

def classify(layout, synthesized, macro_classes):
    classes = {}
    for name, (master, _) in layout.components.items():
        if master not in macro_classes:
            raise InputError(f"master {master} of {name} is in no LEF")
        if FILL_MASTER.match(master):
            classes[name] = "fill and decap (not counted as cells)"
        elif TAP_MASTER.match(master):
            classes[name] = "taps"
        elif macro_classes[master].startswith("BLOCK"):
            classes[name] = "macros"
        elif SPARE_NAME.match(name):
            classes[name] = "spare cells"
        elif name in synthesized:
            classes[name] = synthesis_class(synthesized[name], master)
        else:
            classes[name] = inserted_class(layout, name)
    return classes


def synthesis_class(before, after):
    if before == after:
        return "synthesis, kept"
    old = THRESHOLD.match(before)
    new = THRESHOLD.match(after)
    old_base, old_threshold = old.groups() if old else (before, None)
    new_base, new_threshold = new.groups() if new else (after, None)
    # The flow swaps each DFFHQNxN or DFFLQNxN for the SDFHxN or SDFLxN of
    # the same threshold, so any other scan master was resized afterwards
    flop = PLAIN_FLOP.match(old_base)
    if flop and new_base.startswith("SDF"):
        twin = f"SDF{flop.group(1)}{flop.group(2)}"
        if new_base == twin and new_threshold == old_threshold:
            return "synthesis, scan swap"
        return "synthesis, scan swap and resized"
    if old_base == new_base:
        return "synthesis, threshold swap"
    if old_threshold == new_threshold:
        return "synthesis, resized"
    return "synthesis, resized and threshold swap"


def inserted_class(layout, name):
    for label, pattern in NAME_CLASSES:
        if pattern.search(name):
            if label == "port buffers" and layout.drives_clock(name):
                return "clock tree"
            return label
    # Buffers that the flow put on clock nets under names of its own, such as
    # the forwarded clock's capture and write buffers, belong to the tree
    if layout.drives_clock(name):
        return "clock tree"
    return "other"


# Hold buffer loads and timing repair modules

def load_class(layout, classes, instance, pin, with_macro):
    if instance == "PIN":
        return "output port"
    master = layout.components[instance][0]
    base = THRESHOLD.sub(r"\1", master)
    if classes[instance] == "macros":
        kind = "partition" if master in layout.partitions else "SRAM"
        macro = f" {instance}" if with_macro else ""
        return f"{kind}{macro} {BIT.sub('', pin)}"
    if SEQUENTIAL_MASTER.match(base):
        if pin == "SI":
            return "scan input SI"
        if pin == "D":
            return "flop D"
        return f"{pin} of {SIZE.sub('', base)}"
    if BUFFER_MASTER.match(base):
        return f"buffer/inverter input ({classes[instance]})"
    return "logic gate input"


def load_module(layout, classes, instance):
    if instance == "PIN":
        return "(port)"
    if classes[instance] == "macros":
        return instance
    return module_of(instance, layout.depth)


def is_inserted(classes, instance):
    return instance != "PIN" and classes[instance] in INSERTED_CLASSES


def end_loads(layout, classes, start):
    ends = []
    seen = {start}
    pending = [start]
    while pending:
        instance = pending.pop()
        for net in layout.outputs(instance):
            for load, pin in layout.loads(net):
                master = layout.components[load][0] if load != "PIN" else ""
                if classes.get(load) != "macros" and BUFFER_MASTER.match(master):
                    if load not in seen:
                        seen.add(load)
                        pending.append(load)
                else:
                    ends.append((load, pin))
    return ends


def most_common(labels):
    return sorted(labels.items(), key=lambda item: (-item[1], item[0]))[0][0]


def hold_breakdown(layout, classes):
    """Each hold buffer once, under the most common of its loads"""
    by_load = collections.Counter()
    load_pins = collections.Counter()
    by_end = collections.Counter()
    for name in sorted(classes):
        if classes[name] != "hold buffers":
            continue
        direct = collections.Counter()
        for net in layout.outputs(name):
            for load, pin in layout.loads(net):
                direct[load_class(layout, classes, load, pin, True)] += 1
        if not direct:
            raise InputError(f"hold buffer {name} has no load")
        load_pins.update(direct)
        by_load[most_common(direct)] += 1

        ends = end_loads(layout, classes, name)
        if not ends:
            raise InputError(f"hold buffer {name} reaches no load")
        by_end[most_common(collections.Counter((load_class(layout, classes, load, pin, False),
                                                load_module(layout, classes, load)) for load, pin in ends))] += 1
    return by_load, load_pins, by_end


def nearest_modules(layout, classes, start):
    """Modules of the first cells from synthesis, macros or ports met through inserted cells"""
    found = collections.Counter()
    seen = {start}
    pending = [start]
    spares = 0
    while pending:
        instance = pending.pop()
        for net in layout.pins[instance].values():
            for other, _ in layout.nets[net]:
                if other in seen:
                    continue
                if classes.get(other) == "spare cells":
                    spares += 1
                    continue
                seen.add(other)
                if is_inserted(classes, other):
                    pending.append(other)
                else:
                    found[load_module(layout, classes, other)] += 1
    # A repair cell on a scan link between two spare flops serves them alone
    if not found and spares:
        found["(spare cells)"] += 1
    return found


def repair_breakdown(layout, classes):
    table = collections.Counter()
    for name in sorted(classes):
        if classes[name] != "timing repair":
            continue
        modules = nearest_modules(layout, classes, name)
        if not modules:
            raise InputError(f"timing repair cell {name} meets no cell from synthesis")
        module = most_common(modules)
        kind = re.match(r"[A-Za-z]+", name).group(0)
        table[(module, kind)] += 1
    return table


# Buffers and inverters by master

def buffer_count(layout, classes):
    """Synthesis and inserted buffers whatever their names, the trees, ports, scan and spares apart"""
    count = collections.Counter()
    for name, (master, _) in layout.components.items():
        label = classes[name]
        if label in ("fill and decap (not counted as cells)", "taps", "macros"):
            continue
        if label in REPAIR_CLASSES:
            count[("repair by name", "total")] += 1
        if not COUNTED_BUFFER_MASTER.match(master):
            # Timing repair's remapped gates are logic, so the count by master
            # leaves them out. The buffer goal was set on the name classes,
            # which hold them, so the rows by name are written for comparison.
            if label in REPAIR_CLASSES:
                count[("repair by name", "other masters")] += 1
            continue
        count[("all", "")] += 1
        if label in REPAIR_CLASSES:
            count[("repair by name", "buffers and inverters")] += 1
        if label in BUFFER_EXCLUDED:
            count[("excluded", label)] += 1
        elif layout.drives_clock(name):
            count[("excluded", "clock tree")] += 1
        elif label.startswith("synthesis"):
            count[("synthesis", "")] += 1
        elif label in REPAIR_CLASSES:
            count[("inserted", label)] += 1
        elif label == "other":
            count[("inserted", "no class")] += 1
        else:
            raise InputError(f"buffer {name} ({master}) of class {label} fits no buffer group")
    count[("inserted", "total")] = sum(count[("inserted", part)] for part in INSERTED_BUFFER_PARTS)

    rows = [("synthesis", "")]
    rows += [("inserted", part) for part in INSERTED_BUFFER_PARTS + ["total"]]
    rows += [("excluded", label) for label in BUFFER_EXCLUDED]
    rows += [("all", "")]
    rows += [("repair by name", item) for item in ("buffers and inverters", "other masters", "total")]
    parts = count[("synthesis", "")] + count[("inserted", "total")] \
        + sum(count[("excluded", label)] for label in BUFFER_EXCLUDED)
    if parts != count[("all", "")]:
        raise InputError(f"the buffer groups hold {parts} cells, the layout {count[('all', '')]} buffers and inverters")
    return [(group, item, count[(group, item)]) for group, item in rows]


# Report

def print_table(title, header, rows, out):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(f"\n{title}", file=out)
    line = "  ".join("-" * width for width in widths)
    print(line, file=out)
    for index, row in enumerate([header] + rows):
        cells = [str(cell).ljust(width) if column == 0 or not isinstance(cell, int) else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip(), file=out)
        if index == 0:
            print(line, file=out)
    print(line, file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", nargs="*", default=[], help="masters that are partitions")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a module")
    parser.add_argument("--csv", help="CSV file to write")
    args = parser.parse_args()

    try:
        print(f"cells: reading {len(args.lef)} LEF files", file=sys.stderr)
        macro_classes, directions = read_lefs(args.lef)
        print(f"cells: reading {args.netlist}", file=sys.stderr)
        synthesized = read_netlist(args.netlist)
        print(f"cells: reading {args.def_file}", file=sys.stderr)
        components, nets, clock_nets = read_def(args.def_file)
        print(f"cells: {len(components)} components, {len(nets)} nets", file=sys.stderr)
        layout = Layout(components, nets, clock_nets, directions, set(args.partition), args.depth)
        classes = classify(layout, synthesized, macro_classes)
        print("cells: tracing hold buffers and timing repair", file=sys.stderr)
        by_load, load_pins, by_end = hold_breakdown(layout, classes)
        repair = repair_breakdown(layout, classes)
        buffers = buffer_count(layout, classes)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"cells: error: {error}", file=sys.stderr)
        return 1

    counts = collections.Counter(classes.values())
    patterns = collections.Counter()
    for name, label in classes.items():
        if label in INSERTED_CLASSES or label in ("taps", "spare cells"):
            patterns[(label, name_pattern(name))] += 1
    total = sum(counts[label] for label in CLASS_ORDER)
    if total != len(components):
        print(f"cells: error: the classes hold {total} components, the layout {len(components)}", file=sys.stderr)
        return 1

    synthesized_cells = [name for name, master in synthesized.items() if macro_classes.get(master) != "BLOCK"]
    missing = [name for name in synthesized_cells if name not in components]
    cells = len(components) - counts["fill and decap (not counted as cells)"] - counts["taps"] - counts["macros"] \
        - counts["spare cells"]
    out = sys.stdout
    print(f"Cell classes of {args.def_file}", file=out)
    print(f"synthesized netlist: {len(synthesized_cells)} cells and {len(synthesized) - len(synthesized_cells)} "
          f"macros, {len(missing)} of its cells are not in the layout", file=out)
    print(f"layout: {len(components)} components, {cells} cells besides taps, macros, spare cells and fill, "
          f"{counts['spare cells']} spare cells", file=out)

    rows = []
    csv_rows = []
    for label in CLASS_ORDER:
        rows.append([label, counts[label], f"{100.0 * counts[label] / len(components):.2f}"])
        csv_rows.append(["class", label, "", counts[label]])
    rows.append(["total", total, "100.00"])
    csv_rows.append(["class", "total", "", total])
    print_table("Components by class", ["class", "components", "%"], rows, out)

    rows = []
    for group, item, count in buffers:
        rows.append([group, item, count])
        csv_rows.append(["buffers", group, item, count])
    print_table("Buffers and inverters by master", ["group", "class", "cells"], rows, out)

    rows = []
    for (label, pattern), count in sorted(patterns.items(), key=lambda item: (CLASS_ORDER.index(item[0][0]),
                                                                             -item[1], item[0][1])):
        rows.append([label, pattern, count])
        csv_rows.append(["name", label, pattern, count])
    print_table("Inserted cells, spare cells and taps by name", ["class", "name", "cells"], rows, out)

    rows = []
    for label in sorted(load_pins, key=lambda label: (-by_load[label], -load_pins[label], label)):
        rows.append([label, by_load[label], load_pins[label]])
        csv_rows.append(["hold load", label, "buffers", by_load[label]])
        csv_rows.append(["hold load", label, "pins", load_pins[label]])
    rows.append(["total", sum(by_load.values()), sum(load_pins.values())])
    print_table("Hold buffers by the pins they drive (each buffer under its most common load)",
                ["load", "buffers", "load pins"], rows, out)

    rows = []
    for (label, module), count in sorted(by_end.items(), key=lambda item: (-item[1], item[0])):
        rows.append([label, module, count])
        csv_rows.append(["hold end load", f"{label} in {module}", "buffers", count])
    rows.append(["total", "", sum(by_end.values())])
    print_table("Hold buffers by the load past the buffers and inverters behind them, and its module",
                ["end load", "module", "buffers"], rows, out)

    kinds = sorted({kind for _, kind in repair})
    modules = sorted({module for module, _ in repair}, key=lambda module: (-sum(repair[(module, kind)]
                                                                                for kind in kinds), module))
    rows = []
    for module in modules:
        row = [module] + [repair[(module, kind)] for kind in kinds]
        rows.append(row + [sum(row[1:])])
        for kind in kinds:
            if repair[(module, kind)]:
                csv_rows.append(["timing repair", module, kind, repair[(module, kind)]])
    rows.append(["total"] + [sum(repair[(module, kind)] for module in modules) for kind in kinds]
                + [sum(repair.values())])
    print_table("Timing repair cells by the module of the cells from synthesis next to them",
                ["module"] + kinds + ["total"], rows, out)

    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["section", "class", "item", "count"])
            writer.writerows(csv_rows)
        print(f"cells: wrote {args.csv}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
