#!/usr/bin/env python3
"""Buffers, area and power of the top by cause"""

import argparse
import collections
import csv
import json
import os
import re
import statistics
import sys
import tomllib

from cell_classes import BUFFER_MASTER, FILL_MASTER, NAME_CLASSES, SEQUENTIAL_MASTER, TAP_MASTER, THRESHOLD

REPAIR_CLASSES = ["timing repair", "DRV repair", "hold buffers"]
CELLS_CSV_CLASSES = ["taps", "macros", "clock tree", "scan enable tree", "scan chain", "hold buffers",
                     "timing repair", "DRV repair", "port buffers", "fill and decap (not counted as cells)"]
CLASS_ORDER = ["partitions", "SRAMs", "clock tree", "clock gates and muxes", "registers", "logic",
               "timing repair", "DRV repair", "hold buffers", "port buffers", "scan enable tree", "scan chain",
               "synthesis buffers", "spare cells", "taps", "fill and decap"]
GROUP_ORDER = ["partial sums into the combiner", "other partition outputs", "kernel bank SRAM pins",
               "history SRAM pins", "kernel load into the partitions", "other partition inputs", "scan links",
               "AXI ports", "east output ports", "other ports", "ECO cells"]
NET_ONLY_GROUPS = ["clock nets", "scan enable tree", "no loads"]
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "pad_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "cell_area_um2",
           "wire_length_um"]
BIT = re.compile(r"\[\d+\]")
# Sign-off's figures carry about 15 digits, so a larger gap is a join that misses something
TOLERANCE_MW = 0.001


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def base_master(master):
    return THRESHOLD.sub(r"\1", master)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


# Tables in

def read_tsv(path, columns):
    with open(path, newline="") as stream:
        lines = stream.read().splitlines()
    if not lines:
        raise InputError(f"{path}: empty")
    header = lines[0].split("\t")
    if header != columns:
        raise InputError(f"{path}:1: header is {' '.join(header)}, expected {' '.join(columns)}")
    rows = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise InputError(f"{path}:{line_number}: {len(fields)} fields, expected {len(columns)}")
        rows.append((f"{path}:{line_number}", dict(zip(columns, fields))))
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def read_layout_instances(path):
    instances = {}
    for where, row in read_tsv(path, ["instance", "master", "type", "x_um", "y_um", "area_um2"]):
        name = unescape(row["instance"])
        if name in instances:
            raise InputError(f"{where}: instance {name} appears twice")
        for column in ("x_um", "y_um"):
            number(row[column], where)
        instances[name] = {"master": row["master"], "type": row["type"], "area": number(row["area_um2"], where)}
    return instances


def pin_list(text, where):
    pins = []
    for word in text.split():
        instance, slash, pin = unescape(word).rpartition("/")
        if not slash or not instance or not pin:
            raise InputError(f"{where}: '{word}' is not instance/pin")
        pins.append((instance, pin))
    return pins


def read_layout_nets(path, instances):
    nets = {}
    for where, row in read_tsv(path, ["net", "type", "driver", "loads", "wire_um", "span_um"]):
        name = unescape(row["net"])
        if name in nets:
            raise InputError(f"{where}: net {name} appears twice")
        if row["type"] not in ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF", "ANALOG"):
            raise InputError(f"{where}: net {name} has type {row['type']}")
        drivers = pin_list(row["driver"], where)
        loads = pin_list(row["loads"], where)
        if len(drivers) > 1:
            raise InputError(f"{where}: net {name} has {len(drivers)} drivers")
        for instance, _ in drivers + loads:
            if instance != "PIN" and instance not in instances:
                raise InputError(f"{where}: net {name} names instance {instance}, which the layout lacks")
        nets[name] = {"type": row["type"], "driver": drivers[0] if drivers else None, "loads": loads,
                      "wire": number(row["wire_um"], where), "span": number(row["span_um"], where)}
    return nets


def read_power(path, instances):
    power = {}
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    for where, row in read_tsv(path, columns):
        name = unescape(row["instance"])
        if name in power:
            raise InputError(f"{where}: instance {name} appears twice")
        if name not in instances:
            raise InputError(f"{where}: instance {name} is not in the layout")
        if row["cell"] != instances[name]["master"]:
            raise InputError(f"{where}: {name} is {row['cell']} here and {instances[name]['master']} in the layout")
        values = [number(row[column], where) for column in columns[2:]]
        # The timer sums in single precision
        if abs(sum(values[:3]) - values[3]) > 1e-15 + 1e-6 * abs(values[3]):
            raise InputError(f"{where}: the parts of {name} do not add up to its total")
        power[name] = dict(zip(["internal", "switching", "leakage", "total"], (value * 1e3 for value in values)))
    missing = [name for name in instances if name not in power]
    if missing:
        raise InputError(f"{path}: {len(missing)} instances of the layout are missing, such as {missing[0]}")
    return power


