#!/usr/bin/env python3
"""ECO cones from a patched synthesis"""

import argparse
import collections
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def plain(name):
    """A netlist name without its escape"""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances, ports and assignments of a flat netlist"""
    text = open(path).read()
    body = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net.strip()}
        instances[plain(name)] = (master, connections)
    ports = {}
    for direction, high, low, names in PORT.findall(body):
        for name in names.split(","):
            name = plain(name)
            if high:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    assigns = {plain(left): plain(right) for left, right in ASSIGN.findall(body)}
    if not instances:
        sys.exit(f"eco cones: no instances read from {path}")
    return instances, ports, assigns


def read_liberty(paths):
    """Output pins of each cell, and the cells that hold state"""
    outputs = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                if cell and re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
    if not outputs:
        sys.exit("eco cones: no cells read from the Liberty files")
    return outputs, sequential


def drivers_of(instances, outputs):
    """The driving instance and pin of each net"""
    drivers = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if pin in outputs.get(master, ()):
                drivers[net] = (name, pin)
    return drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the kit's cells")
    parser.add_argument("--out", required=True, help="Tcl file of the edit")
    args = parser.parse_args()

    patched, patched_ports, patched_assigns = read_netlist(args.patched)
    released, released_ports, _ = read_netlist(args.released)
    outputs, sequential = read_liberty(args.lib)
    patched_drivers = drivers_of(patched, outputs)
    if patched_assigns:
        sys.exit(f"eco cones: the patched netlist has assignments, which this script does not follow: {sorted(patched_assigns)[:3]}")

    def is_register(master):
        return master in sequential

    def is_cell(master):
        return master in outputs

    # Compare the registers of both netlists
    patched_registers = {name for name, (master, _) in patched.items() if is_register(master)}
    released_registers = {name for name, (master, _) in released.items() if is_register(master)}
    new_registers = sorted(name for name in patched_registers if name not in released)
    # Lockup latches and spare flops are the layout's own, never synthesized
    missing = sorted(name for name in released_registers if name not in patched
                     and not name.startswith(("scan_lockup", "spare_")))
    if missing:
        sys.exit(f"eco cones: {len(missing)} released registers are gone from the patched netlist, e.g. {missing[:3]}")
    if not new_registers:
        sys.exit("eco cones: the patched netlist has no new register")
    print(f"eco cones: {len(new_registers)} new registers, {len(patched_registers) - len(new_registers)} kept")

    # Walk each new register's cone back to registers, macros and ports
    copied = []
    boundary = {}
    seen = set()
    new_nets = {}

    def net_name(patched_net):
        if patched_net not in new_nets:
            new_nets[patched_net] = f"eco_net_{len(new_nets)}"
        return new_nets[patched_net]

    def source(net):
        """The released net for a patched net outside the copied logic, or None to copy its driver"""
        if net in ("1'b0", "1'b1"):
            sys.exit(f"eco cones: constant {net} in a cone; the patched netlist should use tie cells")
        driver = patched_drivers.get(net)
        if driver is None:
            if patched_ports.get(net) == "input":
                if net not in released_ports:
                    sys.exit(f"eco cones: input {net} is not a port of the released netlist")
                boundary[net] = net
                return net
            sys.exit(f"eco cones: net {net} of the patched netlist has no driver")
        instance, pin = driver
        master = patched[instance][0]
        if is_register(master) or not is_cell(master):
            if instance in new_registers:
                return net_name(net)
            if instance not in released:
                sys.exit(f"eco cones: {instance} is not in the released netlist")
            released_net = released[instance][1].get(pin)
            if released_net is None:
                sys.exit(f"eco cones: {instance}/{pin} is unconnected in the released netlist")
            boundary[net] = released_net
            return released_net
        return None

    def copy(net):
        if source(net) is not None or net in seen:
            return
        seen.add(net)
        instance, _ = patched_drivers[net]
        master, connections = patched[instance]
        for pin, input_net in connections.items():
            if pin not in outputs[master]:
                copy(input_net)
        copied.append(instance)

    for register in new_registers:
        data = patched[register][1].get("D")
        if data is None:
            sys.exit(f"eco cones: register {register} has no D connection")
        copy(data)

    # Name the copies apart from every released instance
    names = {}
    for instance in copied:
        prefix, _, local = instance.rpartition(".")
        name = f"{prefix}.eco{local}" if prefix else f"eco{local}"
        if name in released or name in names.values():
            sys.exit(f"eco cones: name {name} is taken")
        names[instance] = name

    def target(net):
        found = source(net)
        return found if found is not None else net_name(net)

    # Write the edit as Tcl lists: cells, nets, and pin connections
    clock_of = {}
    for register in new_registers:
        clock = patched[register][1].get("CLK")
        peers = sorted(name for name in patched_registers
                       if name in released and patched[name][1].get("CLK") == clock)
        if not peers:
            sys.exit(f"eco cones: no released register shares the clock of {register}")
        clock_of[register] = peers[0]

    connections = []
    for register in new_registers:
        pins = patched[register][1]
        connections.append((register, "D", target(pins["D"])))
        connections.append((register, "QN", net_name(pins["QN"])))
    for instance in copied:
        for pin, net in sorted(patched[instance][1].items()):
            connections.append((names[instance], pin, target(net)))

    with open(args.out, "w") as stream:
        stream.write("# Generated by scripts/eco_cones.py from the patched RTL's synthesis; do not edit\n\n")
        stream.write("# New registers: name, synthesized master, a released register on the same clock\n")
        stream.write("set eco_registers {\n")
        for register in new_registers:
            stream.write(f"  {{{register}}} {patched[register][0]} {{{clock_of[register]}}}\n")
        stream.write("}\n\n")
        stream.write("# Copied gates: name, master\n")
        stream.write("set eco_gates {\n")
        for instance in copied:
            stream.write(f"  {{{names[instance]}}} {patched[instance][0]}\n")
        stream.write("}\n\n")
        stream.write("# New nets\n")
        stream.write("set eco_nets {\n")
        for net in sorted(new_nets.values(), key=lambda name: int(name.rsplit("_", 1)[1])):
            stream.write(f"  {net}\n")
        stream.write("}\n\n")
        stream.write("# Connections: instance, pin, net\n")
        stream.write("set eco_connections {\n")
        for instance, pin, net in connections:
            stream.write(f"  {{{instance}}} {pin} {{{net}}}\n")
        stream.write("}\n")

    # Summarize
    masters = collections.Counter(patched[instance][0] for instance in copied)
    print(f"eco cones: {len(copied)} gates copied, {len(new_nets)} new nets, "
          f"{len(set(boundary.values()))} released nets read")
    for master, count in sorted(masters.items()):
        print(f"eco cones: {count:4d} {master}")


if __name__ == "__main__":
    main()
