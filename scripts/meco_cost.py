#!/usr/bin/env python3
"""Cost of a read term in front of a read-data register, from the cells' tables"""

import argparse
import bisect
import gzip
import re
import sys

SLACK_LINE = re.compile(
    r"^meco: bit (\d+) register (\S+) setup_ss (-?[\d.]+) setup_ff (-?[\d.]+) hold_ss (-?[\d.]+) "
    r"hold_ff (-?[\d.]+) driver (\S+) (\S+) slew_ss ([\d.]+) start (\S+) cluster (\d+) distance_um ([\d.]+) "
    r"at (-?[\d.]+) (-?[\d.]+)$")


class InputError(Exception):
    pass


def read_cells(paths, names):
    """The text of each named cell's block in the Liberty files"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for name in names:
            start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(name), text)
            if not start or name in cells:
                continue
            depth = 0
            for index in range(text.index("{", start.end()), len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        cells[name] = text[start.start():index]
                        break
    missing = [name for name in names if name not in cells]
    if missing:
        raise InputError(f"no Liberty cell {', '.join(missing)}")
    return cells


def pin_block(cell_text, pin):
    found = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(pin), cell_text)
    if not found:
        raise InputError(f"no pin {pin}")
    depth = 0
    for index in range(found.end() - 1, len(cell_text)):
        if cell_text[index] == "{":
            depth += 1
        elif cell_text[index] == "}":
            depth -= 1
            if depth == 0:
                return cell_text[found.start():index]
    raise InputError(f"pin {pin} has no end")


def capacitance(cell_text, pin):
    found = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", pin_block(cell_text, pin))
    if not found:
        raise InputError(f"pin {pin} has no capacitance")
    return float(found.group(1))


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\]+", text.replace('"', " ").strip()) if value]


def table(arc_text, kind):
    """A table of an arc: slews, loads and values as rows by slew"""
    found = re.search(r"\b%s\s*\(\s*\w+\s*\)\s*\{(.*?)\}" % kind, arc_text, re.S)
    if not found:
        raise InputError(f"arc has no {kind}")
    body = found.group(1)
    index_1 = re.search(r"index_1\s*\(\s*\"([^\"]+)\"", body)
    index_2 = re.search(r"index_2\s*\(\s*\"([^\"]+)\"", body)
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not (index_1 and index_2 and values):
        raise InputError(f"{kind} has no indices or values")
    slews, loads, flat = numbers(index_1.group(1)), numbers(index_2.group(1)), numbers(values.group(1))
    if len(flat) != len(slews) * len(loads):
        raise InputError(f"{kind} has {len(flat)} values for {len(slews)} x {len(loads)}")
    return slews, loads, [flat[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]


def interpolate(grid, slew, load):
    slews, loads, rows = grid

    def bracket(axis, value):
        index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        return index - 1, index

    s0, s1 = bracket(slews, slew)
    l0, l1 = bracket(loads, load)
    ts = (slew - slews[s0]) / (slews[s1] - slews[s0])
    tl = (load - loads[l0]) / (loads[l1] - loads[l0])
    low = rows[s0][l0] + (rows[s0][l1] - rows[s0][l0]) * tl
    high = rows[s1][l0] + (rows[s1][l1] - rows[s1][l0]) * tl
    return low + (high - low) * ts


def arc(cell_text, output, related):
    """Worse of rise and fall delay and transition functions of one arc"""
    block = pin_block(cell_text, output)
    for found in re.finditer(r"\btiming\s*\(\s*\)\s*\{", block):
        depth = 0
        for index in range(found.end() - 1, len(block)):
            if block[index] == "{":
                depth += 1
            elif block[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        text = block[found.start():index]
        pin = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", text)
        if pin and pin.group(1) == related:
            grids = {kind: table(text, kind) for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}

            def delay(slew, load):
                return max(interpolate(grids["cell_rise"], slew, load), interpolate(grids["cell_fall"], slew, load))

            def transition(slew, load):
                return max(interpolate(grids["rise_transition"], slew, load),
                           interpolate(grids["fall_transition"], slew, load))
            return delay, transition
    raise InputError(f"no arc {related} to {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slack", help="the slack table of make meco-slack")
    parser.add_argument("--lib", nargs="+", required=True, help="slow-corner Liberty files")
    parser.add_argument("--inverter", required=True, help="master of the inverter on the released D")
    parser.add_argument("--last-gate", required=True, help="master of the term's last gate")
    parser.add_argument("--late-pin", required=True, help="input of the last gate that the released D takes")
    parser.add_argument("--register", required=True, help="master of the read-data registers")
    parser.add_argument("--wire-cap", type=float, required=True, help="wire capacitance, fF per um")
    parser.add_argument("--wire-res", type=float, required=True, help="wire resistance, kohm per um")
    parser.add_argument("--local-um", type=float, default=2.0, help="wire between the two gates of a cluster, um")
    parser.add_argument("--goal", type=float, default=10.0, help="setup goal at the slow corner, ps")
    args = parser.parse_args()

    try:
        rows = []
        with open(args.slack) as stream:
            for number, line in enumerate(stream, 1):
                if not line.strip():
                    continue
                found = SLACK_LINE.match(line.strip())
                if not found:
                    raise InputError(f"{args.slack}:{number}: unparsed line: {line.strip()}")
                rows.append(found.groups())
        if not rows:
            raise InputError(f"{args.slack} holds no bit")

        drivers = sorted({row[6] for row in rows})
        cells = read_cells(args.lib, [args.inverter, args.last_gate, args.register] + drivers)
        d_cap = capacitance(cells[args.register], "D")
        inverter_delay, inverter_slew = arc(cells[args.inverter], "Y", "A")
        last_delay, _ = arc(cells[args.last_gate], "Y", args.late_pin)
        inverter_cap = capacitance(cells[args.inverter], "A")
        late_cap = capacitance(cells[args.last_gate], args.late_pin)
        local_cap = args.local_um * args.wire_cap

        print(f"cost: {args.inverter} A {inverter_cap:.3f} fF, {args.last_gate} {args.late_pin} {late_cap:.3f} fF, "
              f"{args.register} D {d_cap:.3f} fF, wire {args.wire_cap:.4f} fF/um and {args.wire_res:.4f} kohm/um")
        print("cost: bit register driver distance_um base_ss_ps driver_ps inverter_ps last_gate_ps wire_ps "
              "cost_ps estimate_ss_ps hold_ff_ps")
        best = None
        for row in rows:
            bit, register, setup_ss, _, _, hold_ff, driver, _, slew, _, _, distance = row[:12]
            setup_ss, hold_ff, slew, distance = float(setup_ss), float(hold_ff), float(slew), float(distance)
            driver_delay, _ = arc(cells[driver], "Y", "A") if driver.startswith("BUF") else \
                arc(cells[driver], "Y", pin_of_worst(cells[driver]))
            wire_cap = distance * args.wire_cap
            # The released D now runs to the cluster and ends on the inverter
            driver_cost = driver_delay(slew, d_cap + wire_cap + inverter_cap) - driver_delay(slew, d_cap)
            inverter = inverter_delay(slew, late_cap + local_cap)
            inverter_out = inverter_slew(slew, late_cap + local_cap)
            last = last_delay(inverter_out, d_cap + wire_cap)
            wire = args.wire_res * distance * (wire_cap / 2 + d_cap) + args.wire_res * distance * (wire_cap / 2 + inverter_cap)
            cost = driver_cost + inverter + last + wire
            estimate = setup_ss - cost
            print(f"cost: {bit} {register} {driver} {distance:.1f} {setup_ss:.1f} {driver_cost:.1f} {inverter:.1f} "
                  f"{last:.1f} {wire:.1f} {cost:.1f} {estimate:.1f} {hold_ff:.1f}")
            if best is None or estimate > best[1]:
                best = (bit, estimate)
        verdict = "meets" if best[1] >= args.goal else "misses"
        print(f"cost: bit {best[0]} has the most estimated slack, {best[1]:.1f} ps, which {verdict} the {args.goal:.0f} ps goal")
        return 0 if best[1] >= args.goal else 1
    except (InputError, OSError, ValueError) as error:
        print(f"cost: error: {error}", file=sys.stderr)
        return 2


def pin_of_worst(cell_text):
    """The first input of a gate, whose arc stands for the driver's load response"""
    for found in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", cell_text):
        block = pin_block(cell_text, found.group(1))
        if re.search(r"direction\s*:\s*\"?input", block):
            return found.group(1)
    raise InputError("gate has no input")


if __name__ == "__main__":
    sys.exit(main())