def read_figures(path, names):
    with open(path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}") from None
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    for name in names:
        if not isinstance(figures.get(name), (int, float)):
            raise InputError(f"{path}: figure {name} is missing or not a number")
    return report, figures


def read_cell_counts(path):
    counts = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != ["section", "class", "item", "count"]:
            raise InputError(f"{path}:1: not a cell-class table")
        for line_number, row in enumerate(reader, 2):
            if len(row) != 4:
                raise InputError(f"{path}:{line_number}: {len(row)} fields, expected 4")
            if row[0] == "class":
                counts[row[1]] = int(number(row[3], f"{path}:{line_number}"))
    for label in CELLS_CSV_CLASSES:
        if label not in counts:
            raise InputError(f"{path}: no count for the class {label}")
    return counts


def read_macro_power(path):
    with open(path, "rb") as stream:
        try:
            limits = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}") from None
    added = limits.get("power", {}).get("macro_mw")
    if not isinstance(added, dict):
        raise InputError(f"{path}: no [power] macro_mw")
    return added


def read_eco_cells(path):
    cells = set()
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 2:
                raise InputError(f"{path}:{line_number}: expected an instance and its master")
            cells.add(unescape(words[0]))
    return cells


# Connectivity

class Layout:
    def __init__(self, instances, nets):
        self.instances = instances
        self.nets = nets
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for name, net in nets.items():
            if net["driver"]:
                self.outputs[net["driver"][0]].append(name)
            for instance, _ in net["loads"]:
                self.inputs[instance].append(name)

    def master(self, instance):
        return self.instances[instance]["master"]

    def drives_clock(self, instance):
        return any(self.nets[net]["type"] == "CLOCK" for net in self.outputs[instance])


def classify(layout, partition):
    classes = {}
    for name, instance in layout.instances.items():
        master = instance["master"]
        base = base_master(master)
        named = next((label for label, pattern in NAME_CLASSES if pattern.search(name)), None)
        if instance["type"] == "BLOCK":
            classes[name] = "partitions" if master == partition else "SRAMs"
        elif instance["type"] == "CORE_SPACER" or FILL_MASTER.match(master):
            classes[name] = "fill and decap"
        elif instance["type"] == "CORE_WELLTAP" or TAP_MASTER.match(master):
            classes[name] = "taps"
        elif not instance["type"].startswith("CORE"):
            raise InputError(f"cannot classify {name}: master {master} has type {instance['type']}")
        elif name.startswith("spare_"):
            classes[name] = "spare cells"
        elif named == "port buffers" and layout.drives_clock(name):
            classes[name] = "clock tree"
        elif named:
            classes[name] = named
        elif base.startswith("ICG"):
            classes[name] = "clock gates and muxes"
        elif SEQUENTIAL_MASTER.match(base):
            classes[name] = "registers"
        elif layout.drives_clock(name):
            classes[name] = "clock tree" if BUFFER_MASTER.match(base) else "clock gates and muxes"
        elif BUFFER_MASTER.match(base):
            classes[name] = "synthesis buffers"
        else:
            classes[name] = "logic"
    return classes


def chain_links(layout, classes):
    """Buffers and inverters that pass a signal on, outside the clock and scan-enable trees"""
    links = set()
    for name, label in classes.items():
        if label in ("clock tree", "clock gates and muxes", "scan enable tree", "spare cells"):
            continue
        if layout.instances[name]["type"] != "CORE" or not BUFFER_MASTER.match(base_master(layout.master(name))):
            continue
        if len(layout.inputs[name]) != 1 or len(layout.outputs[name]) != 1:
            raise InputError(f"cannot trace {name} ({layout.master(name)}): it has {len(layout.inputs[name])} "
                             f"input and {len(layout.outputs[name])} output nets")
        links.add(name)
    return links


def true_driver(layout, links, start):
    seen = set()
    instance = start
    while instance in links:
        if instance in seen:
            raise InputError(f"cannot trace {start}: its chain loops through {instance}")
        seen.add(instance)
        net = layout.inputs[instance][0]
        driver = layout.nets[net]["driver"]
        if driver is None:
            raise InputError(f"cannot trace {start}: net {net} has no driver")
        instance = driver[0]
    return driver


