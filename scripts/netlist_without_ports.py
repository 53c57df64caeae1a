#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    # Take the ports out of the top's header
    header = re.compile(r"(module\s+" + re.escape(args.top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"netlist: module {args.top} not found in {args.netlist}")
    ports = [port.strip() for port in match.group(2).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit(f"netlist: {args.top} has no port {', '.join(missing)}")
    kept = [port for port in ports if port not in args.port]
    text = text[:match.start(2)] + ",\n    ".join(kept) + text[match.end(2):]

    # Turn their declarations into wires, which the cells still drive
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[0-9]+:[0-9]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"netlist: no output declaration of {port}")

    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"netlist: {args.output} written without {', '.join(args.port)}")


if __name__ == "__main__":
    main()
