#!/usr/bin/env python3
"""Flat parasitics of a top level and its hardened blocks"""

# A block's SPEF read with -path stays apart from the top's: the timer finds
# one network for each net that crosses the block's edge, so the top's part
# of every wire into or out of a block is dropped. This script joins the two
# parts of each such net at the block pin, under the top's net name, and
# writes one SPEF that the timer reads without -path.

import argparse
import re
import sys

SECTIONS = ("*CONN", "*CAP", "*RES")


class StitchError(Exception):
    pass


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.port_names = set()
        self.nets = []
        self.read()

    def read(self):
        part = "header"
        net = None
        section = None
        with open(self.path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "*NAME_MAP":
                    part = "names"
                elif keyword == "*PORTS":
                    part = "ports"
                elif keyword == "*D_NET":
                    part = "nets"
                    net = {"name": words[1], "total": float(words[2]), "*CONN": [], "*CAP": [], "*RES": []}
                    section = None
                elif keyword in SECTIONS and net is not None:
                    section = keyword
                elif keyword == "*END" and net is not None:
                    self.nets.append(net)
                    net = None
                elif part == "header":
                    self.header.append(line.rstrip("\n"))
                elif part == "names":
                    self.names[keyword] = words[1]
                elif part == "ports":
                    self.ports.append(line.rstrip("\n"))
                    self.port_names.add(words[1] if keyword == "*P" else keyword)
                elif net is not None and section:
                    net[section].append(words)
                elif keyword.startswith("*R_NET") or keyword.startswith("*D_PNET"):
                    raise StitchError(f"{self.path}:{number}: {keyword} is not read")
                else:
                    raise StitchError(f"{self.path}:{number}: unexpected line: {line.strip()}")
        if net is not None:
            raise StitchError(f"{self.path}: the last net has no *END")
        if not self.nets:
            raise StitchError(f"{self.path}: no nets")

    def units(self):
        return [line for line in self.header if line.split()[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER")]

    def port_nets(self):
        """Map each port to the net that reaches it"""
        found = {}
        for net in self.nets:
            for words in net["*CONN"]:
                if words[0] == "*P":
                    found[words[1]] = net
        return found


def split_node(token):
    name, colon, rest = token.rpartition(":")
    if not colon:
        return token, None
    return name, rest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top level SPEF")
    parser.add_argument("--block", required=True, help="block SPEF")
    parser.add_argument("--cell", required=True, help="block cell name, as the top's SPEF gives it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        stitch(arguments)
    except (OSError, StitchError, ValueError, IndexError, KeyError) as error:
        print(f"stitch: FAIL: {error}")
        return 1
    return 0


def stitch(arguments):
    print(f"stitch: reading {arguments.top} and {arguments.block}")
    top = Spef(arguments.top)
    block = Spef(arguments.block)
    if top.units() != block.units():
        raise StitchError("the two SPEFs differ in units or dividers")

    # Find the block instances, by the cell that the top's connections name
    instances = {}
    for net in top.nets:
        for words in net["*CONN"]:
            if words[0] == "*I" and "*D" in words and words[words.index("*D") + 1] == arguments.cell:
                index, _ = split_node(words[1])
                instances[index] = top.names.get(index, index)
    if not instances:
        raise StitchError(f"the top has no instance of {arguments.cell}")
    order = sorted(instances, key=lambda index: instances[index])
    print(f"stitch: {len(order)} instances of {arguments.cell}: {' '.join(instances[index] for index in order)}")

    # Give every block pin on a top net a joint node of that net
    joints = {}
    for net in top.nets:
        count = 0
        for words in net["*CONN"]:
            index, pin = split_node(words[1])
            if index in instances:
                count += 1
                joints[(index, pin)] = (net["name"], count * 1000000)
    block_ports = block.port_nets()
    largest = max(int(key[1:]) for key in list(top.names) + list(block.names))
    stride = 10 ** len(str(largest))

    # Rename a node of the block's copy
    def block_node(token, index, offset, merged):
        name, tail = split_node(token)
        if not name.startswith("*"):
            if tail is not None or token not in block.port_names:
                raise StitchError(f"{arguments.block}: node {token} is neither a port nor mapped")
            if (index, token) in joints:
                net_name, base = joints[(index, token)]
                return f"{net_name}:{base}"
            return f"*{offset + int(block_ports[token]['name'][1:])}:{stride - 1}"
        if tail is not None and tail.isdigit() and name in merged:
            net_name, base = merged[name]
            return f"{net_name}:{base + int(tail)}"
        return f"*{offset + int(name[1:])}" + (f":{tail}" if tail is not None else "")

    def top_node(token):
        name, tail = split_node(token)
        if name in instances:
            if (name, tail) not in joints:
                raise StitchError(f"{arguments.top}: pin {instances[name]}/{tail} has no net")
            net_name, base = joints[(name, tail)]
            return f"{net_name}:{base}"
        return token

    # Join each top net with the block nets behind its block pins
    additions = {}
    unjoined = 0
    block_copies = []
    for position, index in enumerate(order):
        offset = (position + 1) * stride
        merged = {}
        for port, net in block_ports.items():
            if (index, port) in joints:
                merged[net["name"]] = joints[(index, port)]
        for net in block.nets:
            renamed = {
                "*CONN": [[words[0], block_node(words[1], index, offset, merged)] + words[2:]
                          for words in net["*CONN"] if words[0] != "*P"],
                "*CAP": [[words[0]] + [block_node(token, index, offset, merged) for token in words[1:-1]] + [words[-1]]
                         for words in net["*CAP"]],
                "*RES": [[words[0]] + [block_node(token, index, offset, merged) for token in words[1:-1]] + [words[-1]]
                         for words in net["*RES"]],
                "total": net["total"],
            }
            if net["name"] in merged:
                additions.setdefault(merged[net["name"]][0], []).append(renamed)
            else:
                if any(words[0] == "*P" for words in net["*CONN"]):
                    unjoined += 1
                renamed["name"] = f"*{offset + int(net['name'][1:])}"
                block_copies.append(renamed)
        for key, name in block.names.items():
            top.names[f"*{offset + int(key[1:])}"] = f"{instances[index]}/{name}"
    print(f"stitch: {sum(len(value) for value in additions.values())} block nets joined to "
          f"{len(additions)} top nets, {unjoined} block ports left open")

    # Write the flat SPEF
    with open(arguments.out, "w") as out:
        for line in top.header:
            out.write(line + "\n")
        out.write("\n*NAME_MAP\n")
        for key, name in top.names.items():
            out.write(f"{key} {name}\n")
        out.write("\n*PORTS\n")
        for line in top.ports:
            out.write(line + "\n")
        for net in top.nets:
            parts = [{
                "*CONN": [[words[0], top_node(words[1])] + words[2:] for words in net["*CONN"]
                          if split_node(words[1])[0] not in instances],
                "*CAP": [[words[0]] + [top_node(token) for token in words[1:-1]] + [words[-1]] for words in net["*CAP"]],
                "*RES": [[words[0]] + [top_node(token) for token in words[1:-1]] + [words[-1]] for words in net["*RES"]],
                "total": net["total"],
            }] + additions.pop(net["name"], [])
            write_net(out, net["name"], parts)
        for net in block_copies:
            write_net(out, net["name"], [net])
    if additions:
        raise StitchError(f"block nets joined to top nets that were not written: {' '.join(additions)}")
    print(f"stitch: wrote {arguments.out}")


def write_net(out, name, parts):
    total = sum(part["total"] for part in parts)
    out.write(f"\n*D_NET {name} {total:g}\n*CONN\n")
    for part in parts:
        for words in part["*CONN"]:
            out.write(" ".join(words) + "\n")
    for section in ("*CAP", "*RES"):
        out.write(section + "\n")
        number = 0
        for part in parts:
            for words in part[section]:
                number += 1
                out.write(f"{number} {' '.join(words[1:])}\n")
    out.write("*END\n")


if __name__ == "__main__":
    sys.exit(main())