def true_loads(layout, links, start):
    ends = []
    seen = {start}
    pending = [start]
    while pending:
        instance = pending.pop()
        for net in layout.outputs[instance]:
            for load in layout.nets[net]["loads"]:
                if load[0] in links:
                    if load[0] not in seen:
                        seen.add(load[0])
                        pending.append(load[0])
                else:
                    ends.append(load)
    return ends


# Net groups by the true ends of a chain

class Grouper:
    def __init__(self, layout, classes, eco_cells):
        self.layout = layout
        self.classes = classes
        self.eco_cells = eco_cells

    def kind(self, instance):
        if instance == "PIN":
            return "port"
        return self.classes[instance]

    def is_scan_load(self, load):
        instance, pin = load
        if instance == "PIN":
            return pin.startswith("scan_out")
        kind = self.kind(instance)
        if kind == "partitions":
            return pin.startswith("scan_in")
        return pin == "SI" and SEQUENTIAL_MASTER.match(base_master(self.layout.master(instance))) is not None

    def is_eco(self, instance):
        return instance != "PIN" and (instance.split(".")[-1].startswith("eco_") or instance in self.eco_cells)

    def sram_group(self, instance):
        return "kernel bank SRAM pins" if self.layout.master(instance).startswith("fakeram7_") else \
            "history SRAM pins"

    @staticmethod
    def port_group(port):
        if port.startswith("s_axi_"):
            return "AXI ports"
        if port.startswith("out_"):
            return "east output ports"
        return "other ports"

    def module(self, instance):
        parts = instance.split(".")[:-1][:2]
        return BIT.sub("[*]", ".".join(parts)) if parts else "(top)"

    def group(self, driver, loads):
        instance, pin = driver
        if instance == "PIN" and pin == "scan_en" or instance != "PIN" and self.kind(instance) == "scan enable tree":
            return "scan enable tree"
        if not loads:
            return "no loads"

        # Scan links, unless the chain also serves a functional load
        scan = [load for load in loads if self.is_scan_load(load)]
        functional = [load for load in loads if not self.is_scan_load(load)]
        if instance == "PIN" and pin.startswith("scan_in") or \
                instance != "PIN" and self.kind(instance) == "partitions" and pin.startswith("scan_out"):
            return "scan links"
        if scan and not functional:
            return "scan links"
        loads = functional

        if instance != "PIN" and self.kind(instance) == "partitions":
            return "partial sums into the combiner" if pin.startswith("ps_data") else "other partition outputs"
        if instance != "PIN" and self.kind(instance) == "SRAMs":
            return self.sram_group(instance)
        srams = sorted(load for load in loads if load[0] != "PIN" and self.kind(load[0]) == "SRAMs")
        if srams:
            return self.sram_group(srams[0][0])
        partition_pins = [pin for load, pin in loads if load != "PIN" and self.kind(load) == "partitions"]
        if any(pin.startswith("kw_") for pin in partition_pins):
            return "kernel load into the partitions"
        if partition_pins:
            return "other partition inputs"
        if instance == "PIN":
            return self.port_group(pin)
        ports = sorted(pin for load, pin in loads if load == "PIN")
        if ports:
            return self.port_group(ports[0])
        if self.is_eco(instance) or any(self.is_eco(load) for load, _ in loads):
            return "ECO cells"
        return f"logic in {self.module(instance)}"


def group_rank(group):
    if group in GROUP_ORDER:
        return (0, GROUP_ORDER.index(group), "")
    if group.startswith("logic in "):
        return (1, 0, group)
    return (2, NET_ONLY_GROUPS.index(group), "")


# Figures

def span_figures(spans):
    if not spans:
        return "-", "-"
    return f"{statistics.median(spans):.1f}", f"{max(spans):.1f}"


