#!/usr/bin/env python3
"""Self-contained hand-off constraints"""

import argparse
import pathlib
import re
import sys

CORNER_NAMES = {"slow": "slow (SS)", "typical": "typical (TT)", "fast": "fast (FF)"}
VALUE = r"(\[expr \{[^\[\]]*\}\]|\$\w+|-?[0-9.]+)"


def fail(message):
    print(f"handoff sdc: FAIL ({message})")
    sys.exit(1)


def read_arrivals(path):
    arrivals = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.fullmatch(r"arrival (\w+) mean (\S+) reference (\S+) early (\S+) late (\S+)", line)
        if not match:
            fail(f"{path}: can't read the line '{line}'")
        clock, mean, pin, early, late = match.groups()
        arrivals[clock] = {"mean": float(mean), "pin": pin, "early": float(early), "late": float(late)}
    if not arrivals:
        fail(f"{path} holds no arrival")
    return arrivals


def shifted(value, sign, offset):
    """A delay value moved by a clock arrival variable"""
    if value == "0":
        return offset if sign == "+" else f"[expr {{-{offset}}}]"
    inner = re.fullmatch(r"\[expr \{(.*)\}\]", value)
    body = inner.group(1) if inner else value
    return f"[expr {{{body} {sign} {offset}}}]"


def arrival_block(arrivals, corner, run):
    lines = [
        f"# Clock arrivals at the {CORNER_NAMES[corner]} corner, measured on the final layout",
        f"# by {run}.",
        "# A port budget counts from the register nearest the clock's mean arrival.",
        "# Inputs take its late arrival for -max and its early one for -min, as the",
        "# signed-off constraints do through a reference pin. Outputs take its early",
        "# arrival for -max and its late one for -min, without the credit for the",
        "# clock path that the register shares with the launching one, so they are",
        "# stricter than at sign-off by up to the clock tree's early-late spread.",
    ]
    for clock, figures in sorted(arrivals.items()):
        lines.append(f"# {clock}: mean {figures['mean']:.1f} ps over the registers, reference {figures['pin']}")
        lines.append(f"set {clock}_early {figures['early']:.2f}")
        lines.append(f"set {clock}_late {figures['late']:.2f}")
    return lines


def convert(text, arrivals, corner, run, source_name, title):
    outside = {}
    used = set()
    out = []
    lines = text.splitlines()
    if not lines or not lines[0].startswith("#"):
        fail(f"{source_name} has no title line")
    out.append(f"{lines[0]}, {CORNER_NAMES[corner]} corner")
    out.append("#")
    out.append(f"# Written by scripts/handoff_sdc.py from {source_name} for the hand-off.")
    out.append(f"# {title}")
    for number, line in enumerate(lines[1:], start=2):
        if re.match(r"\s*source\s", line):
            out.extend(arrival_block(arrivals, corner, run))
            continue
        match = re.fullmatch(r"\s*set (\w+) \[at_mean_arrival (\w+)\]\s*", line)
        if match:
            name, clock = match.groups()
            if clock not in arrivals:
                fail(f"no arrival of {clock} was measured for {source_name}")
            outside[name] = clock
            used.add(clock)
            continue
        if "at_mean_arrival" in line or "mean_clock_arrival" in line:
            fail(f"{source_name}:{number}: can't resolve '{line.strip()}'")
        match = re.search(r"\{\*\}\$(\w+)", line)
        if match:
            name = match.group(1)
            if name not in outside:
                fail(f"{source_name}:{number}: {name} is no clock arrival")
            clock = outside[name]
            line = line.replace(match.group(0), f"-clock {clock}")
            found = re.search(rf"-(max|min) {VALUE}", line)
            if not found:
                fail(f"{source_name}:{number}: no -max or -min value in '{line.strip()}'")
            side, value = found.groups()
            if re.match(r"\s*set_input_delay\s", line):
                sign, edge = "+", "late" if side == "max" else "early"
            elif re.match(r"\s*set_output_delay\s", line):
                sign, edge = "-", "early" if side == "max" else "late"
            else:
                fail(f"{source_name}:{number}: a clock arrival outside a port delay")
            line = line[:found.start()] + f"-{side} {shifted(value, sign, f'${clock}_{edge}')}" + line[found.end():]
        out.append(line)
    unused = set(arrivals) - used
    if unused:
        fail(f"{source_name} counts nothing from {', '.join(sorted(unused))}")
    return "\n".join(out) + "\n"


