#!/usr/bin/env python3
# Faulty copies of a scan netlist

import argparse
import re
import shutil
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |\S+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_flops(text):
    flops = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if not re.match(r"SDF[HL]x", cell):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        flops[name.strip()] = {"cell": cell, "pins": pins, "span": match.span()}
    return flops


def rewire(text, flops, changes):
    """Apply {flop: {pin: net}}, last span first so earlier spans stay valid"""
    for name in sorted(changes, key=lambda name: flops[name]["span"][0], reverse=True):
        start, end = flops[name]["span"]
        block = text[start:end]
        for pin, net in changes[name].items():
            block, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", block)
            if count != 1:
                sys.exit(f"make_faults: {name} has {count} pins {pin}")
        text = text[:start] + block + text[end:]
    return text


def escape(net):
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description="Write one faulty netlist copy for each fault")
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("netlist", nargs="+", type=Path)
    args = parser.parse_args()

    # Plant the faults in the first file that holds scan flops
    target = None
    for path in args.netlist:
        text = path.read_text()
        flops = read_flops(text)
        if flops:
            target = path
            break
    if target is None:
        sys.exit("make_faults: no scan flop in the netlist")

    # Links from a flop's QN to the next flop's SI, in a fixed order
    driver_of = {flop["pins"]["QN"]: name for name, flop in flops.items()}
    previous = {name: driver_of[flop["pins"]["SI"]] for name, flop in flops.items()
                if flop["pins"].get("SI") in driver_of}
    following = {before: after for after, before in previous.items()}
    linked = sorted(name for name in previous if name in following)
    if not linked:
        sys.exit("make_faults: no flop sits between two others on a chain")
    middle = linked[len(linked) // 2]
    before = previous[middle]
    after = following[middle]

    faults = {}
    faults["cut_link"] = (f"the scan input of {middle} is tied to 0", {middle: {"SI": "1'b0"}})
    faults["skipped_flop"] = (f"{after} takes its scan input from {before}, so {middle} drops off the chain",
                              {after: {"SI": escape(flops[before]["pins"]["QN"])}})

    # Tie off the scan enable of a flop whose functional input differs from its scan input
    loading = [name for name in linked if flops[name]["pins"].get("D") != flops[name]["pins"]["SI"]]
    if loading:
        chosen = loading[len(loading) // 2]
        faults["scan_enable_tied"] = (f"the scan enable of {chosen} is tied to 0", {chosen: {"SE": "1'b0"}})

    # Let a functional input of the flop's module pull down its scan enable,
    # which only random values on that input during shift can find
    if loading:
        chosen = loading[-1]
        start = flops[chosen]["span"][0]
        module_start = text.rfind("\nmodule ", 0, start) + 1
        module_end = text.find("endmodule", start)
        header = text[module_start:start]
        inputs = []
        for width, name in re.findall(r"^\s*input\s+(\[[^\]]*\]\s*)?(\\\S+ |\w+)\s*;", header, re.M):
            name = name.strip()
            if "clk" in name or name in ("test_mode", "scan_en", "scan_in"):
                continue
            low = re.match(r"\[\s*\d+\s*:\s*(\d+)\s*\]", width.strip()) if width else None
            inputs.append(f"{name}[{low.group(1)}]" if low else escape(name))
        if inputs and module_end > start:
            port = inputs[-1]
            faults["scan_enable_follows_input"] = (
                f"the scan enable of {chosen} is the inverse of the input {port}",
                {chosen: {"SE": "fault_scan_enable"}},
                (module_end, f"wire fault_scan_enable;\n INVx1_ASAP7_75t_R fault_inverter (.A({port}),\n"
                             f"    .Y(fault_scan_enable));\n "))

    # Swap a falling-edge flop with the rising-edge flop after it, so the chain turns from rising to falling
    for name in sorted(previous):
        first = previous[name]
        if flops[first]["cell"].startswith("SDFL") and flops[name]["cell"].startswith("SDFH") and name in following:
            last = following[name]
            faults["swapped_flops"] = (
                f"{first} and {name} are swapped, so a rising-edge flop feeds a falling-edge one",
                {name: {"SI": escape(flops[first]["pins"]["SI"])},
                 first: {"SI": escape(flops[name]["pins"]["QN"])},
                 last: {"SI": escape(flops[first]["pins"]["QN"])}})
            break

    for fault, (description, changes, *insertion) in faults.items():
        fault_dir = args.out_dir / fault
        fault_dir.mkdir(parents=True, exist_ok=True)
        for position, path in enumerate(args.netlist):
            copy = fault_dir / f"{position}_{path.name}"
            if path == target:
                header = f"// Generated by tests/cases/scan_faults/make_faults.py: deliberate test fault, {description}\n"
                faulty = text
                if insertion:
                    # Extra cells go ahead of the module's end, which lies after every rewired flop
                    where, cells = insertion[0]
                    faulty = faulty[:where] + cells + faulty[where:]
                copy.write_text(header + rewire(faulty, flops, changes))
            else:
                shutil.copyfile(path, copy)
        (fault_dir / "fault.txt").write_text(description + "\n")
    print(f"faults: {len(faults)} netlist copies in {args.out_dir}, planted in {target.name}")


if __name__ == "__main__":
    main()