def power_tables(layout, classes, power, figures, lane_power, added, partition):
    rows = []
    cells = collections.Counter(classes.values())
    area = collections.defaultdict(float)
    watts = collections.defaultdict(float)
    for name, label in classes.items():
        area[label] += layout.instances[name]["area"]
        watts[label] += power[name]["total"]

    # The macros' own power, as sign-off adds it to the timer's
    partitions = [name for name, label in classes.items() if label == "partitions"]
    srams = [name for name, label in classes.items() if label == "SRAMs"]
    for master in added:
        if not any(layout.master(name) == master for name in srams + partitions):
            raise InputError(f"macro_mw names {master}, which is no macro of the layout")
    sram_added = sum(added.get(layout.master(name), 0.0) for name in srams)
    partition_added = sum(added.get(partition, lane_power) for _ in partitions)
    timer_total = sum(value["total"] for value in power.values())
    macro = watts["partitions"] + watts["SRAMs"] + sram_added + partition_added
    total = timer_total + sram_added + partition_added
    if abs(macro - figures["macro_power_mw"]) > TOLERANCE_MW:
        raise InputError(f"sign-off's macro power is {figures['macro_power_mw']:.3f} mW, the join gives {macro:.3f} mW")
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        raise InputError(f"sign-off's power is {figures['power_mw']:.3f} mW, the join gives {total:.3f} mW")
    groups = sum(figures[f"{group}_power_mw"] for group in ("clock", "sequential", "combinational", "macro", "pad"))
    if abs(groups - figures["power_mw"]) > TOLERANCE_MW:
        raise InputError(f"sign-off's power groups add up to {groups:.3f} mW, not {figures['power_mw']:.3f} mW")

    slice_mw = figures["power_mw"]
    signoff_rows = []
    for group in ("clock", "sequential", "combinational", "macro"):
        value = figures[f"{group}_power_mw"]
        signoff_rows.append([group, f"{value:.2f}", f"{100 * value / slice_mw:.1f}"])
    signoff_rows.append(["total", f"{slice_mw:.2f}", "100.0"])

    macro_rows = [
        ["partitions, their own run", len(partitions), f"{partition_added:.2f}"],
        ["partitions, the timer at the top", len(partitions), f"{watts['partitions']:.2f}"],
        ["SRAMs, the timer (Liberty)", len(srams), f"{watts['SRAMs']:.2f}"],
        ["SRAMs, macro_mw of the limits", len(srams), f"{sram_added:.2f}"],
        ["total", len(partitions) + len(srams), f"{macro:.2f}"],
    ]

    for label in CLASS_ORDER:
        value = watts[label]
        if label == "partitions":
            value += partition_added
        elif label == "SRAMs":
            value += sram_added
        each = f"{1e3 * value / cells[label]:.2f}" if cells[label] else "-"
        rows.append([label, cells[label], f"{area[label]:.1f}", f"{value:.2f}", f"{100 * value / slice_mw:.1f}",
                     each])
    std_area = sum(area[label] for label in CLASS_ORDER if label not in ("partitions", "SRAMs", "taps",
                                                                         "fill and decap"))
    std_cells = sum(cells[label] for label in CLASS_ORDER if label not in ("partitions", "SRAMs", "taps",
                                                                           "fill and decap"))
    std_power = sum(watts[label] for label in CLASS_ORDER if label not in ("partitions", "SRAMs"))
    rows.append(["total", sum(cells.values()), f"{sum(area.values()):.1f}", f"{total:.2f}", "100.0", "-"])
    summary = {"std_area": std_area, "std_cells": std_cells, "std_power": std_power, "timer_total": timer_total,
               "sram_added": sram_added, "partition_added": partition_added}
    return signoff_rows, macro_rows, rows, summary


def buffer_table(layout, classes, power, links, grouper, eco_cells):
    counts = collections.defaultdict(collections.Counter)
    area = collections.defaultdict(float)
    watts = collections.defaultdict(float)
    own = collections.defaultdict(float)
    nets = collections.defaultdict(list)
    added = collections.Counter()
    gates = {"cells": 0, "area": 0.0, "power": 0.0}
    group_of = {}
    for name in sorted(classes):
        label = classes[name]
        if label not in REPAIR_CLASSES:
            continue
        if name not in links:
            # Timing repair that remaps a gate passes no signal on unchanged
            gates["cells"] += 1
            gates["area"] += layout.instances[name]["area"]
            gates["power"] += power[name]["total"]
            continue
        group = grouper.group(true_driver(layout, links, name), true_loads(layout, links, name))
        if group in NET_ONLY_GROUPS:
            raise InputError(f"cannot classify {name} ({label}): its chain ends in {group}")
        group_of[name] = group
        counts[group][label] += 1
        area[group] += layout.instances[name]["area"]
        watts[group] += power[name]["total"]
        # The switching part charges the driven net, which stays if the buffer goes
        own[group] += power[name]["internal"] + power[name]["leakage"]
        nets[group].extend(layout.outputs[name])
        if name in eco_cells:
            added[group] += 1

    rows = []
    totals = collections.Counter()
    for group in sorted(counts, key=group_rank):
        wire = sum(layout.nets[net]["wire"] for net in nets[group])
        median, longest = span_figures([layout.nets[net]["span"] for net in nets[group]])
        buffers = sum(counts[group].values())
        rows.append([group] + [counts[group][label] for label in REPAIR_CLASSES] +
                    [buffers, added[group], f"{area[group]:.1f}", f"{watts[group]:.3f}", f"{own[group]:.3f}",
                     f"{wire:.0f}", median, longest])
        totals.update(counts[group])
        totals["area"] += area[group]
        totals["power"] += watts[group]
        totals["own"] += own[group]
        totals["wire"] += wire
        totals["added"] += added[group]
    all_spans = [layout.nets[net]["span"] for group in nets for net in nets[group]]
    median, longest = span_figures(all_spans)
    rows.append(["total"] + [totals[label] for label in REPAIR_CLASSES] +
                [sum(totals[label] for label in REPAIR_CLASSES), totals["added"], f"{totals['area']:.1f}",
                 f"{totals['power']:.3f}", f"{totals['own']:.3f}", f"{totals['wire']:.0f}", median, longest])
    return rows, gates, group_of