def flat_crossings(source_text, source_name, run):
    """The crossing bounds that flat timing adds between each lane clock and core_clk"""
    title = source_text.splitlines()[0] if source_text.startswith("#") else None
    match = re.search(r"^set core_period ([0-9.]+)", source_text, re.M)
    lanes = re.search(r"^set lanes \{([0-9 ]+)\}", source_text, re.M)
    if not title:
        fail(f"{source_name} has no title line")
    if not match or not lanes:
        fail(f"{source_name} gives no core_period or lanes")
    lines = [
        f"{title}: additions for flat timing",
        "#",
        f"# Written by scripts/handoff_sdc.py from {source_name} for the hand-off, {run}.",
        f"# Read after the {pathlib.Path(source_name).stem} constraints wherever the partitions",
        "# are timed as netlists. Each partition's own constraints bound its fwd_clk",
        "# to core_clk crossings, which reach only its two-flop synchronizers, and",
        "# the partition's timing view already holds them. Timed flat, they are",
        "# repeated here for each forwarded clock with the same bound, one core_clk",
        "# period of this mode, and no hold check.",
        f"set crossing_bound {match.group(1)}",
        f"foreach lane {{{lanes.group(1)}}} {{",
        "  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks fwd_clk$lane] -to [get_clocks core_clk]",
        "  set_false_path -hold -from [get_clocks fwd_clk$lane] -to [get_clocks core_clk]",
        "  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks fwd_clk$lane]",
        "  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fwd_clk$lane]",
        "}",
    ]
    return "\n".join(lines) + "\n"


def lint(text, name):
    """Lines that would need a file or procedure from outside the hand-off"""
    problems = []
    for number, line in enumerate(text.splitlines(), start=1):
        code = line.split("#", 1)[0]
        if re.search(r"(^|[\s\[;])(source|read_\w+|load|package|open|exec)\s", code):
            problems.append(f"{name}:{number} reads another file")
        if re.search(r"at_mean_arrival|mean_clock_arrival|\{\*\}\$", code):
            problems.append(f"{name}:{number} calls a procedure from outside")
        if re.search(r"(^|\s)/\w", code):
            problems.append(f"{name}:{number} names an absolute path")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", help="signed-off constraints")
    parser.add_argument("--arrivals", help="measured clock arrivals")
    parser.add_argument("--corner", choices=sorted(CORNER_NAMES))
    parser.add_argument("--run", help="the run that measured the arrivals")
    parser.add_argument("--title", default="Constraints of the final layout, reading no other file.")
    parser.add_argument("--flat-crossings", action="store_true", help="write the flat crossing bounds")
    parser.add_argument("--lint", nargs="+", metavar="SDC", help="check hand-off constraints only")
    parser.add_argument("--out")
    args = parser.parse_args()

    if args.lint:
        missing = [path for path in args.lint if not pathlib.Path(path).is_file()]
        if missing:
            fail(f"missing {', '.join(missing)}")
        problems = [problem for path in args.lint for problem in lint(pathlib.Path(path).read_text(), path)]
        for problem in problems:
            print(f"handoff sdc: {problem}")
        if problems:
            fail(f"{len(problems)} lines need files or procedures outside the hand-off")
        print(f"handoff sdc: PASS ({len(args.lint)} files read nothing from outside)")
        return

    source = pathlib.Path(args.source)
    if not source.is_file():
        fail(f"missing {source}")
    if args.flat_crossings:
        text = flat_crossings(source.read_text(), args.source, args.run)
    else:
        text = convert(source.read_text(), read_arrivals(args.arrivals), args.corner, args.run, args.source, args.title)
    problems = lint(text, args.out)
    if problems:
        fail(f"the written constraints still read outside: {problems[0]}")
    pathlib.Path(args.out).write_text(text)
    print(f"handoff sdc: wrote {args.out}")


if __name__ == "__main__":
    main()