def net_table(layout, classes, links, grouper, buffer_groups):
    groups = {}
    for name, net in layout.nets.items():
        driver = net["driver"]
        if net["type"] == "CLOCK" or driver and driver[0] != "PIN" and \
                classes[driver[0]] in ("clock tree", "clock gates and muxes"):
            groups[name] = "clock nets"
            continue
        if driver is None:
            if net["loads"]:
                raise InputError(f"cannot classify net {name}: it has loads and no driver")
            groups[name] = "no loads"
            continue
        if driver[0] in links:
            # A buffer's output net goes with the buffer
            if driver[0] in buffer_groups:
                groups[name] = buffer_groups[driver[0]]
                continue
            driver = true_driver(layout, links, driver[0])
        loads = []
        for load in net["loads"]:
            loads.extend(true_loads(layout, links, load[0]) if load[0] in links else [load])
        groups[name] = grouper.group(driver, loads)

    total_wire = sum(net["wire"] for net in layout.nets.values())
    by_group = collections.defaultdict(list)
    for name, group in groups.items():
        by_group[group].append(name)
    rows = []
    totals = collections.Counter()
    for group in sorted(by_group, key=group_rank):
        names = by_group[group]
        wire = sum(layout.nets[name]["wire"] for name in names)
        buffered = [name for name in names if layout.nets[name]["driver"] and
                    layout.nets[name]["driver"][0] in buffer_groups]
        buffered_wire = sum(layout.nets[name]["wire"] for name in buffered)
        median, longest = span_figures([layout.nets[name]["span"] for name in names])
        share = f"{100 * buffered_wire / wire:.1f}" if wire else "-"
        rows.append([group, len(names), f"{wire:.0f}", f"{100 * wire / total_wire:.1f}", len(buffered),
                     f"{buffered_wire:.0f}", share, median, longest])
        totals["nets"] += len(names)
        totals["buffered"] += len(buffered)
        totals["buffered_wire"] += buffered_wire
    median, longest = span_figures([net["span"] for net in layout.nets.values()])
    rows.append(["total", totals["nets"], f"{total_wire:.0f}", "100.0", totals["buffered"],
                 f"{totals['buffered_wire']:.0f}", f"{100 * totals['buffered_wire'] / total_wire:.1f}",
                 median, longest])
    return rows, total_wire


# Tables out

def print_table(title, header, rows, out):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"-?[\d.]+|-", row[column]) for row in text[1:]) for column in range(len(header))]
    line = "  ".join("-" * width for width in widths)
    print(f"\n{title}\n{line}", file=out)
    for index, row in enumerate(text):
        cells = [cell.rjust(width) if numeric[column] and column else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip(), file=out)
        if index == 0:
            print(line, file=out)
    print(line, file=out)


def write_csv(path, header, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="instances of the layout (net_groups.tcl)")
    parser.add_argument("--nets", required=True, help="nets of the layout (net_groups.tcl)")
    parser.add_argument("--power", required=True, help="sign-off's power per instance")
    parser.add_argument("--report", required=True, help="sign-off's report of the top")
    parser.add_argument("--lane-report", required=True, help="sign-off's report of the partition")
    parser.add_argument("--cells", required=True, help="cell classes of the layout (CSV)")
    parser.add_argument("--limits", required=True, help="sign-off limits with the macros' added power")
    parser.add_argument("--eco-cells", help="cells that an ECO added")
    parser.add_argument("--partition", default="peq_lane")
    parser.add_argument("--out", required=True, help="folder for the CSV tables")
    args = parser.parse_args()

    try:
        print(f"causes: reading {args.instances} and {args.nets}", file=sys.stderr)
        instances = read_layout_instances(args.instances)
        nets = read_layout_nets(args.nets, instances)
        print(f"causes: reading {args.power}", file=sys.stderr)
        power = read_power(args.power, instances)
        report, figures = read_figures(args.report, FIGURES)
        _, lane_figures = read_figures(args.lane_report, ["power_mw"])
        counts = read_cell_counts(args.cells)
        added = read_macro_power(args.limits)
        eco_cells = read_eco_cells(args.eco_cells) if args.eco_cells else set()

        layout = Layout(instances, nets)
        classes = classify(layout, args.partition)
        mine = collections.Counter(classes.values())
        mine["macros"] = mine["partitions"] + mine["SRAMs"]
        mine["fill and decap (not counted as cells)"] = mine["fill and decap"]
        # A table from before the spare cells has no row for them
        for label in CELLS_CSV_CLASSES + (["spare cells"] if "spare cells" in counts else []):
            if mine[label] != counts[label]:
                raise InputError(f"{args.cells} counts {counts[label]} {label}, the layout {mine[label]}")

        print("causes: tracing buffer chains", file=sys.stderr)
        links = chain_links(layout, classes)
        grouper = Grouper(layout, classes, eco_cells)
        signoff_rows, macro_rows, class_rows, summary = power_tables(
            layout, classes, power, figures, lane_figures["power_mw"], added, args.partition)
        buffer_rows, gates, buffer_groups = buffer_table(layout, classes, power, links, grouper, eco_cells)
        net_rows, total_wire = net_table(layout, classes, links, grouper, buffer_groups)
    except (InputError, OSError, KeyError) as error:
        print(f"causes: error: {error}", file=sys.stderr)
        return 1

    out = sys.stdout
    repair = sum(mine[label] for label in REPAIR_CLASSES)
    print(f"Causes of buffers, area and power of {report.get('name', '?')} ({report.get('top', '?')})", file=out)
    print(f"layout: {len(instances)} instances, {summary['std_cells']} standard cells of "
          f"{summary['std_area']:.1f} um2 (sign-off {figures['cell_area_um2']:.1f} um2), {len(nets)} nets with "
          f"{total_wire:.0f} um of wire (sign-off {figures['wire_length_um']:.0f} um)", file=out)
    print(f"repair and hold: {repair} cells, {repair - gates['cells']} buffers and inverters and "
          f"{gates['cells']} gates that timing repair remapped ({gates['area']:.1f} um2, {gates['power']:.3f} mW)",
          file=out)
    print(f"power: the timer {summary['timer_total']:.2f} mW over every instance, the top's own standard cells "
          f"{summary['std_power']:.2f} mW", file=out)

    print_table("Sign-off's power by group (mW)", ["group", "mW", "%"], signoff_rows, out)
    print_table("Macro power (mW)", ["part", "macros", "mW"], macro_rows, out)
    class_header = ["class", "cells", "area um2", "mW", "% of slice", "uW per cell"]
    print_table("Cells, area and power by class", class_header, class_rows, out)
    buffer_header = ["net group", "timing", "DRV", "hold", "buffers", "by the ECO", "area um2", "mW",
                     "internal and leakage mW", "wire um", "median span um", "max span um"]
    print_table("Repair and hold buffers by the net group that they serve, with the nets that they drive",
                buffer_header, buffer_rows, out)
    net_header = ["net group", "nets", "wire um", "% of wire", "driven by buffers", "their wire um", "buffer share %",
                  "median span um", "max span um"]
    print_table("Every net of the top by group", net_header, net_rows, out)

    os.makedirs(args.out, exist_ok=True)
    write_csv(os.path.join(args.out, "power.csv"), ["table", "row", "cells", "area_um2", "mw"],
              [["sign-off", row[0], "", "", row[1]] for row in signoff_rows] +
              [["macros", row[0], row[1], "", row[2]] for row in macro_rows] +
              [["class", row[0], row[1], row[2], row[3]] for row in class_rows])
    write_csv(os.path.join(args.out, "buffers.csv"), buffer_header, buffer_rows)
    write_csv(os.path.join(args.out, "nets.csv"), net_header, net_rows)
    print(f"causes: wrote power.csv, buffers.csv and nets.csv in {args.out}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
